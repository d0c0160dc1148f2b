// Reset pipeline, three registers from the pin to every level's logic
module iqse_reset (
    input        clk,
    input        rst_n,
    output [3:0] partition_rst_n,
    output reg   reset,
    output       reset_any
);

reg        stage1_n;
wire       stage2_top_n;
wire [3:0] stage2_partition_n;

// Stage 1 at the north centre
always @(posedge clk) begin
    stage1_n <= rst_n;
end

// Stage 2, one register per destination, each placed beside it
iqse_reset_copy u_stage2_top (
    .clk (clk),
    .d   (stage1_n),
    .q   (stage2_top_n)
);

genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : stage2_partition
        iqse_reset_copy u_copy (
            .clk (clk),
            .d   (stage1_n),
            .q   (stage2_partition_n[part])
        );
    end
endgenerate

// Stage 3 of the top logic
always @(posedge clk) begin
    reset <= ~stage2_top_n;
end

assign partition_rst_n = stage2_partition_n;

// Any copy in reset holds the divider gate open
assign reset_any = ~stage1_n | ~stage2_top_n | ~(&stage2_partition_n) | reset;

endmodule
