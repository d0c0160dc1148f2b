// Valid and overhead flags from the rx_ pins to the fec_ pins, 8 stages
module iqse_flags (
    input  clk,
    input  reset,
    input  rx_valid,
    input  rx_overhead,
    output packet_valid,
    output fec_valid,
    output fec_overhead
);

reg [7:0] valid_stage;
reg [7:0] overhead_stage;

// Every stage is cleared by reset, so entering reset empties the pipeline.
always @(posedge clk) begin
    if (reset) begin
        valid_stage <= 8'd0;
        overhead_stage <= 8'd0;
    end
    else begin
        valid_stage <= {valid_stage[6:0], rx_valid};
        overhead_stage <= {overhead_stage[6:0], rx_valid & rx_overhead};
    end
end

// Accepted overhead flag of the cycle in the packet registers
assign packet_valid = overhead_stage[0];

assign fec_valid = valid_stage[7];
assign fec_overhead = overhead_stage[7];

endmodule
