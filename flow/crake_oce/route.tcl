# Top routing settings

# Keep a quarter of the lower layers' tracks from the global router, as in the
# tile, so that the detailed router finds room for pin access. M6 and M7 carry
# the long wires over the tiles and SRAMs and reach few pins, so they keep less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Repair for the limits and timing that sign-off checks, without crosstalk cures
source tools/hooks/noise_cures.tcl

# Space the long wires at twice the pitch on M6 and M7. The row broadcasts and
# result returns run 100 to 300 um side by side over the tiles, bit beside bit,
# and more than half of their capacitance was coupling to their neighbours.
create_ndr -name long_wire_spacing -spacing {M6:M7 *2}

# Nets between a tile's bus pins and the registers that drive or take them,
# through the buffers and inverters that repair put on the way
proc repeated_nets {net forward} {
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} {
                        continue
                    }
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        dict set seen [$next getName] 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    return [dict keys $seen]
}

set block [ord::get_db_block]
set spaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "crake_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(box_|load_|result_)} $pin]} {
            continue
        }
        foreach name [repeated_nets $net [string match result_* $pin]] {
            dict set spaced $name 1
        }
    }
}
set bus_nets [dict size $spaced]

# Every other signal net whose pins span 60 um or more
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $spaced [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $reach} {
        dict set spaced [$net getName] 1
    }
}
foreach name [dict keys $spaced] {
    assign_ndr -ndr long_wire_spacing -net $name
}
puts "route: double spacing on M6 and M7 for $bus_nets tile bus nets and [expr {[dict size $spaced] - $bus_nets}] other long nets"

