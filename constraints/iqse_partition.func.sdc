# iqse_partition, functional mode (ps, fF)

# clk
create_clock -name clk -period 1142.8 [get_ports clk]

# clk_adapt
# The top's gate passes every other clk pulse, so clk_adapt rises with clk
# edges 1, 3, 5 and stays high for half a clk period.
create_clock -name clk_adapt -period 2285.6 -waveform {0 571.4} [get_ports clk_adapt]

# margins
set_clock_uncertainty -setup 35 [get_clocks {clk clk_adapt}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_adapt}]
# The top may deliver clk_adapt up to 20 ps off clk. A path from a clk register
# to a clk_adapt register must still hold when clk_adapt arrives 20 ps early,
# so the skew allowance is added to both checks in both directions.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks clk_adapt]
set_clock_uncertainty -setup 55 -from [get_clocks clk_adapt] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_adapt]
set_clock_uncertainty -hold 28 -from [get_clocks clk_adapt] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The window SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ports
source constraints/iqse_partition.ports.sdc
source constraints/iqse_partition.scan.sdc
