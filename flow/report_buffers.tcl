# Buffers of one checkpoint by the net class that they drive
#
# Each buffer and inverter that the layout added is traced back through the
# chain of buffers and inverters to the net's first driver that is neither,
# and the chain is counted under the class of that root net: what drives it
# and what it reaches. The chain includes the buffers and inverters of
# synthesis, such as the inverter after each register's inverted output, so
# that a register's net and the nets after its inverter are one root. Gates
# that synthesis named by number belong to the unit of the nearest named
# register in their fan-in (a driver) or fan-out (a sink). Writes
# FLOW_OUTPUT.buffers.rpt (classes) and FLOW_OUTPUT.buffer_nets.rpt (the root
# nets with the most buffers).

source flow/open.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A repeater is a buffer or an inverter of the kit that the layout added
# (synthesis names its cells after their nets, the layout after the repair)
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $master]
}
proc added {inst} {
    return [regexp {^(rebuffer|load_slew|max_length|hold|split|wire|input|output|clkbuf|scan_out_buffer)} \
        [lindex [split [$inst getName] ./] end]]
}

# Driver term of a net: an instance pin (returned as an iterm) or a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

# Walk back from a repeater to the net that the first non-repeater drives
proc root_net {inst} {
    set seen 0
    while {[incr seen] < 200} {
        set in_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set in_net [$iterm getNet]
                break
            }
        }
        if {$in_net eq ""} {
            return ""
        }
        set drv [driver_of $in_net]
        if {![llength $drv] || [lindex $drv 0] eq "port"} {
            return $in_net
        }
        set up [[lindex $drv 1] getInst]
        if {![is_repeater $up]} {
            return $in_net
        }
        set inst $up
    }
    return ""
}

# Leaf sinks of a root net through the repeaters the layout added
proc leaf_sinks {net} {
    set sinks {}
    set todo [list $net]
    set guard 0
    while {[llength $todo] && [incr guard] < 20000} {
        set n [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$n getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$n getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
    }
    return $sinks
}

# Unit of an instance name: the row's repeaters, tiles and sequencer, or the
# band's units
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_row\[[0-9]+\]\.(u_[a-z_]+)} $name -> unit]} {
        if {$unit eq "u_tile" || [string match "g_tile*" $name]} {
            return tile
        }
        return $unit
    }
    if {[regexp {^g_row\[[0-9]+\]\.g_tile\[[0-9]+\]\.(u_[a-z_]+)} $name -> unit]} {
        return [expr {$unit eq "u_tile" ? "tile" : $unit}]
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return other
}

# Unit of an instance; a gate that synthesis named by number takes the unit
# that most named instances within three gates of it have, searching its
# fan-in (backward 1) or its fan-out (backward 0)
set unit_cache {}
proc inst_unit {inst backward} {
    global unit_cache
    set unit [unit_of [$inst getName]]
    if {$unit ne "other"} {
        return $unit
    }
    set key "$backward [$inst getName]"
    if {[dict exists $unit_cache $key]} {
        return [dict get $unit_cache $key]
    }
    set found {}
    set level [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$depth < 3 && ![dict size $found] && [llength $level]} {incr depth} {
        set next {}
        foreach cell $level {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$backward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$backward ? ![$other isOutputSignal] : [$other isOutputSignal]} {
                        continue
                    }
                    set near [$other getInst]
                    set name [$near getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    set master [[$near getMaster] getName]
                    if {$master eq "crake_tile" || [string match fakeram* $master]} {
                        continue
                    }
                    set near_unit [unit_of $name]
                    if {$near_unit ne "other"} {
                        dict incr found $near_unit
                    } else {
                        lappend next $near
                    }
                }
            }
        }
        set level $next
    }
    set unit other
    set best 0
    foreach {name count} $found {
        if {$count > $best} {
            set unit $name
            set best $count
        }
    }
    dict set unit_cache $key $unit
    return $unit
}

# Class of a root net from its driver and its leaf sinks
proc class_of {net sinks} {
    set drv [driver_of $net]
    set driver_unit port
    set driver_pin ""
    if {[llength $drv] && [lindex $drv 0] eq "inst"} {
        set iterm [lindex $drv 1]
        set inst [$iterm getInst]
        set driver_pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "crake_tile"} {
            set driver_unit tile
        } elseif {[string match fakeram* [[$inst getMaster] getName]]} {
            set driver_unit sram
        } else {
            set driver_unit [inst_unit $inst 1]
        }
    }
    set tile_pins 0
    set sram_pins 0
    set scan_pins 0
    set units {}
    foreach sink $sinks {
        if {[catch {$sink getInst} inst]} {
            dict incr units port
            continue
        }
        set master [[$inst getMaster] getName]
        set pin [[$sink getMTerm] getName]
        if {$master eq "crake_tile"} {
            incr tile_pins
            if {[string match scan_* $pin]} {
                incr scan_pins
            }
        } elseif {[string match fakeram* $master]} {
            incr sram_pins
        } else {
            if {$pin in {SI SE}} {
                incr scan_pins
            }
            dict incr units [inst_unit $inst 0]
        }
    }
    set nsinks [llength $sinks]
    if {$scan_pins > 0 && $scan_pins * 2 >= $nsinks || [string match scan_* [$net getName]]} {
        return scan
    }
    if {[string match *rst* [$net getName]] || $driver_unit eq "u_reset_pipe"} {
        return reset
    }
    if {$driver_unit eq "u_repeater" && $tile_pins > 0} {
        return "row broadcast into tiles"
    }
    if {$driver_unit eq "tile"} {
        return "tile results into the result repeater"
    }
    if {$driver_unit eq "u_result_repeater"} {
        return "result repeater into the egress"
    }
    if {$driver_unit eq "sram" || $sram_pins > 0} {
        return "SRAM pins"
    }
    if {$driver_unit eq "u_crossbar" && [dict exists $units u_repeater]} {
        return "crossbar into the row repeaters"
    }
    if {$driver_unit eq "u_sequencer" && [dict exists $units u_repeater]} {
        return "sequencer load bus into the row repeaters"
    }
    if {$driver_unit eq "port"} {
        return "input ports"
    }
    if {[dict exists $units port]} {
        return "output ports"
    }
    set reached [lsort [dict keys $units]]
    return "$driver_unit -> [join $reached ,]"
}

# Count repeaters by root net
set by_root {}
set total 0
foreach inst [$block getInsts] {
    if {![is_repeater $inst] || ![added $inst]} {
        continue
    }
    incr total
    set root [root_net $inst]
    set key [expr {$root eq "" ? "" : [$root getName]}]
    dict lappend by_root $key $inst
}

# Per root net: class, buffers, sinks, and the box that its sinks and driver span
set rows {}
set classes {}
foreach key [dict keys $by_root] {
    set insts [dict get $by_root $key]
    if {$key eq ""} {
        set class unresolved
        set nsinks 0
        set span 0
    } else {
        set net [$block findNet $key]
        set sinks [leaf_sinks $net]
        set class [class_of $net $sinks]
        set nsinks [llength $sinks]
        set xs {}
        set ys {}
        foreach sink $sinks {
            if {[catch {$sink getAvgXY} xy] || [lindex $xy 0] == 0} {
                continue
            }
            lappend xs [lindex $xy 1]
            lappend ys [lindex $xy 2]
        }
        set span 0
        if {[llength $xs]} {
            set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
        }
    }
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lappend rows [list $key $class [llength $insts] $nsinks $span $area]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0 0.0 0]
    }
    lassign [dict get $classes $class] nets bufs carea csinks
    dict set classes $class [list [incr nets] [expr {$bufs + [llength $insts]}] [expr {$carea + $area}] [expr {$csinks + $nsinks}]]
}

set out [open $env(FLOW_OUTPUT).buffers.rpt w]
puts $out "repeaters added by the layout, by the class of the net they drive: $total"
puts $out [format "%-48s %7s %8s %10s %9s" class nets repeaters "area um2" "sinks"]
set sorted {}
foreach {class figures} $classes {
    lappend sorted [list $class {*}$figures]
}
foreach row [lsort -index 2 -integer -decreasing $sorted] {
    lassign $row class nets bufs area sinks
    puts $out [format "%-48s %7d %8d %10.1f %9d" $class $nets $bufs $area $sinks]
}
close $out

set out [open $env(FLOW_OUTPUT).buffer_nets.rpt w]
puts $out [format "%-60s %-40s %6s %6s %8s %8s" "root net" class reps sinks "span um" "area um2"]
foreach row [lrange [lsort -index 2 -integer -decreasing $rows] 0 199] {
    lassign $row key class bufs nsinks span area
    puts $out [format "%-60s %-40s %6d %6d %8.1f %8.2f" $key $class $bufs $nsinks $span $area]
}
close $out
puts "buffers: $total repeaters in [dict size $by_root] root nets"
