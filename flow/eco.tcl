# Timing ECO on the routed database

set clock_tree_built 1
source flow/open.tcl
source flow/stage_figures.tcl
source flow/extract.tcl

set block [ord::get_db_block]
set setup_margin $env(FLOW_SETUP_MARGIN)
set hold_margin 6

# A level can repair its functional setup a second time with every coupling
# counted more than once, as the crosstalk bound counts them, so that its long
# nets get drivers that a neighbour's switching cannot slow past the period
set setup_coupling 1
if {[info exists env(FLOW_SETUP_COUPLING)]} {
    set setup_coupling $env(FLOW_SETUP_COUPLING)
}
# That repair keeps the level's setup margin unless the level gives it one of
# its own, in ps
set coupled_setup_margin $setup_margin
if {[info exists env(FLOW_COUPLED_SETUP_MARGIN)]} {
    set coupled_setup_margin $env(FLOW_COUPLED_SETUP_MARGIN)
}
# It can also repair hold a second time with the couplings scaled down, as the
# crosstalk bound's hold at FF counts none, so that an end whose early edge
# comes sooner without its neighbours' load still holds
set hold_coupling 1
if {[info exists env(FLOW_HOLD_COUPLING)]} {
    set hold_coupling $env(FLOW_HOLD_COUPLING)
}
proc read_coupled_parasitics {spef factor} {
    foreach corner $::corners {
        read_spef -corner $corner -coupling_reduction_factor $factor $spef
    }
}

# Time the routed wires as extracted
extract_for_timing $env(FLOW_OUTPUT).before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note each cell's master and place and each net's pins, to find what the repair touches
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair the ends and limits that still miss, and legalize the new cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair the functional paths again with the couplings scaled, scan_en held
# at 0 as the functional mode holds it, then go back to the extracted wires
if {$setup_coupling != 1} {
    set_case_analysis 0 [get_ports scan_en]
    read_coupled_parasitics $env(FLOW_OUTPUT).before.spef $setup_coupling
    repair_timing -setup -setup_margin $coupled_setup_margin
    unset_case_analysis [get_ports scan_en]
    read_coupled_parasitics $env(FLOW_OUTPUT).before.spef 1
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_coupling != 1} {
    read_coupled_parasitics $env(FLOW_OUTPUT).before.spef $hold_coupling
    repair_timing -hold -hold_margin $hold_margin
    read_coupled_parasitics $env(FLOW_OUTPUT).before.spef 1
}
detailed_placement
check_placement

# Take the wires off every net whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]])} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $env(FLOW_OUTPUT).drc.rpt -verbose 1

# Save the routes before extraction, which drops the router's patches
write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def

# Time on extracted wires
extract_for_timing $env(FLOW_OUTPUT).spef
stage_figures $env(FLOW_OUTPUT)
