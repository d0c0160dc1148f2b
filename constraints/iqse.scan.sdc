# iqse scan ports, both modes (ps)

# Chains and scan_en are timed in the functional mode too, so that the shift
# paths get hold repair. The budget counts from the registers' mean clock
# arrival, and the top's clock gates take their clock well ahead of it, so
# the top keeps 18% of the period, and the partitions' 52.5% leaves 34.5%
# for the top's wiring to them.
set scan_budget [expr {0.18 * [get_property [get_clocks clk] period]}]

set_input_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
