# Top clock tree

# Drop the regions that kept the port registers and row repeaters in place for
# global placement. Their edges do not fall on row boundaries, so the placement
# check counts cells that later legalization puts in a cut row as outside.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build the tree from the tile's SLVT buffers. The tree builder takes the
# tiles' internal clock latency from their timing views, so their clock pins
# are reached about 145 ps (SS) ahead of the top's registers and SRAMs.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root BUFx12f_ASAP7_75t_SL
set tree_skew 20
source tools/hooks/clock_tree.tcl

# Report the skew over the top's registers, the SRAM clock pins and the tile registers
set clock_tree_built 1
estimate_parasitics -placement
source flow/crake_oce/clock_groups.tcl
clock_groups
