# iqse_partition, scan shift mode (ps, fF)

# clocks
# The top's clock gate is open in shift, so clk_adapt is clk at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_adapt -period 10000 [get_ports clk_adapt]

# margins
set_clock_uncertainty -setup 35 [get_clocks {clk clk_adapt}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_adapt}]
# The 20 ps skew allowance between the two clock branches of the top holds in shift too.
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

# mode
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ports
source constraints/iqse_partition.ports.sdc
source constraints/iqse_partition.scan.sdc
