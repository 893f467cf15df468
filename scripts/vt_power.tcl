# Power and setup slack of every cell

set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(VT_CORNER)
set tag [string toupper $corner]
suppress_msg 1212

# Read the cells of every threshold class and the macros' views
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
}
foreach view $env(VT_MACRO_VIEWS) {
    read_liberty $view
}

# Read the final netlist and the sign-off run's extraction
read_verilog $env(VT_NETLIST)
link_design $env(VT_DESIGN)
read_spef $env(VT_SPEF)
with_output_to_variable text { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $text -> unannotated
puts "vt: $env(VT_DESIGN) at $tag, $unannotated drivers without parasitics"

# Take the functional constraints with the built clock tree
set ::clock_tree_built 1
source $env(VT_SDC)
set_propagated_clock [all_clocks]

# Apply the workload's activity at the typical corner only. The sign-off
# run's activity file fills an array in its own namespace, so make that first.
if {$corner eq "tt"} {
    namespace eval ::so {}
    source $env(VT_ACTIVITY)
}

# Write one row a cell: power in watts at TT, or at SS the worst setup slack
# in ps over its outputs, the leakage in watts and whether it drives a clock
set table [open $env(VT_OUTPUT) w]
set count 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$corner eq "tt"} {
        puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    } else {
        set worst ""
        set clock 0
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} {
                set clock 1
            }
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
        puts $table [join [list [get_full_name $inst] $cell $worst $leakage $clock] \t]
    }
    incr count
}
close $table
puts "vt: $count cells written to $env(VT_OUTPUT)"
if {$corner eq "ss"} {
    report_worst_slack -max -digits 2
} else {
    report_power -digits 5
}
