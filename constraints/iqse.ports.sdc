# iqse port budgets, both modes (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock port gets a driving cell too, except while the hand-off timing
# models are written: write_timing_model would count that buffer into every
# arc, where the chip's own clock tree drives the port.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set symbol_clock [at_mean_arrival clk]

# carrier recovery and reset
set_input_delay {*}$symbol_clock -max 460 [get_ports {rx_valid rx_overhead rx_x[*] rx_y[*] rst_n}]
set_input_delay {*}$symbol_clock -min 0 [get_ports {rx_valid rx_overhead rx_x[*] rx_y[*] rst_n}]

# FEC decoder
set_output_delay {*}$symbol_clock -max 520 [get_ports {fec_valid fec_overhead fec_x_soft[*] fec_y_soft[*] fec_x_dec[*] fec_y_dec[*]}]
set_output_delay {*}$symbol_clock -min 0 [get_ports {fec_valid fec_overhead fec_x_soft[*] fec_y_soft[*] fec_x_dec[*] fec_y_dec[*]}]
