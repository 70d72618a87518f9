# Top, for the layout flow

source $::env(PONAGG_ROOT)/constraints/ponagg/func.sdc

# Leave scan enable free in the flow, as sign-off does in mode shift, so that it
# gets buffered like any net and the shift paths get hold repair. Test mode
# stays at 0: free, it would time the reset port through the synchronizers'
# bypass to every reset pin in one core cycle, a path that only exists in test,
# where the resets are held.
unset_case_analysis [get_ports scan_en]

# Time no setup from the scan enable to the APB registers in the flow. Free, it
# reaches their scan inputs through a core-clock input delay, a crossing that
# only test mode has, and repair spent its passes there (-1.9 ns at the clock
# tree). Sign-off times it on the APB clock in mode shift.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]

# Give scan enable three core periods for setup in the flow, and keep its hold
# on the same edge. It switches only in test, where mode shift runs the clocks
# at 40 ns and sign-off times the whole tree there with no exception, and func
# holds it at 0. At the functional period its 2.17 ns budget, the wire to the
# far partition and the partitions' own 2.45 ns arc left u_channel0 0.13 ns
# short after the clock tree. Three periods (26.1 ns) stay inside shift's 30 ns
# after its 10 ns budget.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

# Repair slow nets in placement and global route. The library allows 2.5 ns,
# at which a weak gate on a long net costs a critical path about 1 ns.
set_max_transition 0.75 [current_design]

# Repair hold on the core-clock data inputs to 0.05 ns beyond sign-off's
# budget. Flat timing of both levels takes the budget from the mean clock
# arrival of every register, the partitions' included, which at the fast
# corner lay 0.03 ns earlier than the top's own mean (1.81 against 1.84 ns),
# and the ingress data inputs then missed hold by 0.008 ns (top on the
# partition's final views, third ECO round).
set_input_delay {*}$core -min -0.05 [concat $channel_inputs $egress_inputs $ingress_inputs]
