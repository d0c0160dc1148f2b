// Full gradient engine: eight tap products and two error energies of one word
module iqse_grad_engine (
    input             clk_adapt,
    input             rst,
    input      [63:0] word,
    input             select_b,
    input             enable,
    output reg        product_use,
    output    [103:0] products,
    output     [23:0] energies
);

// Word fields
wire signed [6:0] rotated_ia = word[6:0];
wire signed [6:0] rotated_qa = word[13:7];
wire signed [6:0] rotated_ib = word[20:14];
wire signed [6:0] rotated_qb = word[27:21];
wire signed [5:0] error_ia = word[33:28];
wire signed [5:0] error_qa = word[39:34];
wire signed [5:0] error_ib = word[45:40];
wire signed [5:0] error_qb = word[51:46];
wire word_valid = word[60];
wire word_overhead = word[61];

// Chosen symbol s
wire signed [6:0] rotated_is = select_b ? rotated_ib : rotated_ia;
wire signed [6:0] rotated_qs = select_b ? rotated_qb : rotated_qa;
wire signed [5:0] error_is = select_b ? error_ib : error_ia;
wire signed [5:0] error_qs = select_b ? error_qb : error_qa;

reg signed [12:0] product_ii_minus;
reg signed [12:0] product_ii_centre;
reg signed [12:0] product_ii_plus;
reg signed [12:0] product_qq_minus;
reg signed [12:0] product_qq_centre;
reg signed [12:0] product_qq_plus;
reg signed [12:0] product_iq;
reg signed [12:0] product_qi;
reg        [11:0] energy_i;
reg        [11:0] energy_q;

// Use flag
always @(posedge clk_adapt) begin
    if (rst)
        product_use <= 1'b0;
    else
        product_use <= enable & word_valid & ~word_overhead;
end

// Products
// Each energy is at most 2 x 32^2 = 2048, which fits 12 unsigned bits.
always @(posedge clk_adapt) begin
    product_ii_minus <= error_ia * rotated_ib;
    product_ii_centre <= error_is * rotated_is;
    product_ii_plus <= error_ib * rotated_ia;
    product_qq_minus <= error_qa * rotated_qb;
    product_qq_centre <= error_qs * rotated_qs;
    product_qq_plus <= error_qb * rotated_qa;
    product_iq <= error_is * rotated_qs;
    product_qi <= error_qs * rotated_is;
    energy_i <= error_ia * error_ia + error_ib * error_ib;
    energy_q <= error_qa * error_qa + error_qb * error_qb;
end

assign products = {product_qi, product_iq, product_qq_plus, product_qq_centre, product_qq_minus, product_ii_plus, product_ii_centre, product_ii_minus};
assign energies = {energy_q, energy_i};

endmodule
