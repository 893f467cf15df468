# Top pins

# Outline, band and tile pin edges, from the placed macros
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre_x [expr {$die_width / 2.0}]
set tile_pattern {g_row\\?\[([0-9]+)\\?\][./]g_tile\\?\[([0-9]+)\\?\][./]u_tile$}
set tile_rows [expr {[llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] crake_tile]] / 4}]
set north_rows [expr {($tile_rows + 1) / 2}]
set band_bottom 0.0
set band_top $die_height
foreach inst [$block getInsts] {
    if {![regexp $tile_pattern [$inst getName] -> row column]} continue
    set box [$inst getBBox]
    if {$row == $north_rows - 1} {
        set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
    }
    if {$row == $north_rows} {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    }
    if {$column < 2} {
        set pin_edge($row,$column) [ord::dbu_to_microns [$box xMax]]
        set inward($row,$column) -1.0
    } else {
        set pin_edge($row,$column) [ord::dbu_to_microns [$box xMin]]
        set inward($row,$column) 1.0
    }
}

# West and east pins on M4 tracks, north and south pins on M5 tracks
proc place_edge_pin {name edge position} {
    global die_width die_height
    set track [format %.3f [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]]
    switch $edge {
        west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $die_width $track] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $track 0] -force_to_die_boundary }
        north { place_pin -pin_name $name -layer M5 -location [list $track $die_height] -force_to_die_boundary }
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Stream ports, spread over the band's height
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
set stream_pitch 0.624
set west_pins [concat in_ready in_valid rst_n [bus_bits in_data 128]]
set east_pins [concat out_ready out_valid [bus_bits out_data 64]]
foreach {edge pins} [list west $west_pins east $east_pins] {
    set first [expr {$band_centre + ([llength $pins] - 1) * $stream_pitch / 2.0}]
    set index 0
    foreach pin $pins {
        place_edge_pin $pin $edge [expr {$first - $index * $stream_pitch}]
        incr index
    }
    puts "pins: [llength $pins] on the $edge edge"
}

# Clock and scan enable at the foot of the central channel
place_edge_pin clk south $centre_x
place_edge_pin scan_en south [expr {$centre_x + 2.0}]

# Tile chains on the nearer of the north and south edges, beside the tile's pin
# edge: the outer row's pins first, then the inner row's further along
set tile_chains 8
for {set row 0} {$row < $tile_rows} {incr row} {
    set edge [expr {$row < $north_rows ? "north" : "south"}]
    set first [expr {($row == 0 || $row == $tile_rows - 1) ? 0 : 2 * $tile_chains}]
    for {set column 0} {$column < 4} {incr column} {
        set base [expr {(4 * $row + $column) * $tile_chains}]
        for {set chain 0} {$chain < $tile_chains} {incr chain} {
            set offset [expr {$first + 2 * $chain + 1}]
            place_edge_pin "scan_in\[[expr {$base + $chain}]\]" $edge \
                [expr {$pin_edge($row,$column) + $inward($row,$column) * $offset}]
            place_edge_pin "scan_out\[[expr {$base + $chain}]\]" $edge \
                [expr {$pin_edge($row,$column) + $inward($row,$column) * ($offset + 1)}]
        }
    }
}

# The top's own chains take the bits above the tiles' ones. Each is stitched along a
# band of placed flops, lowest band first, and starts and ends at its west end, so
# the lower half of the chains leaves at the west end of the south edge and the upper
# half at the west end of the north edge.
set scan_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set top_chain_base [expr {4 * $tile_rows * $tile_chains}]
set top_chains [expr {$scan_bits - $top_chain_base}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set bit [expr {$top_chain_base + $chain}]
    set lower [expr {$chain < $top_chains / 2}]
    set edge [expr {$lower ? "south" : "north"}]
    set offset [expr {2 * ($lower ? $chain : $chain - $top_chains / 2) + 1}]
    place_edge_pin "scan_in\[$bit\]" $edge $offset
    place_edge_pin "scan_out\[$bit\]" $edge [expr {$offset + 1}]
}
puts "pins: clock, scan enable, [expr {4 * $tile_rows * $tile_chains}] tile chain pairs and $top_chains top chain pairs on the north and south edges"
