# Top outline

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value step} {
    format %.3f [expr {round($value / $step) * $step}]
}

# Macro sizes
lassign [master_size crake_tile] tile_width tile_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram_256x64] buffer_width buffer_height

# Tile rows of four, two north of the band and the rest south of it
set tile_rows [expr {[llength [lsearch -all -exact [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] crake_tile]] / 4}]
set north_rows [expr {($tile_rows + 1) / 2}]

# Channels and margins
set central_channel 25.0
set tile_channel 6.48
set widest_tile_channel 10.0
set row_channel 6.48
set edge_margin 2.16
set band_margin 6.48
set macro_halo 2.0
set pair_channel 20.0
set bank_gap 10.0
set ingress_width 30.0
set egress_width 50.0

# The width is the larger of the four tile columns and the band's run from the
# ingress over the pose buffers and bank pairs to the egress, widened to 3:2 if
# the tile rows and the band leave the block taller than that. Rounding to the
# site grid must not cut into the band's run.
set pair_width [expr {2 * $bank_width + $pair_channel}]
set band_west [expr {$ingress_width + $macro_halo + $buffer_width + 3 * $bank_gap + 2 * $pair_width}]
set band_east [expr {2 * ($bank_gap + $pair_width) + $macro_halo + $egress_width}]
set band_width [expr {$central_channel + 2 * max($band_west, $band_east)}]
set tiles_width [expr {2 * $edge_margin + 4 * $tile_width + 2 * $tile_channel + $central_channel}]
set band_height [expr {$bank_height + 2 * $band_margin}]
set die_height [snap [expr {2 * $edge_margin + $tile_rows * $tile_height + ($tile_rows - 2) * $row_channel + $band_height}] 2.16]
set die_width [snap [expr {max($tiles_width, $band_width, 1.5 * $die_height)}] 0.432]
if {$die_width < max($tiles_width, $band_width)} {
    set die_width [format %.3f [expr {$die_width + 0.432}]]
}

# Give added width to the plain channels up to their limit, then to the side margins
set spare [expr {$die_width - $tiles_width}]
set tile_channel [expr {min($widest_tile_channel, $tile_channel + $spare / 2.0)}]
puts "floorplan: die $die_width x $die_height um, tile $tile_width x $tile_height um, band needs [format %.1f $band_width] um"

# Stop the rows and the grid one row inside the south and north edges. With the
# core on the die, the rails, the central channel's cells and the ends of the
# vertical straps stood up to 23 nm outside the outline.
set edge_row 0.27
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge_row $die_width [expr {$die_height - $edge_row}]]

# Tiles, SRAMs and unit regions
source flow/crake_oce/macros.tcl

# Halos around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Logic stays in the band and the central channel, so the rows everywhere else go.
# Removed rows stand in for placement blockages, because the legality check fails
# on tap cells under a blockage. The 10 um gaps between bank pairs lose their rows
# to the 14 um minimum above and stay free for the read data's wires.
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set in_band [expr {$bottom >= $band_bottom && $bottom < $band_top}]
    set in_channel [expr {$left >= $channel_left && $right <= $channel_right}]
    if {!$in_band && !$in_channel} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: removed $removed row pieces beside and between the tiles"
