# Tile outline

# Size the core for 60% utilization at about 2.15:1, on whole rows and sites.
# Synthesis gives 1,820 um2 of cells, and scan flops, taps and repair bring the
# placed cells to about 2,090 um2, so the core is 86.4 x 40.5 um (3,500 um2).
# The west margin is wider, because every pin sits on that edge.
set core_rows 150
set core_sites 1600
set margin_west 1.08
set margin_other 0.54

set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_width [expr {$margin_west + $core_width + $margin_other}]
set die_height [expr {2 * $margin_other + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_west $margin_other [expr {$margin_west + $core_width}] [expr {$margin_other + $core_height}]]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"
