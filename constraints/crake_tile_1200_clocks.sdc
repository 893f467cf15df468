# crake_tile clocks and ports, 1.2 GHz speed grade

# Take the functional period unless a mode file gave one. The layout flow reads
# this file alone, so scan_en stays free there and the shift paths get hold repair.
if {![info exists clock_period]} {
    set clock_period 833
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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set broadcast_inputs [get_ports {box_* load_* rst_n scan_en scan_in*}]
set result_outputs [get_ports {result_* scan_out*}]

# Inputs leave the row repeater's registers in the central channel and reach the outer tile's pin
# over 130 um and two buffers, 200 ps with the clock to output, and 100 ps covers the trees' skew.
set_input_delay {*}$outside -max 300 $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# Results go through the central channel to the egress result slots in the band, up to 330 um with
# repeaters and the slot's setup, 420 ps, which leaves 490 ps for the clock to output and the wire back.
set_output_delay {*}$outside -max 420 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
