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

# Time the ports that the view's mode must give arcs, at every instance
foreach port [split [string trim $env(READBACK_ARC_PORTS)]] {
    set pins {}
    foreach instance $instances {
        lappend pins {*}[get_pins [get_full_name $instance]/$port*]
    }
    if {![llength $pins]} {
        puts "readback: arcs $port none"
        continue
    }
    set direction [get_property [lindex $pins 0] direction]
    set slacks {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
        } else {
            set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
        }
        lappend slacks [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 1] : "none"}]
    }
    puts "readback: arcs $port $direction [llength $pins] pins setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
puts "readback: done"
