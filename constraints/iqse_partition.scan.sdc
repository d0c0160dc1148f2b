# iqse_partition scan ports, both modes (ps)

# Chains and scan_en are timed in the functional mode too, so that the shift
# paths get hold repair. The budget is the top's 18% of the period plus
# about 400 ps of top wiring from the north centre to the farthest partition.
set scan_budget [expr {0.525 * [get_property [get_clocks clk] period]}]

set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
