// Residual phase loop of one polarization.
// The gated errors of the four partitions are captured beside the loop,
// summed, and run through a proportional-plus-integral filter and a phase
// accumulator whose top byte looks up the sine and cosine for the rotators.
// The capture, sum, filter, accumulator and table registers are edges n+9
// to n+13 of an error of input cycle n, so the loop latency stays 16.
module iqse_phase_loop (
    input             clk,
    input             reset,
    input             restart_now,
    input             loop_blank,
    input       [3:0] kp,
    input       [3:0] ki,
    input      [39:0] phase_errors,
    output reg [17:0] loop_sincos,
    output reg [23:0] phase,
    output reg [23:0] frequency
);

reg  [39:0] captured;
reg  [11:0] error_sum;
reg  [23:0] proportional;
wire [11:0] error_0;
wire [11:0] error_1;
wire [11:0] error_2;
wire [11:0] error_3;
wire [11:0] error_taken;
wire [23:0] error_wide;
wire [23:0] integral_step;
wire  [8:0] sine;
wire  [8:0] cosine;

// Capture beside the loop (n+9)
always @(posedge clk) begin
    if (reset)
        captured <= 40'd0;
    else
        captured <= phase_errors;
end

// Four-partition sum E(n) (n+10)
assign error_0 = {{2{captured[9]}}, captured[9:0]};
assign error_1 = {{2{captured[19]}}, captured[19:10]};
assign error_2 = {{2{captured[29]}}, captured[29:20]};
assign error_3 = {{2{captured[39]}}, captured[39:30]};

always @(posedge clk) begin
    if (reset)
        error_sum <= 12'd0;
    else
        error_sum <= error_0 + error_1 + error_2 + error_3;
end

// Loop filter (n+11)
assign error_taken = loop_blank ? 12'd0 : error_sum;
assign error_wide = {{12{error_taken[11]}}, error_taken};
assign integral_step = error_wide << (ki - 4'd1);

always @(posedge clk) begin
    if (reset || restart_now)
        proportional <= 24'd0;
    else
        proportional <= error_wide << kp;
end

always @(posedge clk) begin
    if (reset || restart_now)
        frequency <= 24'd0;
    else if (ki != 4'd0)
        frequency <= frequency + integral_step;
end

// Phase accumulator (n+12)
always @(posedge clk) begin
    if (reset || restart_now)
        phase <= 24'd0;
    else
        phase <= phase + proportional + frequency;
end

// Sine and cosine register (n+13)
iqse_sincos_table u_table (
    .index  (phase[23:16]),
    .sine   (sine),
    .cosine (cosine)
);

always @(posedge clk) begin
    if (reset)
        loop_sincos <= {9'd0, 9'd128};
    else
        loop_sincos <= {sine, cosine};
end

endmodule
