// Reset pipeline, three registers from the pin to every level's logic
module iqse_reset (
    input        clk,
    input        rst_n,
    output [3:0] partition_rst_n,
    output reg   reset,
    output       reset_any
);

reg       stage1_n;
reg       stage2_top_n;
reg [3:0] stage2_partition_n;

// Stage 1 at the north centre
always @(posedge clk) begin
    stage1_n <= rst_n;
end

// Stage 2, one register per destination
// The five copies share one input, so synthesis must be told to keep them
// apart, because each is placed beside its own destination.
always @(posedge clk) begin
    stage2_top_n <= stage1_n;
end

always @(posedge clk) begin
    stage2_partition_n <= {4{stage1_n}};
end

// Stage 3 of the top logic
always @(posedge clk) begin
    reset <= ~stage2_top_n;
end

assign partition_rst_n = stage2_partition_n;

// Any copy in reset holds the divider gate open
assign reset_any = ~stage1_n | ~stage2_top_n | ~(&stage2_partition_n) | reset;

endmodule
