// Divide-by-two adaptation clock from clock gates with a toggling enable.
// One gate serves the top's own registers and one stands beside each
// partition, all enabled from the one toggle register, so that clk and
// clk_adapt share the tree along the strip and split at each partition.
module iqse_clock_divider (
    input        clk,
    input        reset,
    input        reset_any,
    input        scan_en,
    output       clk_adapt,
    output [3:0] clk_adapt_part
);

reg toggle;

// Low in the first cycle out of reset, so clk_adapt rises at c0 + 2j
always @(posedge clk) begin
    if (reset)
        toggle <= 1'b0;
    else
        toggle <= ~toggle;
end

// Gates open at every edge while any reset copy is asserted
wire gate_enable = toggle | reset_any;

// top
iqse_icg u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt)
);

// partitions
iqse_icg u_gate_part0 (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt_part[0])
);

iqse_icg u_gate_part1 (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt_part[1])
);

iqse_icg u_gate_part2 (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt_part[2])
);

iqse_icg u_gate_part3 (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_adapt_part[3])
);

endmodule
