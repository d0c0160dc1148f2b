// Clock gate wrapper around the kit's integrated clock gate cell
module iqse_icg (
    input  clk,
    input  enable,
    input  scan_enable,
    output gated_clk
);

ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
);

endmodule
