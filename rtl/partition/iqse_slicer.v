// 16QAM decision and error of one soft symbol
module iqse_slicer (
    input                    clk,
    input  signed      [7:0] soft_i,
    input  signed      [7:0] soft_q,
    output reg         [1:0] code_i,
    output reg         [1:0] code_q,
    output reg signed  [5:0] error_i,
    output reg signed  [5:0] error_q
);

// decision codes
wire [1:0] decision_code_i;
wire [1:0] decision_code_q;
assign decision_code_i[1] = ~soft_i[7];
assign decision_code_i[0] = (soft_i >= -8'sd16) && (soft_i < 8'sd16);
assign decision_code_q[1] = ~soft_q[7];
assign decision_code_q[0] = (soft_q >= -8'sd16) && (soft_q < 8'sd16);

// decision levels
wire signed [8:0] level_i;
wire signed [8:0] level_q;
assign level_i = decision_code_i[0] ? (decision_code_i[1] ? 9'sd8 : -9'sd8) : (decision_code_i[1] ? 9'sd24 : -9'sd24);
assign level_q = decision_code_q[0] ? (decision_code_q[1] ? 9'sd8 : -9'sd8) : (decision_code_q[1] ? 9'sd24 : -9'sd24);

// error with saturation to 6 bits
wire signed [8:0] difference_i;
wire signed [8:0] difference_q;
assign difference_i = soft_i - level_i;
assign difference_q = soft_q - level_q;

wire overflow_i;
wire overflow_q;
assign overflow_i = difference_i[8:5] != {4{difference_i[8]}};
assign overflow_q = difference_q[8:5] != {4{difference_q[8]}};

always @(posedge clk) begin
    code_i <= decision_code_i;
    code_q <= decision_code_q;
    error_i <= overflow_i ? {difference_i[8], {5{~difference_i[8]}}} : difference_i[5:0];
    error_q <= overflow_q ? {difference_q[8], {5{~difference_q[8]}}} : difference_q[5:0];
end

endmodule
