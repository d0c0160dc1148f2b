# iqse scan ports, both modes (ps)

# Chains and scan_en are timed in the functional mode too, so that the shift
# paths get hold repair. The partitions' scan budget leaves room for the top's
# wiring to them on top of this one.
set scan_budget [expr {0.35 * [get_property [get_clocks clk] period]}]

set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
