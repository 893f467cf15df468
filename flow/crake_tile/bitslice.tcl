# Bit-slice placement

source flow/open.tcl
source flow/crake_tile/bitslice_plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set site [[[lindex $rows 0 1] getSite] getWidth]

# Collect the tap cells' spans, which every column must clear
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box xMax]]
    }
}
set taps [lsort -unique -integer -index 0 $taps]

# Plan the columns and place every pipeline register in its slot
lassign [bitslice_plan [llength $rows]] places columns
set logic_area [bitslice_logic_area $places]
set lefts [bitslice_columns $columns $logic_area [$core xMin] [$core xMax] $site $taps]
set plan [open $env(FLOW_OUTPUT).plan w]
foreach {inst place} $places {
    lassign $place column row_index
    lassign [lindex $rows $row_index] y row
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $lefts $column] $y
    $inst setPlacementStatus FIRM
    puts $plan "[$inst getName] [lindex $columns $column] [lindex $lefts $column] $y"
}
close $plan

# Report each group's columns
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach stage $bitslice_stages {
    set xs {}
    foreach column_stage $columns left $lefts {
        if {$column_stage eq $stage} {
            lappend xs [format %.2f [expr {double($left) / $dbu}]]
        }
    }
    puts "bit-slice: $stage at x = [join $xs {, }] um, fed by [format %.0f [expr {[dict get $logic_area $stage] / $dbu / $dbu}]] um2 of logic"
}
puts "bit-slice: [expr {[llength $places] / 2}] registers in [llength $columns] columns, fixed"

write_db $env(FLOW_OUTPUT).odb
write_def $env(FLOW_OUTPUT).def
