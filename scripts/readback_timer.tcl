# Timing view read back by the timer

set view $env(READBACK_VIEW)
set cell $env(READBACK_CELL)

# Read the kit's cells of this corner and the SRAMs
puts "readback: section kit"
foreach library [split [string trim $env(READBACK_KIT_LIBERTY)]] {
    read_liberty $library
}

puts "readback: section view $view"
read_liberty $view

# Link the level above, or the socket that stands in for it
puts "readback: section link $env(READBACK_NETLIST)"
read_verilog $env(READBACK_NETLIST)
link_design $env(READBACK_TOP)
set instances [get_cells -hierarchical -filter "ref_name == $cell"]
puts "readback: linked [llength [get_cells -hierarchical *]] instances, [llength $instances] of $cell"

# Time the level above with the view's arcs, at the period of the core clock
puts "readback: section time"
create_clock -name clk -period $env(READBACK_PERIOD) [get_ports clk]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [all_outputs]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "readback: done"
