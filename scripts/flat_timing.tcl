# Flat timing across the hierarchy

set platform $env(FLOW_HOME)/platforms/asap7
set corners {ss ff}
set skew_limit 100.0
set failures 0

proc fail {text} {
    incr ::failures
    puts "timing: FAIL $text"
}

proc need {path} {
    if {![file isfile $path]} {
        fail "missing input $path"
        puts "FLAT TIMING FAIL"
        exit 1
    }
    return $path
}

# Name where the top's wires come from
set note [open [need $env(CHECK_PARASITICS)]]
set parasitics [string trim [read $note]]
close $note
puts "timing: top netlist $env(CHECK_TOP_NETLIST), parasitics $parasitics"
puts "timing: tile netlist $env(CHECK_TILE_NETLIST)"

# Read the cells of both corners and the SRAM views
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Read both netlists, so that every tile instance links to the tile's own netlist
read_verilog [need $env(CHECK_TILE_NETLIST)]
read_verilog [need $env(CHECK_TOP_NETLIST)]
foreach corner $corners {
    need $env(CHECK_TOP_SPEF_[string toupper $corner])
    need $env(CHECK_TILE_SPEF_[string toupper $corner])
}

# Worst path of one kind at one corner: slack in ps, start and end
proc worst_path {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Skew of one corner from the latency report, rising edges
proc corner_skew {corner} {
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 2 }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text -> early late skew]} {
        return {}
    }
    return [list $early $late $skew]
}

# Time each mode on the flat design
foreach {mode sdc} $env(CHECK_MODES) {
    link_design $env(CHECK_TOP)
    set tiles [get_cells -hierarchical -filter "ref_name == crake_tile"]
    puts "timing: $mode, [llength $tiles] tile instances linked to their netlist"
    if {![llength $tiles]} {
        fail "no tile instance links to the tile netlist"
        break
    }

    # Top parasitics, then the tile's own for every instance
    foreach corner $corners {
        set tag [string toupper $corner]
        read_spef -corner $corner $env(CHECK_TOP_SPEF_$tag)
        foreach tile $tiles {
            read_spef -corner $corner -path [get_full_name $tile] $env(CHECK_TILE_SPEF_$tag)
        }
    }

    # Every driver of a loaded net needs its parasitics, or the timing is too
    # kind. Drivers of dangling nets, such as unused SRAM outputs, are left out.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> unannotated partial]} {
        fail "$mode parasitic annotation report does not parse"
    } else {
        set bare 0
        foreach line [split $text \n] {
            if {![string match " *" $line]} {
                continue
            }
            set name [string trim $line]
            set driver [get_pins -quiet $name]
            set loads 1
            if {![llength $driver]} {
                set driver [get_ports -quiet $name]
                set loads 0
            }
            if {![llength $driver]} {
                fail "$mode unannotated driver $name not found"
            } elseif {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] > $loads} {
                incr bare
            }
        }
        puts "timing: $mode, drivers without parasitics $unannotated, in part $partial, $bare of them on loaded nets"

        # The placement estimate writes no wires for clock and tie nets, so
        # only an extraction is held to full cover
        if {$bare && [string match extracted* $parasitics]} {
            fail "$mode $bare loaded nets without parasitics"
        } elseif {$bare} {
            puts "timing: $mode, $bare loaded nets have no estimated wires"
        }
    }

    # Propagate the clock once the top has its tree. Until then the clock port
    # drives every register of the top, so the whole network stays ideal, as
    # in the placed flow, and skew cannot be measured.
    set top_loads [get_pins -of_objects [get_nets clk]]
    set tree_loads [lsearch -all -regexp [lmap pin $top_loads { get_property [get_property $pin instance] ref_name }] {^(BUF|INV|CKINV|ICG)}]
    set tree_built [expr {[llength $top_loads] && [llength $tree_loads] == [llength $top_loads]}]

    # The constraints time the ports against the registers' mean clock
    # arrival once a tree is built, so they are read after that is known
    set clock_tree_built $tree_built
    read_sdc [need $sdc]
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        puts "timing: $mode, clock propagated through the trees of both levels"
    } else {
        puts "timing: $mode, the top has no clock tree yet ([llength $top_loads] loads on clk), so clocks are ideal"
    }

    # Worst setup and hold slack at each corner
    foreach corner $corners {
        foreach {delay check} {max setup min hold} {
            set worst [worst_path $delay $corner]
            if {![llength $worst]} {
                fail "$mode $corner $check: no constrained path"
                continue
            }
            lassign $worst slack from to
            puts [format "timing: %s %s %s worst slack %.1f ps, %s -> %s" $mode $corner $check $slack $from $to]
            if {$slack < 0} {
                fail "$mode $corner $check slack [format %.1f $slack] ps"
            }
        }
    }

    # Skew across the top registers, the tile registers and the SRAM clock pins
    if {!$tree_built} {
        fail "$mode skew not measured, since the top has no clock tree"
        continue
    }
    foreach corner $corners {
        set derated [corner_skew $corner]
        if {[llength $derated]} {
            puts "timing: $mode $corner latency [lindex $derated 0] to [lindex $derated 1] ps with derates, [lindex $derated 2] ps apart"
        }
    }
    set_timing_derate -early -clock -cell_delay 1.0
    set_timing_derate -late -clock -cell_delay 1.0
    set_timing_derate -early -clock -net_delay 1.0
    set_timing_derate -late -clock -net_delay 1.0
    set groups {top {} tile {} sram {}}
    foreach pin [all_registers -clock_pins] {
        set instance [get_property $pin instance]
        if {[string match fakeram_* [get_property $instance ref_name]]} {
            dict lappend groups sram [get_property $pin arrival_max_rise]
        } elseif {[string first / [get_full_name $instance]] >= 0} {
            dict lappend groups tile [get_property $pin arrival_max_rise]
        } else {
            dict lappend groups top [get_property $pin arrival_max_rise]
        }
    }
    dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
            fail "$mode no $group clock pins"
            continue
        }
        set sorted [lsort -real $arrivals]
        puts [format "timing: %s %s clock pins %d, latest latency of both corners %.1f to %.1f ps" $mode $group [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
    }
    foreach corner $corners {
        set plain [corner_skew $corner]
        if {![llength $plain]} {
            fail "$mode $corner latency report does not parse"
            continue
        }
        lassign $plain early late skew
        puts [format "timing: %s %s skew %.1f ps across the hierarchy (latency %.1f to %.1f ps, limit %.0f)" $mode $corner $skew $early $late $skew_limit]
        if {$skew > $skew_limit} {
            fail "$mode $corner skew [format %.1f $skew] ps over $skew_limit"
        }
    }
}

puts "timing: $failures failures, parasitics $parasitics"
if {![string match extracted* $parasitics]} {
    puts "timing: the top's wires are estimated, so every figure above is an estimate"
}
if {$failures} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
