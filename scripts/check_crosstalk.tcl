# Crosstalk bound on flat timing

set platform $env(FLOW_HOME)/platforms/asap7
set corners {ss ff}
set failures 0

# Count every coupling twice for setup, as if each neighbour switched the
# other way, and not at all for hold, as if each switched the same way
set late_factor 2
set early_factor 0

proc fail {text} {
    incr ::failures
    puts "crosstalk: FAIL $text"
}

proc need {path} {
    if {![file isfile $path]} {
        fail "missing input $path"
        puts "CROSSTALK FAIL"
        exit 1
    }
    return $path
}

# Couplings exist only in extracted parasitics
set note [open [need $env(CHECK_PARASITICS)]]
set parasitics [string trim [read $note]]
close $note
puts "crosstalk: top netlist $env(CHECK_TOP_NETLIST), parasitics $parasitics"
puts "crosstalk: tile netlist $env(CHECK_TILE_NETLIST)"
if {![string match extracted* $parasitics]} {
    fail "the top's parasitics are not extracted, so they hold no couplings"
    puts "CROSSTALK FAIL"
    exit 1
}

# The top's most coupled nets, as listed from the same extraction
set handle [open [need $env(CHECK_COUPLED_NETS)]]
set rows {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 10 || ![string is double [lindex $line 7]]} {
        fail "unparsed line of $env(CHECK_COUPLED_NETS): $line"
        continue
    }
    lappend rows $line
}
close $handle
if {[llength $rows] < 20} {
    fail "$env(CHECK_COUPLED_NETS) lists [llength $rows] nets, not 20"
}
if {[llength $rows]} {
    set shares [lsort -real [lmap row $rows { lindex $row 7 }]]
    set upper [llength [lsearch -all -regexp [lmap row $rows { lindex $row 3 }] {^M[67]$}]]
    puts [format "crosstalk: the top's %d most coupled nets, %d of them mostly on M6 or M7, are %.0f%% to %.0f%% coupled" \
        [llength $rows] $upper [expr {100 * [lindex $shares 0]}] [expr {100 * [lindex $shares end]}]]
}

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

# Read the top's parasitics, then the tile's own for every instance, with
# every coupling scaled by a factor
proc read_parasitics {tiles factor} {
    foreach corner $::corners {
        set tag [string toupper $corner]
        read_spef -corner $corner -coupling_reduction_factor $factor $::env(CHECK_TOP_SPEF_$tag)
        foreach tile $tiles {
            read_spef -corner $corner -coupling_reduction_factor $factor -path [get_full_name $tile] $::env(CHECK_TILE_SPEF_$tag)
        }
    }
}

# Tile instance that holds a pin, or nothing for the top's own
proc tile_of {name} {
    if {[regexp {^(g_row\[\d+\]\.g_tile\[\d+\]\.u_tile)/} $name -> tile]} {
        return $tile
    }
    return ""
}

# Paths of one kind at one corner up to a slack, worst first, one an end:
# {slack start end scope}, where the scope is tile for a path inside one
# tile and top for every other
proc ends_below {delay corner slack_max} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack_max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    lmap path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set tile [tile_of $to]
        set scope [expr {$tile ne "" && [tile_of $from] eq $tile ? "tile" : "top"}]
        list [get_property $path slack] $from $to $scope
    }
}

# Worst slack of one kind at each corner, for the top's paths and the paths
# inside the tiles, keyed by corner and scope
proc worst_slacks {label delay check} {
    set found {}
    foreach corner $::corners {
        set ends [ends_below $delay $corner 1e6]
        if {![llength $ends]} {
            fail "$label $corner $check: no constrained path"
            continue
        }
        foreach scope {top tile} {
            set index [lsearch -index 3 $ends $scope]
            if {$index < 0} {
                fail "$label $corner $check: no path of the $scope"
                continue
            }
            lassign [lindex $ends $index] slack from to
            puts [format "crosstalk: %s %s %s %s worst slack %.1f ps, %s -> %s" $label $corner $check $scope $slack $from $to]
            dict set found $corner $scope $slack
        }
    }
    return $found
}

# Fail on every end below zero, of the top or inside a tile, and list the
# worst ends
proc judge {label delay check} {
    foreach corner $::corners {
        set ends [ends_below $delay $corner 0]
        if {![llength $ends]} {
            continue
        }
        foreach scope {top tile} {
            set count [llength [lsearch -all -index 3 $ends $scope]]
            if {$count} {
                fail [format "%s %s %s, %d ends of the %s below zero" $label $corner $check $count $scope]
            }
        }
        foreach end [lrange $ends 0 19] {
            lassign $end slack from to scope
            puts [format "crosstalk: %s %s %s %s %.1f ps, %s -> %s" $label $corner $check $scope $slack $from $to]
        }
    }
}

# Coupled capacitance of the wires read so far, in fF, from a reading that
# keeps couplings
proc coupled_capacitance {label} {
    with_output_to_variable text { report_net_couplings }
    if {![regexp {Wires have ([0-9]+\.[0-9]+) fF, coupled ([0-9]+\.[0-9]+), unnamed ([0-9]+\.[0-9]+)} $text -> wire coupled unnamed]} {
        fail "$label coupling report does not parse"
        return 0
    }
    set coupled [expr {$coupled + $unnamed}]
    puts [format "crosstalk: %s wires %.0f fF, coupled %.0f fF (%.1f%%)" $label $wire $coupled [expr {$wire > 0 ? 100 * $coupled / $wire : 0}]]
    return $coupled
}

set summary {}
foreach {mode sdc} $env(CHECK_MODES) {
    link_design $env(CHECK_TOP)
    set tiles [get_cells -hierarchical -filter "ref_name == crake_tile"]
    puts "crosstalk: $mode, [llength $tiles] tile instances linked to their netlist"
    if {![llength $tiles]} {
        fail "no tile instance links to the tile netlist"
        break
    }

    # Measure the couplings of the top, then of the whole flat design.
    # Factors on files without couplings would change nothing, so such files
    # fail here.
    foreach corner $corners {
        read_spef -corner $corner -keep_capacitive_coupling $env(CHECK_TOP_SPEF_[string toupper $corner])
    }
    set top_coupled [coupled_capacitance "$mode top"]
    foreach corner $corners {
        foreach tile $tiles {
            read_spef -corner $corner -keep_capacitive_coupling -path [get_full_name $tile] $env(CHECK_TILE_SPEF_[string toupper $corner])
        }
    }
    set flat_coupled [coupled_capacitance "$mode flat design"]
    if {$top_coupled <= 0 || $flat_coupled <= $top_coupled} {
        fail "$mode the parasitics of the top or the tile hold no couplings"
        continue
    }

    # Every driver of a loaded net needs its parasitics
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
        puts "crosstalk: $mode, drivers without parasitics $unannotated, in part $partial, $bare of them on loaded nets"
        if {$bare} {
            fail "$mode $bare loaded nets without parasitics"
        }
    }

    # The bound needs the built clock trees of both levels. The constraints
    # then time the ports against the registers' mean clock arrival.
    set top_loads [get_pins -of_objects [get_nets clk]]
    set tree_loads [lsearch -all -regexp [lmap pin $top_loads { get_property [get_property $pin instance] ref_name }] {^(BUF|INV|CKINV|ICG)}]
    if {![llength $top_loads] || [llength $tree_loads] != [llength $top_loads]} {
        fail "$mode the top has no clock tree"
        continue
    }
    set clock_tree_built 1
    read_sdc [need $sdc]
    set_propagated_clock [all_clocks]

    # Time the couplings as extracted, then setup with them doubled and hold
    # without them
    read_parasitics $tiles 1.0
    dict set summary $mode extracted setup [worst_slacks "$mode as extracted" max setup]
    dict set summary $mode extracted hold [worst_slacks "$mode as extracted" min hold]
    read_parasitics $tiles $late_factor
    dict set summary $mode bound setup [worst_slacks "$mode coupling x$late_factor" max setup]
    judge "$mode coupling x$late_factor" max setup
    read_parasitics $tiles $early_factor
    dict set summary $mode bound hold [worst_slacks "$mode coupling x$early_factor" min hold]
    judge "$mode coupling x$early_factor" min hold
}

# Summary of the bound against the extraction
puts [format "crosstalk: setup with couplings x%.0f, hold with couplings x%.0f" $late_factor $early_factor]
dict for {mode figures} $summary {
    foreach check {setup hold} {
        foreach corner $corners {
            foreach scope {top tile} {
                if {![dict exists $figures extracted $check $corner $scope] || ![dict exists $figures bound $check $corner $scope]} {
                    continue
                }
                set before [dict get $figures extracted $check $corner $scope]
                set after [dict get $figures bound $check $corner $scope]
                puts [format "crosstalk: %s %s %s %s %.1f ps as extracted, %.1f ps at the bound (%+.1f)" \
                    $mode $corner $check $scope $before $after [expr {$after - $before}]]
            }
        }
    }
}
puts "crosstalk: $failures failures"
if {$failures} {
    puts "CROSSTALK FAIL"
    exit 1
}
puts "CROSSTALK PASS"
