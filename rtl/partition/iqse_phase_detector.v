// Gated two-symbol phase error of one polarization
module iqse_phase_detector (
    input                    clk,
    input                    rst,
    input                    data_cycle,
    input              [1:0] code_i_a,
    input              [1:0] code_q_a,
    input  signed      [5:0] error_i_a,
    input  signed      [5:0] error_q_a,
    input              [1:0] code_i_b,
    input              [1:0] code_q_b,
    input  signed      [5:0] error_i_b,
    input  signed      [5:0] error_q_b,
    output reg signed  [9:0] loop_perr
);

// Each detector term is an error times d/8, which is one of -3, -1, 1 and 3.
// We form it as a magnitude (the error or three times it) and a sign taken
// from the decision code, which is far smaller than a general multiplier.
wire signed [7:0] wide_q_a;
wire signed [7:0] wide_i_a;
wire signed [7:0] wide_q_b;
wire signed [7:0] wide_i_b;
assign wide_q_a = {{2{error_q_a[5]}}, error_q_a};
assign wide_i_a = {{2{error_i_a[5]}}, error_i_a};
assign wide_q_b = {{2{error_q_b[5]}}, error_q_b};
assign wide_i_b = {{2{error_i_b[5]}}, error_i_b};

wire signed [7:0] magnitude_q_a;
wire signed [7:0] magnitude_i_a;
wire signed [7:0] magnitude_q_b;
wire signed [7:0] magnitude_i_b;
assign magnitude_q_a = code_i_a[0] ? wide_q_a : (wide_q_a <<< 1) + wide_q_a;
assign magnitude_i_a = code_q_a[0] ? wide_i_a : (wide_i_a <<< 1) + wide_i_a;
assign magnitude_q_b = code_i_b[0] ? wide_q_b : (wide_q_b <<< 1) + wide_q_b;
assign magnitude_i_b = code_q_b[0] ? wide_i_b : (wide_i_b <<< 1) + wide_i_b;

// signed terms, eQ d'I added and eI d'Q subtracted
wire signed [7:0] term_q_a;
wire signed [7:0] term_i_a;
wire signed [7:0] term_q_b;
wire signed [7:0] term_i_b;
assign term_q_a = code_i_a[1] ? magnitude_q_a : -magnitude_q_a;
assign term_i_a = code_q_a[1] ? -magnitude_i_a : magnitude_i_a;
assign term_q_b = code_i_b[1] ? magnitude_q_b : -magnitude_q_b;
assign term_i_b = code_q_b[1] ? -magnitude_i_b : magnitude_i_b;

// per-symbol detector and two-symbol sum
wire signed [8:0] detector_a;
wire signed [8:0] detector_b;
assign detector_a = term_q_a + term_i_a;
assign detector_b = term_q_b + term_i_b;

wire signed [9:0] sum;
assign sum = detector_a + detector_b;

always @(posedge clk) begin
    if (rst) begin
        loop_perr <= 10'sd0;
    end else if (data_cycle) begin
        loop_perr <= sum;
    end else begin
        loop_perr <= 10'sd0;
    end
end

endmodule
