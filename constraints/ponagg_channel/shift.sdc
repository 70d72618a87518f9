# Channel partition, scan shift

set period 40.0

# Core clock at the shift rate
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take resets straight from the ports, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Every port gets a quarter of the shift period. Scan enable stays free, so
# that its tree to the scan muxes and the clock gates is timed here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.25 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
