# iqse, functional mode (ps, fF)

# clk
create_clock -name clk -period 1142.8 [get_ports clk]

# clk_adapt
# The divider's gates pass every other clk pulse: rise at clk edge 1, fall
# at edge 2, rise again at edge 5. One gate drives the top's registers and
# one each partition, at the end of the partition's clk branch.
# The flow's stages hold both corners in one session, where OpenSTA takes a
# generated clock's early source latency from FF and its late one from SS.
# At the partitions' gates that is about 150 ps of false hold misses on
# every path to and from their clk_adapt pins. In those sessions clk passes
# the partitions' gates as itself, which times the partitions' clk_adapt
# ports at one clk period, within which their budgets already lie.
set adapt_gate_pins [get_pins u_clock_divider.u_gate.u_cell/GCLK]
if {![info exists ::flow_session]} {
    lappend adapt_gate_pins {*}[get_pins u_clock_divider.u_gate_part*.u_cell/GCLK]
}
create_generated_clock -name clk_adapt -source [get_ports clk] -edges {1 2 5} $adapt_gate_pins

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

# ports
source constraints/iqse.ports.sdc
source constraints/iqse.scan.sdc
