// Complex rotation of one symbol by the polarization's residual phase
module iqse_rotator (
    input                    clk,
    input  signed      [5:0] in_i,
    input  signed      [5:0] in_q,
    input  signed      [8:0] cosine,
    input  signed      [8:0] sine,
    output reg signed  [6:0] out_i,
    output reg signed  [6:0] out_q
);

// products
reg signed [14:0] product_ic;
reg signed [14:0] product_qs;
reg signed [14:0] product_qc;
reg signed [14:0] product_is;

always @(posedge clk) begin
    product_ic <= in_i * cosine;
    product_qs <= in_q * sine;
    product_qc <= in_q * cosine;
    product_is <= in_i * sine;
end

// sums and rounding
wire signed [15:0] sum_i;
wire signed [15:0] sum_q;
assign sum_i = product_ic + product_qs + 16'sd64;
assign sum_q = product_qc - product_is + 16'sd64;

wire [8:0] scaled_i;
wire [8:0] scaled_q;
assign scaled_i = sum_i[15:7];
assign scaled_q = sum_q[15:7];

// saturation to 7 bits
wire overflow_i;
wire overflow_q;
assign overflow_i = scaled_i[8:6] != {3{scaled_i[8]}};
assign overflow_q = scaled_q[8:6] != {3{scaled_q[8]}};

always @(posedge clk) begin
    out_i <= overflow_i ? {scaled_i[8], {6{~scaled_i[8]}}} : scaled_i[6:0];
    out_q <= overflow_q ? {scaled_q[8], {6{~scaled_q[8]}}} : scaled_q[6:0];
end

endmodule
