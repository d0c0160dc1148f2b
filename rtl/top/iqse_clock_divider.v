// Divide-by-two adaptation clock from a clock gate with a toggling enable
module iqse_clock_divider (
    input  clk,
    input  reset,
    input  reset_any,
    input  scan_en,
    output clk_adapt
);

reg toggle;

// Low in the first cycle out of reset, so clk_adapt rises at c0 + 2j
always @(posedge clk) begin
    if (reset)
        toggle <= 1'b0;
    else
        toggle <= ~toggle;
end

// Gate open at every edge while any reset copy is asserted
iqse_icg u_gate (
    .clk         (clk),
    .enable      (toggle | reset_any),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt)
);

endmodule
