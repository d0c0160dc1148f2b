// One of the four partitions, two own symbols of each polarization
module iqse_partition #(
    parameter GRAD_ENGINES = 1
) (
    input         clk,
    input         clk_adapt,
    input         rst_n,
    input         in_valid,
    input         in_overhead,
    input  [47:0] in_x,
    input  [47:0] in_y,
    output [31:0] out_x_soft,
    output [31:0] out_y_soft,
    output [7:0]  out_x_dec,
    output [7:0]  out_y_dec,
    output [9:0]  loop_perr_x,
    output [9:0]  loop_perr_y,
    input  [17:0] loop_sincos_x,
    input  [17:0] loop_sincos_y,
    input         adapt_window,
    input         adapt_restart,
    output        adapt_grad_valid,
    output        adapt_grad_update,
    output [37:0] adapt_grad_data,
    input         adapt_tap_valid,
    input  [19:0] adapt_tap_data,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

// Third reset stage. The port carries the top's second stage, so the
// partition leaves reset on the same edge as the top's own logic.
reg rst;

always @(posedge clk) begin
    rst <= ~rst_n;
end

// flags
wire window_start;
wire window_restart;
wire data_cycle;
wire word_valid;
wire word_overhead;

iqse_partition_flags u_flags (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_overhead    (in_overhead),
    .adapt_window   (adapt_window),
    .adapt_restart  (adapt_restart),
    .window_start   (window_start),
    .window_restart (window_restart),
    .data_cycle     (data_cycle),
    .word_valid     (word_valid),
    .word_overhead  (word_overhead)
);

// polarizations
wire [79:0] taps_x;
wire [79:0] taps_y;
wire [63:0] word_x;
wire [63:0] word_y;

iqse_polarization u_polarization_x (
    .clk           (clk),
    .rst           (rst),
    .in_slots      (in_x),
    .loop_sincos   (loop_sincos_x),
    .taps          (taps_x),
    .data_cycle    (data_cycle),
    .word_valid    (word_valid),
    .word_overhead (word_overhead),
    .out_soft      (out_x_soft),
    .out_dec       (out_x_dec),
    .loop_perr     (loop_perr_x),
    .word          (word_x)
);

iqse_polarization u_polarization_y (
    .clk           (clk),
    .rst           (rst),
    .in_slots      (in_y),
    .loop_sincos   (loop_sincos_y),
    .taps          (taps_y),
    .data_cycle    (data_cycle),
    .word_valid    (word_valid),
    .word_overhead (word_overhead),
    .out_soft      (out_y_soft),
    .out_dec       (out_y_dec),
    .loop_perr     (loop_perr_y),
    .word          (word_y)
);

// adaptation
iqse_adapt #(
    .GRAD_ENGINES (GRAD_ENGINES)
) u_adapt (
    .clk               (clk),
    .clk_adapt         (clk_adapt),
    .rst               (rst),
    .window_start      (window_start),
    .window_restart    (window_restart),
    .word_x            (word_x),
    .word_y            (word_y),
    .taps_x            (taps_x),
    .taps_y            (taps_y),
    .adapt_grad_valid  (adapt_grad_valid),
    .adapt_grad_update (adapt_grad_update),
    .adapt_grad_data   (adapt_grad_data),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data)
);

// chains are stitched after synthesis
assign scan_out = 8'd0;

endmodule
