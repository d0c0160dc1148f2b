// Data path of one polarization, from the input register to the output register.
// The four slots are rotated by the broadcast phase, the two own symbols are
// filtered from their rotated neighbours and sliced, and the phase detector sums
// their errors. The window word for the adaptation is assembled beside the outputs.
module iqse_polarization (
    input         clk,
    input         rst,
    input  [47:0] in_slots,
    input  [17:0] loop_sincos,
    input  [79:0] taps,
    input         data_cycle,
    input         word_valid,
    input         word_overhead,
    output [31:0] out_soft,
    output [7:0]  out_dec,
    output [9:0]  loop_perr,
    output [63:0] word
);

// input register
reg [47:0] slots;

always @(posedge clk) begin
    slots <= in_slots;
end

// Capture register for sine and cosine, loaded at every edge. It resets to
// cosine 128 and sine 0, so the rotator passes its input unchanged.
reg [17:0] sincos;

always @(posedge clk) begin
    if (rst) begin
        sincos <= {9'd0, 9'd128};
    end else begin
        sincos <= loop_sincos;
    end
end

// rotators for west, a, b and east
wire [6:0] rotated_i_w;
wire [6:0] rotated_q_w;
wire [6:0] rotated_i_a;
wire [6:0] rotated_q_a;
wire [6:0] rotated_i_b;
wire [6:0] rotated_q_b;
wire [6:0] rotated_i_e;
wire [6:0] rotated_q_e;

iqse_rotator u_rotator_w (
    .clk    (clk),
    .in_i   (slots[5:0]),
    .in_q   (slots[11:6]),
    .cosine (sincos[8:0]),
    .sine   (sincos[17:9]),
    .out_i  (rotated_i_w),
    .out_q  (rotated_q_w)
);

iqse_rotator u_rotator_a (
    .clk    (clk),
    .in_i   (slots[17:12]),
    .in_q   (slots[23:18]),
    .cosine (sincos[8:0]),
    .sine   (sincos[17:9]),
    .out_i  (rotated_i_a),
    .out_q  (rotated_q_a)
);

iqse_rotator u_rotator_b (
    .clk    (clk),
    .in_i   (slots[29:24]),
    .in_q   (slots[35:30]),
    .cosine (sincos[8:0]),
    .sine   (sincos[17:9]),
    .out_i  (rotated_i_b),
    .out_q  (rotated_q_b)
);

iqse_rotator u_rotator_e (
    .clk    (clk),
    .in_i   (slots[41:36]),
    .in_q   (slots[47:42]),
    .cosine (sincos[8:0]),
    .sine   (sincos[17:9]),
    .out_i  (rotated_i_e),
    .out_q  (rotated_q_e)
);

// filters, a from w and b, b from a and e
wire [7:0] soft_i_a;
wire [7:0] soft_q_a;
wire [7:0] soft_i_b;
wire [7:0] soft_q_b;

iqse_filter u_filter_a (
    .clk      (clk),
    .prev_i   (rotated_i_w),
    .prev_q   (rotated_q_w),
    .centre_i (rotated_i_a),
    .centre_q (rotated_q_a),
    .next_i   (rotated_i_b),
    .next_q   (rotated_q_b),
    .taps     (taps),
    .out_i    (soft_i_a),
    .out_q    (soft_q_a)
);

iqse_filter u_filter_b (
    .clk      (clk),
    .prev_i   (rotated_i_a),
    .prev_q   (rotated_q_a),
    .centre_i (rotated_i_b),
    .centre_q (rotated_q_b),
    .next_i   (rotated_i_e),
    .next_q   (rotated_q_e),
    .taps     (taps),
    .out_i    (soft_i_b),
    .out_q    (soft_q_b)
);

// slicers
wire [1:0] code_i_a;
wire [1:0] code_q_a;
wire [5:0] error_i_a;
wire [5:0] error_q_a;
wire [1:0] code_i_b;
wire [1:0] code_q_b;
wire [5:0] error_i_b;
wire [5:0] error_q_b;

iqse_slicer u_slicer_a (
    .clk     (clk),
    .soft_i  (soft_i_a),
    .soft_q  (soft_q_a),
    .code_i  (code_i_a),
    .code_q  (code_q_a),
    .error_i (error_i_a),
    .error_q (error_q_a)
);

iqse_slicer u_slicer_b (
    .clk     (clk),
    .soft_i  (soft_i_b),
    .soft_q  (soft_q_b),
    .code_i  (code_i_b),
    .code_q  (code_q_b),
    .error_i (error_i_b),
    .error_q (error_q_b)
);

// phase detector
iqse_phase_detector u_phase_detector (
    .clk        (clk),
    .rst        (rst),
    .data_cycle (data_cycle),
    .code_i_a   (code_i_a),
    .code_q_a   (code_q_a),
    .error_i_a  (error_i_a),
    .error_q_a  (error_q_a),
    .code_i_b   (code_i_b),
    .code_q_b   (code_q_b),
    .error_i_b  (error_i_b),
    .error_q_b  (error_q_b),
    .loop_perr  (loop_perr)
);

// window word
iqse_word_assembly u_word_assembly (
    .clk         (clk),
    .rst         (rst),
    .rotated_i_a (rotated_i_a),
    .rotated_q_a (rotated_q_a),
    .rotated_i_b (rotated_i_b),
    .rotated_q_b (rotated_q_b),
    .code_i_a    (code_i_a),
    .code_q_a    (code_q_a),
    .code_i_b    (code_i_b),
    .code_q_b    (code_q_b),
    .error_i_a   (error_i_a),
    .error_q_a   (error_q_a),
    .error_i_b   (error_i_b),
    .error_q_b   (error_q_b),
    .valid       (word_valid),
    .overhead    (word_overhead),
    .word        (word)
);

// outputs
iqse_output_stage u_output_stage (
    .clk      (clk),
    .soft_i_a (soft_i_a),
    .soft_q_a (soft_q_a),
    .soft_i_b (soft_i_b),
    .soft_q_b (soft_q_b),
    .code_i_a (code_i_a),
    .code_q_a (code_q_a),
    .code_i_b (code_i_b),
    .code_q_b (code_q_b),
    .out_soft (out_soft),
    .out_dec  (out_dec)
);

endmodule
