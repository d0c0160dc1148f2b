// Ten 19-bit gradient and energy sums of one polarization
module iqse_grad_accumulator (
    input          clk_adapt,
    input          accumulate,
    input          first,
    input          full_use,
    input  [103:0] full_products,
    input   [23:0] full_energies,
    input          half_use,
    input   [51:0] half_products,
    output [189:0] sums
);

// Half engine products in tap order
// The half engine has no outer taps, so those slots are zero.
wire [103:0] half_spread = {half_products[51:26], 13'd0, half_products[25:13], 26'd0, half_products[12:0], 13'd0};

// Tap sums
genvar k;
generate
    for (k = 0; k < 8; k = k + 1) begin : tap
        wire [12:0] full_product = full_products[13*k+12:13*k];
        wire [12:0] half_product = half_spread[13*k+12:13*k];
        wire [18:0] full_term = full_use ? {{6{full_product[12]}}, full_product} : 19'd0;
        wire [18:0] half_term = half_use ? {{6{half_product[12]}}, half_product} : 19'd0;
        reg  [18:0] sum;

        always @(posedge clk_adapt) begin
            if (accumulate)
                sum <= (first ? 19'd0 : sum) + full_term + half_term;
        end

        assign sums[19*k+18:19*k] = sum;
    end
endgenerate

// Energy sums
genvar m;
generate
    for (m = 0; m < 2; m = m + 1) begin : energy
        wire [11:0] full_energy = full_energies[12*m+11:12*m];
        wire [18:0] full_term = full_use ? {7'd0, full_energy} : 19'd0;
        reg  [18:0] sum;

        always @(posedge clk_adapt) begin
            if (accumulate)
                sum <= (first ? 19'd0 : sum) + full_term;
        end

        assign sums[19*(m+8)+18:19*(m+8)] = sum;
    end
endgenerate

endmodule
