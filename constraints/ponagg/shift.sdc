# PONAGG top, scan shift

set period 40.0

# Both clocks at the shift rate, each from its own port
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name apb_clk -period $period [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# The clocks stay asynchronous in shift and no chain mixes them, so only the
# handshake's paths cross. Bound them as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Bound the acknowledge and read data the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks, in this direction too
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take resets straight from the ports, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {egress_* ingress_*} -filter "direction == output"]
set_load 0.010 [get_ports {ch* apb_* scan_out*} -filter "direction == output"]

# Every port gets a quarter of the shift period, on the clock of its own logic
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set budget [expr {0.25 * $period}]

set apb_inputs [get_ports {apb_p* apb_rst_n scan_in[20]} -filter "direction == input"]
set apb_outputs [get_ports {apb_p* apb_irq scan_out[20]} -filter "direction == output"]
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

set core_inputs [get_ports {ch* egress_* ingress_* core_rst_n scan_en test_mode} -filter "direction == input"]
set core_outputs [get_ports {ch* egress_* ingress_*} -filter "direction == output"]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Bound scan enable to the APB registers of chain 20 by the shift period. It
# stays free and counts from the core clock like the partitions' and the core
# registers' scan enable, so its 10 ns budget and the tree take at most one
# period in the APB domain as well.
set_max_delay $period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
