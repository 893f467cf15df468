# Floorplan and scan targets

# Reads a placed or routed checkpoint and holds it, and the level's routing
# settings, to the targets of the specification: outline, utilization,
# keep-outs, pin sides, macro orientation, routing layers and scan chains.

set design $env(CHECK_DESIGN)
set input $env(CHECK_INPUT)
puts "floorplan: $design from $input"
read_db $input
set block [ord::get_db_block]
set units [$block getDefUnits]
set failures {}
set tile_chains 8
set top_chains 24
set chain_limit 300

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc fail {text} {
    lappend ::failures $text
    puts "floorplan: FAIL $text"
}

proc within {name value low high} {
    puts "floorplan: $name [format %.3f $value] (target $low to $high)"
    if {$value < $low || $value > $high} {
        fail "$name [format %.3f $value] outside $low to $high"
    }
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um"
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Count the pins of each port group on each edge
proc pin_edge {bterm} {
    set die [$::block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            return inside
        }
    }
    return none
}

proc pin_layer_number {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            regexp {M([0-9]+)} [[$box getTechLayer] getName] -> number
            return $number
        }
    }
    return 0
}

proc check_pins {patterns top_layer} {
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set layer [pin_layer_number $bterm]
        if {$layer > $top_layer} {
            fail "pin $name on M$layer, above M$top_layer"
        }
        foreach {pattern allowed} $patterns {
            if {[string match $pattern $name]} {
                set edge [pin_edge $bterm]
                if {$edge ni $allowed} {
                    fail "pin $name on the $edge edge, not [join $allowed { or }]"
                }
                break
            }
        }
    }
}

# Highest signal layer that the level's routing settings allow
proc settings_top_layer {design} {
    set text [read [open flow/$design/layers.tcl]]
    if {![regexp -- {set_routing_layers\s+-signal\s+M[0-9]+-M([0-9]+)} $text -> signal]} {
        fail "no signal layer range in flow/$design/layers.tcl"
        return 99
    }
    regexp -- {-clock\s+M[0-9]+-M([0-9]+)} $text -> clock
    return [expr {max($signal, [info exists clock] ? $clock : 0)}]
}

# Signal wires above a layer, once the level is routed
proc check_wires {top_layer} {
    set above 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [regexp {M([0-9]+)} [[$shape getTechLayer] getName] -> number] && $number > $top_layer} {
                incr above
                break
            }
        }
    }
    puts "floorplan: $above signal nets with wires above M$top_layer"
    if {$above} {
        fail "$above signal nets routed above M$top_layer"
    }
}

# Trace each chain from scan_in to scan_out through buffers and inverters
proc chain_length {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set port "scan_out\[$index\]"
    set flops 0
    while {$flops <= $::chain_limit} {
        set next {}
        set front [list $net]
        for {set depth 0} {$depth < 16 && $next eq "" && [llength $front]} {incr depth} {
            set later {}
            foreach net $front {
                if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                    return $flops
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                        return block
                    }
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                        break
                    }
                    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend later [[$inst getFirstOutput] getNet]
                    }
                }
                if {$next ne ""} {
                    break
                }
            }
            set front $later
        }
        if {$next eq ""} {
            return broken
        }
        incr flops
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

proc check_chains {expected} {
    set found 0
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set length [chain_length $index]
        if {$length eq "block"} {
            continue
        }
        incr found
        if {$length eq "broken"} {
            fail "scan chain $index does not reach scan_out\[$index\]"
        } elseif {$length > $::chain_limit} {
            fail "scan chain $index holds $length flops, over $::chain_limit"
        } elseif {$length == 0} {
            fail "scan chain $index holds no flop"
        }
    }
    puts "floorplan: $found scan chains of the level's own flops (target $expected)"
    if {$found != $expected} {
        fail "$found scan chains of the level's own flops, not $expected"
    }
}

# Cells inside a keep-out ring around each macro
proc check_keepouts {masters ring} {
    set inside 0
    foreach inst $::macros {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {int($ring * $::units)}]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        foreach cell $::cells {
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
                incr inside
            }
        }
    }
    puts "floorplan: $inside cells inside the $ring um keep-out of [join $masters {, }]"
    if {$inside} {
        fail "$inside cells inside the $ring um keep-out of [join $masters {, }]"
    }
}

if {$design eq "crake_tile"} {
    within "tile aspect" [expr {$die_width / $die_height}] 1.9 2.4
    within "tile utilization" [expr {$cell_area / $core_area}] 0.55 0.65
    set top_layer [settings_top_layer $design]
    puts "floorplan: routing settings reach M$top_layer (target M5)"
    if {$top_layer > 5} {
        fail "tile routing settings reach M$top_layer, above M5"
    }
    check_pins {* west} 5
    check_wires 5
    check_chains $tile_chains
} else {
    within "block aspect" [expr {$die_width / $die_height}] 1.4 1.6
    puts "floorplan: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"
    set top_layer [settings_top_layer $design]
    puts "floorplan: routing settings reach M$top_layer (target M7)"
    if {$top_layer > 7} {
        fail "top routing settings reach M$top_layer, above M7"
    }
    check_pins {in_* west rst_n west out_* east clk south scan_en south scan_in* {north south} scan_out* {north south}} 7
    check_wires 7

    # Tiles: pin edge toward the central channel, mirrored on the west side
    set tiles [lmap inst $macros { expr {[[$inst getMaster] getName] eq "crake_tile" ? $inst : [continue]} }]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    puts "floorplan: [llength $tiles] tiles"
    if {[llength $tiles] != 16} {
        fail "[llength $tiles] tiles, not 16"
    }
    foreach inst $tiles {
        set box [$inst getBBox]
        set west [expr {[$box xMax] <= $middle}]
        set orient [$inst getOrient]
        if {($west && $orient ni {MY R180}) || (!$west && $orient ni {R0 MX})} {
            fail "tile [$inst getName] at [format %.1f [um [$box xMin]]] um is $orient, its pin edge away from the central channel"
        }
    }

    # Plain channels between neighbouring tiles, the central one aside
    set widest 0.0
    set central 0.0
    foreach inst $tiles {
        set box [$inst getBBox]
        foreach other $tiles {
            set other_box [$other getBBox]
            if {$other eq $inst} {
                continue
            }
            set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            if {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
                set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
                if {[$box xMax] <= $middle && [$other_box xMin] >= $middle} {
                    set central [expr {$central == 0.0 ? $gap : min($central, $gap)}]
                } elseif {$gap < 60} {
                    set widest [expr {max($widest, $gap)}]
                }
            }
            if {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
                set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
                if {$gap < 40} {
                    set widest [expr {max($widest, $gap)}]
                }
            }
        }
    }
    puts "floorplan: central channel [format %.2f $central] um, widest plain channel [format %.2f $widest] um (target at most 10)"
    if {$widest > 10.0} {
        fail "a plain channel between tiles is [format %.2f $widest] um wide, over 10"
    }

    # Object banks in facing pairs: frame 0 bank b mirrored against frame 1 bank b
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            dict set banks $index $inst
        }
    }
    set srams [llength [lmap inst $macros { expr {[string match fakeram_* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
    puts "floorplan: $srams SRAMs, [dict size $banks] object banks"
    if {$srams != 10 || [dict size $banks] != 8} {
        fail "$srams SRAMs and [dict size $banks] object banks, not 10 and 8"
    }
    for {set bank 0} {$bank < 4 && [dict size $banks] == 8} {incr bank} {
        set first [dict get $banks $bank]
        set second [dict get $banks [expr {$bank + 4}]]
        set orients [list [$first getOrient] [$second getOrient]]
        set first_x [[$first getBBox] xMin]
        set second_x [[$second getBBox] xMin]
        set facing [expr {$first_x < $second_x ? [lindex $orients 0] eq "MY" && [lindex $orients 1] eq "R0" : [lindex $orients 0] eq "R0" && [lindex $orients 1] eq "MY"}]
        puts "floorplan: bank pair $bank: [$first getOrient] and [$second getOrient]"
        if {!$facing} {
            fail "banks $bank and [expr {$bank + 4}] are [join $orients { and }], not a facing pair"
        }
    }
    check_keepouts {fakeram_256x128 fakeram_256x64} 2.0
    check_chains $top_chains
}

if {[llength $failures]} {
    puts "floorplan: [llength $failures] failures"
    puts "FLOORPLAN FAIL $design"
    exit 1
}
puts "FLOORPLAN PASS $design"
