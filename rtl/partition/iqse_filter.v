// Widely-linear filter of one own symbol from its rotated slot and neighbours
module iqse_filter (
    input                    clk,
    input  signed      [6:0] prev_i,
    input  signed      [6:0] prev_q,
    input  signed      [6:0] centre_i,
    input  signed      [6:0] centre_q,
    input  signed      [6:0] next_i,
    input  signed      [6:0] next_q,
    input             [79:0] taps,
    output reg signed  [7:0] out_i,
    output reg signed  [7:0] out_q
);

// tap fields
wire signed [9:0] tap_ii_minus;
wire signed [9:0] tap_ii_centre;
wire signed [9:0] tap_ii_plus;
wire signed [9:0] tap_iq;
wire signed [9:0] tap_qq_minus;
wire signed [9:0] tap_qq_centre;
wire signed [9:0] tap_qq_plus;
wire signed [9:0] tap_qi;
assign tap_ii_minus = taps[9:0];
assign tap_ii_centre = taps[19:10];
assign tap_ii_plus = taps[29:20];
assign tap_iq = taps[39:30];
assign tap_qq_minus = taps[49:40];
assign tap_qq_centre = taps[59:50];
assign tap_qq_plus = taps[69:60];
assign tap_qi = taps[79:70];

// products
reg signed [16:0] product_i0;
reg signed [16:0] product_i1;
reg signed [16:0] product_i2;
reg signed [16:0] product_i3;
reg signed [16:0] product_q0;
reg signed [16:0] product_q1;
reg signed [16:0] product_q2;
reg signed [16:0] product_q3;

always @(posedge clk) begin
    product_i0 <= tap_ii_minus * next_i;
    product_i1 <= tap_ii_centre * centre_i;
    product_i2 <= tap_ii_plus * prev_i;
    product_i3 <= tap_iq * centre_q;
    product_q0 <= tap_qq_minus * next_q;
    product_q1 <= tap_qq_centre * centre_q;
    product_q2 <= tap_qq_plus * prev_q;
    product_q3 <= tap_qi * centre_i;
end

// adder tree
reg signed [17:0] pair_i0;
reg signed [17:0] pair_i1;
reg signed [17:0] pair_q0;
reg signed [17:0] pair_q1;

always @(posedge clk) begin
    pair_i0 <= product_i0 + product_i1;
    pair_i1 <= product_i2 + product_i3;
    pair_q0 <= product_q0 + product_q1;
    pair_q1 <= product_q2 + product_q3;
end

// final add and rounding
wire signed [18:0] sum_i;
wire signed [18:0] sum_q;
assign sum_i = pair_i0 + pair_i1 + 19'sd128;
assign sum_q = pair_q0 + pair_q1 + 19'sd128;

wire [10:0] scaled_i;
wire [10:0] scaled_q;
assign scaled_i = sum_i[18:8];
assign scaled_q = sum_q[18:8];

// saturation to 8 bits
wire overflow_i;
wire overflow_q;
assign overflow_i = scaled_i[10:7] != {4{scaled_i[10]}};
assign overflow_q = scaled_q[10:7] != {4{scaled_q[10]}};

always @(posedge clk) begin
    out_i <= overflow_i ? {scaled_i[10], {7{~scaled_i[10]}}} : scaled_i[7:0];
    out_q <= overflow_q ? {scaled_q[10], {7{~scaled_q[10]}}} : scaled_q[7:0];
end

endmodule
