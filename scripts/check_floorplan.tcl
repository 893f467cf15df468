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
    set judged 0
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
                incr judged
                break
            }
        }
    }
    return $judged
}

# Centre of a port's first pin shape, x and y in um
proc pin_position {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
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
    # Tile rows of four and aspect of each top. The first half of the rows,
    # rounded up, lies north of the band. With three rows the outline is only
    # 233.28 um high, and the band's run from the ingress to the egress
    # (396.2 um) is wider than 3:2 of that, so it sets the width at 396.576 um.
    set tops {crake_oce {4 1.4 1.6} crake_oce_12tile {3 1.65 1.75}}
    if {![dict exists $tops $design]} {
        puts "floorplan: FAIL no targets for $design"
        puts "FLOORPLAN FAIL $design"
        exit 1
    }
    lassign [dict get $tops $design] tile_rows aspect_low aspect_high
    set north_rows [expr {($tile_rows + 1) / 2}]
    within "block aspect" [expr {$die_width / $die_height}] $aspect_low $aspect_high
    puts "floorplan: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"
    set top_layer [settings_top_layer $design]
    puts "floorplan: routing settings reach M$top_layer (target M7)"
    if {$top_layer > 7} {
        fail "top routing settings reach M$top_layer, above M7"
    }

    # Streams on the west and east edges, clock and scan enable on the south
    # edge, each tile chain on the edge of its row's side of the band, and the
    # top's lower chains on the south edge, its upper ones on the north edge
    set sides {in_* west rst_n west out_* east clk south scan_en south}
    set tile_bits [expr {4 * $tile_rows * $tile_chains}]
    for {set bit 0} {$bit < $tile_bits + $top_chains} {incr bit} {
        if {$bit < $tile_bits} {
            set edge [expr {$bit / (4 * $tile_chains) < $north_rows ? "north" : "south"}]
        } else {
            set edge [expr {$bit - $tile_bits < $top_chains / 2 ? "south" : "north"}]
        }
        lappend sides "scan_in\\\[$bit\\\]" $edge "scan_out\\\[$bit\\\]" $edge
    }
    lappend sides scan_in* {north south} scan_out* {north south}
    set judged [check_pins $sides 7]
    puts "floorplan: $judged pins judged for their edge, $tile_bits tile chain pairs on the side of their row"
    check_wires 7

    # Tiles: pin edge toward the central channel, mirrored on the west side
    set tiles [lmap inst $macros { expr {[[$inst getMaster] getName] eq "crake_tile" ? $inst : [continue]} }]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    puts "floorplan: [llength $tiles] tiles"
    if {[llength $tiles] != 4 * $tile_rows} {
        fail "[llength $tiles] tiles, not [expr {4 * $tile_rows}]"
    }

    # Tile rows: four tiles level in each, north to south in row order, with
    # the band and its SRAMs between the last north row and the first south row
    set rows {}
    foreach inst $tiles {
        if {![regexp {g_row\\?\[([0-9]+)\\?\][./]g_tile\\?\[([0-9]+)\\?\][./]u_tile$} [$inst getName] -> row column]} {
            fail "tile [$inst getName] has no row and column in its name"
            continue
        }
        dict lappend rows $row $inst
    }
    set row_bottoms {}
    for {set row 0} {$row < $tile_rows} {incr row} {
        if {![dict exists $rows $row]} {
            fail "no tile in row $row"
            continue
        }
        set bottoms [lsort -unique [lmap inst [dict get $rows $row] { [$inst getBBox] yMin }]]
        if {[llength [dict get $rows $row]] != 4 || [llength $bottoms] != 1} {
            fail "row $row holds [llength [dict get $rows $row]] tiles at [llength $bottoms] heights, not 4 level tiles"
        }
        lappend row_bottoms [lindex $bottoms 0]
    }
    if {[llength $row_bottoms] == $tile_rows && $row_bottoms ne [lsort -integer -decreasing -unique $row_bottoms]} {
        fail "tile rows do not run north to south in row order"
    }
    set srams [lmap inst $macros { expr {[string match fakeram_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    if {[llength $row_bottoms] == $tile_rows && [llength $srams] && $tile_rows > 1} {
        set tile_height [[[lindex $tiles 0] getBBox] dy]
        set band_top [lindex $row_bottoms [expr {$north_rows - 1}]]
        set band_bottom [expr {[lindex $row_bottoms $north_rows] + $tile_height}]
        set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
        set sram_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
        set north 0
        set south 0
        foreach bottom $row_bottoms {
            if {$bottom >= $sram_top} {
                incr north
            } elseif {$bottom + $tile_height <= $sram_bottom} {
                incr south
            }
        }
        puts [format "floorplan: %d tile rows, %d north of the band and %d south of it (target %d and %d), band %.2f to %.2f um" \
            $tile_rows $north $south $north_rows [expr {$tile_rows - $north_rows}] [um $band_bottom] [um $band_top]]
        if {$north != $north_rows || $south != $tile_rows - $north_rows} {
            fail "$north tile rows north of the band and $south south of it, not $north_rows and [expr {$tile_rows - $north_rows}]"
        }
        if {$sram_bottom < $band_bottom || $sram_top > $band_top} {
            fail [format "SRAMs from %.2f to %.2f um, outside the band from %.2f to %.2f um" \
                [um $sram_bottom] [um $sram_top] [um $band_bottom] [um $band_top]]
        }

        # Stream pins spread over the band's height
        set heights {}
        foreach bterm [$block getBTerms] {
            if {[string match in_* [$bterm getName]] || [string match out_* [$bterm getName]] || [$bterm getName] eq "rst_n"} {
                set position [pin_position $bterm]
                if {[llength $position]} {
                    lappend heights [lindex $position 1]
                }
            }
        }
        if {[llength $heights]} {
            set lowest [tcl::mathfunc::min {*}$heights]
            set highest [tcl::mathfunc::max {*}$heights]
            puts [format "floorplan: %d stream pins from %.2f to %.2f um" [llength $heights] $lowest $highest]
            if {$lowest < [um $band_bottom] || $highest > [um $band_top]} {
                fail [format "stream pins from %.2f to %.2f um, outside the band" $lowest $highest]
            }
        }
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
