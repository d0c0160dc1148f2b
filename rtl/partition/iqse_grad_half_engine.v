// Half gradient engine: centre and cross products of one symbol
module iqse_grad_half_engine (
    input            clk_adapt,
    input            rst,
    input     [63:0] word,
    input            select_b,
    input            enable,
    output reg       product_use,
    output    [51:0] products
);

// Chosen symbol
wire signed [6:0] rotated_is = select_b ? word[20:14] : word[6:0];
wire signed [6:0] rotated_qs = select_b ? word[27:21] : word[13:7];
wire signed [5:0] error_is = select_b ? word[45:40] : word[33:28];
wire signed [5:0] error_qs = select_b ? word[51:46] : word[39:34];
wire word_valid = word[60];
wire word_overhead = word[61];

reg signed [12:0] product_ii_centre;
reg signed [12:0] product_qq_centre;
reg signed [12:0] product_iq;
reg signed [12:0] product_qi;

// Use flag
always @(posedge clk_adapt) begin
    if (rst)
        product_use <= 1'b0;
    else
        product_use <= enable & word_valid & ~word_overhead;
end

// Products
always @(posedge clk_adapt) begin
    product_ii_centre <= error_is * rotated_is;
    product_qq_centre <= error_qs * rotated_qs;
    product_iq <= error_is * rotated_qs;
    product_qi <= error_qs * rotated_is;
end

assign products = {product_qi, product_iq, product_qq_centre, product_ii_centre};

endmodule
