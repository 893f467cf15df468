# Netlist of a checkpoint

source flow/open.tcl

# Drop the ports that a copy leaves out, such as the scan outputs for an
# equivalence check in functional mode
set block [ord::get_db_block]
foreach pattern [split [string trim $env(FLOW_DROP_PORTS)]] {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Leave out the tap cells, which have no logic
write_verilog -remove_cells {TAPCELL*} $env(FLOW_OUTPUT)
