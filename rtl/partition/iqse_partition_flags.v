// Valid, overhead and window flags beside the symbols, input register to slicer
module iqse_partition_flags (
    input      clk,
    input      rst,
    input      in_valid,
    input      in_overhead,
    input      adapt_window,
    input      adapt_restart,
    output reg window_start,
    output reg window_restart,
    output     data_cycle,
    output     word_valid,
    output     word_overhead
);

// input register
reg valid_input;
reg overhead_input;

always @(posedge clk) begin
    if (rst) begin
        valid_input <= 1'b0;
        overhead_input <= 1'b0;
        window_start <= 1'b0;
        window_restart <= 1'b0;
    end else begin
        valid_input <= in_valid;
        overhead_input <= in_overhead;
        window_start <= adapt_window;
        window_restart <= adapt_restart;
    end
end

// flag stages, edges n+2 to n+7
// The first cycle of a restart window was rotated with the phase from before
// the restart, so its word is marked invalid. Overhead is kept only with valid
// because rx_overhead means nothing in a cycle without symbols.
reg [5:0] data_stage;
reg [5:0] word_valid_stage;
reg [5:0] word_overhead_stage;

always @(posedge clk) begin
    if (rst) begin
        data_stage <= 6'd0;
        word_valid_stage <= 6'd0;
        word_overhead_stage <= 6'd0;
    end else begin
        data_stage <= {data_stage[4:0], valid_input & ~overhead_input};
        word_valid_stage <= {word_valid_stage[4:0], valid_input & ~(window_start & window_restart)};
        word_overhead_stage <= {word_overhead_stage[4:0], valid_input & overhead_input};
    end
end

assign data_cycle = data_stage[5];
assign word_valid = word_valid_stage[5];
assign word_overhead = word_overhead_stage[5];

endmodule
