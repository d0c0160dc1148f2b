# iqse, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]

# clk_adapt
# scan_en holds the divider's gates open, so clk_adapt is clk.
create_generated_clock -name clk_adapt -source [get_ports clk] -divide_by 1 \
    [get_pins {u_clock_divider.u_gate.u_cell/GCLK u_clock_divider.u_gate_part*.u_cell/GCLK}]

# margins
set_clock_uncertainty -setup 35 [get_clocks {clk clk_adapt}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_adapt}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The log SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# mode
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ports
source constraints/iqse.ports.sdc
source constraints/iqse.scan.sdc
