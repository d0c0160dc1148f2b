# iqse_partition port budgets, both modes (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The clock ports get a driving cell too, except while the timing views are
# written: write_timing_model would count that buffer into every arc, and the
# top would then read the block's hold 25 ps better than flat timing does.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_adapt}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set symbol_clock [at_mean_arrival clk]
set adapt_clock [at_mean_arrival clk_adapt]

# Inputs driven by a top register see at least its fastest clock-to-output
# (about 37 ps with a buffer at FF) less the 20 ps skew between the levels.
set fastest_top_path 15

# symbols
set_input_delay {*}$symbol_clock -max 620 [get_ports {in_valid in_overhead in_x[*] in_y[*]}]
set_input_delay {*}$symbol_clock -min 0 [get_ports {in_valid in_overhead in_x[*] in_y[*]}]
set_output_delay {*}$symbol_clock -max 650 [get_ports {out_x_soft[*] out_y_soft[*] out_x_dec[*] out_y_dec[*]}]
set_output_delay {*}$symbol_clock -min 0 [get_ports {out_x_soft[*] out_y_soft[*] out_x_dec[*] out_y_dec[*]}]

# reset, from the top's second reset register
set_input_delay {*}$symbol_clock -max 700 [get_ports rst_n]
set_input_delay {*}$symbol_clock -min $fastest_top_path [get_ports rst_n]

# phase loop
set_input_delay {*}$symbol_clock -max 700 [get_ports {loop_sincos_x[*] loop_sincos_y[*]}]
set_input_delay {*}$symbol_clock -min $fastest_top_path [get_ports {loop_sincos_x[*] loop_sincos_y[*]}]
set_output_delay {*}$symbol_clock -max 700 [get_ports {loop_perr_x[*] loop_perr_y[*]}]
set_output_delay {*}$symbol_clock -min 0 [get_ports {loop_perr_x[*] loop_perr_y[*]}]

# window marks on clk
set_input_delay {*}$symbol_clock -max 700 [get_ports {adapt_window adapt_restart}]
set_input_delay {*}$symbol_clock -min $fastest_top_path [get_ports {adapt_window adapt_restart}]

# gradients and taps on clk_adapt
set_input_delay {*}$adapt_clock -max 700 [get_ports {adapt_tap_valid adapt_tap_data[*]}]
set_input_delay {*}$adapt_clock -min $fastest_top_path [get_ports {adapt_tap_valid adapt_tap_data[*]}]
set_output_delay {*}$adapt_clock -max 700 [get_ports {adapt_grad_valid adapt_grad_update adapt_grad_data[*]}]
set_output_delay {*}$adapt_clock -min 0 [get_ports {adapt_grad_valid adapt_grad_update adapt_grad_data[*]}]
