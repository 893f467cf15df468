# crake_oce_12tile clocks and ports

# Take the functional period unless a mode file gave one. The layout flow reads
# this file alone, so scan_en stays free there and the shift paths get hold repair.
if {![info exists clock_period]} {
    set clock_period 937
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their cells get 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream, from the trajectory sampler, with the reset from the same side
set west_inputs [get_ports {rst_n in_valid in_data[*]}]
set_input_delay {*}$outside -max 375 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 375 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East stream, to the ranking unit
set_input_delay {*}$outside -max 470 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set east_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan ports, 40% of the period on each side
set scan_budget [expr {0.4 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
