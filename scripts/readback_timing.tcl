# Netlist, parasitics and constraints read back by the timer

# Read the kit's cells of this corner and the SRAMs
puts "readback: section kit"
foreach library [split [string trim $env(READBACK_KIT_LIBERTY)]] {
    read_liberty $library
}

# Timing views of the hardened blocks inside the level
puts "readback: section blocks"
foreach library [split [string trim $env(READBACK_BLOCK_LIBERTY)]] {
    read_liberty $library
}

puts "readback: section netlist $env(READBACK_NETLIST)"
read_verilog $env(READBACK_NETLIST)
link_design $env(READBACK_TOP)
puts "readback: linked [llength [get_cells -hierarchical *]] instances"

puts "readback: section parasitics $env(READBACK_SPEF)"
read_spef $env(READBACK_SPEF)

# Time each mode with its own constraints
foreach {mode sdc} $env(READBACK_MODES) {
    puts "readback: section constraints $sdc"
    read_sdc $sdc
    puts "readback: section report $mode"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "readback: timed $mode"
}
puts "readback: done"
