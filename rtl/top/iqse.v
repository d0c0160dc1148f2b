// Haslemere-IQSE top level.
// Four hardened partitions take slots 2p to 2p+3 of both polarizations and
// drive output symbols 2p and 2p+1, with no register between rx_ and fec_.
// Between them the top closes the two phase loops and the tap integrators,
// decodes configuration packets, keeps the log and makes clk_adapt.
module iqse (
    input          clk,
    input          rst_n,
    input          rx_valid,
    input          rx_overhead,
    input  [119:0] rx_x,
    input  [119:0] rx_y,
    output         fec_valid,
    output         fec_overhead,
    output [127:0] fec_x_soft,
    output [127:0] fec_y_soft,
    output  [31:0] fec_x_dec,
    output  [31:0] fec_y_dec,
    input          scan_en,
    input   [35:0] scan_in,
    output  [35:0] scan_out
);

wire   [3:0] partition_rst_n;
wire         reset;
wire         reset_any;
wire         clk_adapt;
wire [3:0]   clk_adapt_part;
wire         restart_now;
wire         restart_pending;
wire         adapt_window;
wire         adapt_restart;
wire         log_strobe;
wire         discard_fill;
wire         loop_blank;
wire         packet_valid;
wire         adapt_enable;
wire         log_enable;
wire         freq_hold;
wire   [3:0] kp;
wire   [3:0] ki;
wire   [3:0] loop_ki;
wire   [3:0] mu;
wire   [3:0] interval;
wire  [39:0] phase_errors_x;
wire  [39:0] phase_errors_y;
wire  [17:0] loop_sincos_x;
wire  [17:0] loop_sincos_y;
wire  [23:0] phase_x;
wire  [23:0] phase_y;
wire  [23:0] frequency_x;
wire  [23:0] frequency_y;
wire   [3:0] grad_valid;
wire   [3:0] grad_update;
wire [151:0] grad_data;
wire         adapt_tap_valid;
wire  [19:0] adapt_tap_data;
wire [159:0] taps;
wire  [15:0] updates;
wire         fill_applied;
wire  [63:0] energies;
wire   [6:0] next_entry;
wire         wrapped;
wire         overflow;
wire         log_read_tap;
wire         log_read_error;
wire   [7:0] log_read_word;
wire         tap_log_enable;
wire         tap_log_write;
wire   [7:0] tap_log_address;
wire  [63:0] tap_log_write_data;
wire  [63:0] tap_log_data;
wire         error_log_enable;
wire         error_log_write;
wire   [7:0] error_log_address;
wire  [63:0] error_log_write_data;
wire  [63:0] error_log_data;
wire  [63:0] answer;
wire [127:0] x_soft;
wire [127:0] y_soft;
wire  [31:0] x_dec;
wire  [31:0] y_dec;

// Reset and clocks
iqse_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_rst_n (partition_rst_n),
    .reset           (reset),
    .reset_any       (reset_any)
);

iqse_clock_divider u_clock_divider (
    .clk            (clk),
    .reset          (reset),
    .reset_any      (reset_any),
    .scan_en        (scan_en),
    .clk_adapt      (clk_adapt),
    .clk_adapt_part (clk_adapt_part)
);

// Windows
iqse_window u_window (
    .clk             (clk),
    .reset           (reset),
    .restart_pending (restart_pending),
    .restart_now     (restart_now),
    .adapt_window    (adapt_window),
    .adapt_restart   (adapt_restart),
    .log_strobe      (log_strobe),
    .discard_fill    (discard_fill),
    .loop_blank      (loop_blank)
);

// Partitions, west to east
iqse_partition u_part0 (
    .clk               (clk),
    .clk_adapt         (clk_adapt_part[0]),
    .rst_n             (partition_rst_n[0]),
    .in_valid          (rx_valid),
    .in_overhead       (rx_overhead),
    .in_x              (rx_x[47:0]),
    .in_y              (rx_y[47:0]),
    .out_x_soft        (x_soft[31:0]),
    .out_y_soft        (y_soft[31:0]),
    .out_x_dec         (x_dec[7:0]),
    .out_y_dec         (y_dec[7:0]),
    .loop_perr_x       (phase_errors_x[9:0]),
    .loop_perr_y       (phase_errors_y[9:0]),
    .loop_sincos_x     (loop_sincos_x),
    .loop_sincos_y     (loop_sincos_y),
    .adapt_window      (adapt_window),
    .adapt_restart     (adapt_restart),
    .adapt_grad_valid  (grad_valid[0]),
    .adapt_grad_update (grad_update[0]),
    .adapt_grad_data   (grad_data[37:0]),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
);

iqse_partition u_part1 (
    .clk               (clk),
    .clk_adapt         (clk_adapt_part[1]),
    .rst_n             (partition_rst_n[1]),
    .in_valid          (rx_valid),
    .in_overhead       (rx_overhead),
    .in_x              (rx_x[71:24]),
    .in_y              (rx_y[71:24]),
    .out_x_soft        (x_soft[63:32]),
    .out_y_soft        (y_soft[63:32]),
    .out_x_dec         (x_dec[15:8]),
    .out_y_dec         (y_dec[15:8]),
    .loop_perr_x       (phase_errors_x[19:10]),
    .loop_perr_y       (phase_errors_y[19:10]),
    .loop_sincos_x     (loop_sincos_x),
    .loop_sincos_y     (loop_sincos_y),
    .adapt_window      (adapt_window),
    .adapt_restart     (adapt_restart),
    .adapt_grad_valid  (grad_valid[1]),
    .adapt_grad_update (grad_update[1]),
    .adapt_grad_data   (grad_data[75:38]),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
);

iqse_partition u_part2 (
    .clk               (clk),
    .clk_adapt         (clk_adapt_part[2]),
    .rst_n             (partition_rst_n[2]),
    .in_valid          (rx_valid),
    .in_overhead       (rx_overhead),
    .in_x              (rx_x[95:48]),
    .in_y              (rx_y[95:48]),
    .out_x_soft        (x_soft[95:64]),
    .out_y_soft        (y_soft[95:64]),
    .out_x_dec         (x_dec[23:16]),
    .out_y_dec         (y_dec[23:16]),
    .loop_perr_x       (phase_errors_x[29:20]),
    .loop_perr_y       (phase_errors_y[29:20]),
    .loop_sincos_x     (loop_sincos_x),
    .loop_sincos_y     (loop_sincos_y),
    .adapt_window      (adapt_window),
    .adapt_restart     (adapt_restart),
    .adapt_grad_valid  (grad_valid[2]),
    .adapt_grad_update (grad_update[2]),
    .adapt_grad_data   (grad_data[113:76]),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
);

iqse_partition u_part3 (
    .clk               (clk),
    .clk_adapt         (clk_adapt_part[3]),
    .rst_n             (partition_rst_n[3]),
    .in_valid          (rx_valid),
    .in_overhead       (rx_overhead),
    .in_x              (rx_x[119:72]),
    .in_y              (rx_y[119:72]),
    .out_x_soft        (x_soft[127:96]),
    .out_y_soft        (y_soft[127:96]),
    .out_x_dec         (x_dec[31:24]),
    .out_y_dec         (y_dec[31:24]),
    .loop_perr_x       (phase_errors_x[39:30]),
    .loop_perr_y       (phase_errors_y[39:30]),
    .loop_sincos_x     (loop_sincos_x),
    .loop_sincos_y     (loop_sincos_y),
    .adapt_window      (adapt_window),
    .adapt_restart     (adapt_restart),
    .adapt_grad_valid  (grad_valid[3]),
    .adapt_grad_update (grad_update[3]),
    .adapt_grad_data   (grad_data[151:114]),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
);

// Phase loops
// Both loops see ki as 0 while freq_hold is set, which holds their
// frequency registers. LOOP_GAIN reads back the register's own ki.
assign loop_ki = freq_hold ? 4'd0 : ki;

iqse_phase_loop u_loop_x (
    .clk          (clk),
    .reset        (reset),
    .restart_now  (restart_now),
    .loop_blank   (loop_blank),
    .kp           (kp),
    .ki           (loop_ki),
    .phase_errors (phase_errors_x),
    .loop_sincos  (loop_sincos_x),
    .phase        (phase_x),
    .frequency    (frequency_x)
);

iqse_phase_loop u_loop_y (
    .clk          (clk),
    .reset        (reset),
    .restart_now  (restart_now),
    .loop_blank   (loop_blank),
    .kp           (kp),
    .ki           (loop_ki),
    .phase_errors (phase_errors_y),
    .loop_sincos  (loop_sincos_y),
    .phase        (phase_y),
    .frequency    (frequency_y)
);

// Tap adaptation
iqse_tap_adapt u_tap_adapt (
    .clk_adapt       (clk_adapt),
    .reset           (reset),
    .restart_now     (restart_now),
    .discard_fill    (discard_fill),
    .adapt_enable    (adapt_enable),
    .mu              (mu),
    .grad_valid      (grad_valid),
    .grad_update     (grad_update),
    .grad_data       (grad_data),
    .adapt_tap_valid (adapt_tap_valid),
    .adapt_tap_data  (adapt_tap_data),
    .taps            (taps),
    .updates         (updates),
    .fill_applied    (fill_applied),
    .energies        (energies)
);

// Flags and packets
iqse_flags u_flags (
    .clk          (clk),
    .reset        (reset),
    .rx_valid     (rx_valid),
    .rx_overhead  (rx_overhead),
    .packet_valid (packet_valid),
    .fec_valid    (fec_valid),
    .fec_overhead (fec_overhead)
);

iqse_registers u_registers (
    .clk             (clk),
    .reset           (reset),
    .packet_valid    (packet_valid),
    .packet_pins     ({rx_y[71:48], rx_x[71:48]}),
    .restart_now     (restart_now),
    .taps            (taps),
    .updates         (updates),
    .phase_x         (phase_x),
    .frequency_x     (frequency_x),
    .phase_y         (phase_y),
    .frequency_y     (frequency_y),
    .next_entry      (next_entry),
    .wrapped         (wrapped),
    .overflow        (overflow),
    .tap_log_data    (tap_log_data),
    .error_log_data  (error_log_data),
    .adapt_enable    (adapt_enable),
    .log_enable      (log_enable),
    .freq_hold       (freq_hold),
    .restart_pending (restart_pending),
    .kp              (kp),
    .ki              (ki),
    .mu              (mu),
    .interval        (interval),
    .log_read_tap    (log_read_tap),
    .log_read_error  (log_read_error),
    .log_read_word   (log_read_word),
    .answer          (answer)
);

// Log
iqse_logger u_logger (
    .clk                  (clk),
    .reset                (reset),
    .log_strobe           (log_strobe),
    .fill_applied         (fill_applied),
    .log_enable           (log_enable),
    .interval             (interval),
    .taps                 (taps),
    .updates_low          (updates[3:0]),
    .energies             (energies),
    .log_read_tap         (log_read_tap),
    .log_read_error       (log_read_error),
    .log_read_word        (log_read_word),
    .tap_log_enable       (tap_log_enable),
    .tap_log_write        (tap_log_write),
    .tap_log_address      (tap_log_address),
    .tap_log_write_data   (tap_log_write_data),
    .error_log_enable     (error_log_enable),
    .error_log_write      (error_log_write),
    .error_log_address    (error_log_address),
    .error_log_write_data (error_log_write_data),
    .next_entry           (next_entry),
    .wrapped              (wrapped),
    .overflow             (overflow)
);

iqse_logram u_tap_log (
    .clk          (clk),
    .enable       (tap_log_enable),
    .write_enable (tap_log_write),
    .address      (tap_log_address),
    .write_data   (tap_log_write_data),
    .read_data    (tap_log_data)
);

iqse_logram u_error_log (
    .clk          (clk),
    .enable       (error_log_enable),
    .write_enable (error_log_write),
    .address      (error_log_address),
    .write_data   (error_log_write_data),
    .read_data    (error_log_data)
);

// Outputs
iqse_answer_mux u_answer_mux (
    .select     (fec_overhead),
    .answer     (answer),
    .x_soft     (x_soft),
    .y_soft     (y_soft),
    .x_dec      (x_dec),
    .y_dec      (y_dec),
    .fec_x_soft (fec_x_soft),
    .fec_y_soft (fec_y_soft),
    .fec_x_dec  (fec_x_dec),
    .fec_y_dec  (fec_y_dec)
);

// The top's own chains are stitched after synthesis.
assign scan_out[35:32] = 4'd0;

endmodule
