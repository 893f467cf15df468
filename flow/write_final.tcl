# Final database, netlist and parasitics

set clock_tree_built 1
source flow/open.tcl

# Check the placement and the routes once more
set final $env(FLOW_OUTPUT)
check_placement
drt::check_drc -output_file $final.drc.rpt
if {[file size $final.drc.rpt]} {
    error "final: the routes break the rules, listed in $final.drc.rpt"
}

write_db $final.odb
write_def $final.def

# Write the netlist without taps and fillers, which hold no logic
set views $env(FLOW_VIEWS)
write_verilog -remove_cells {TAPCELL* FILLER*} $views.v

# Extract the routes for the timing of each corner, typical too. The kit has
# one set of rules, so the corners' files are equal.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef ${views}_$corner.spef
}
