// Behavioural model of the 256x64 single-port SRAM macro, for simulation only
module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input       [7:0] addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

reg [63:0] memory [0:255];

// One access per enabled edge, and the read data holds until the next read
always @(posedge clk) begin
    if (ce_in && we_in)
        memory[addr_in] <= wd_in;
end

always @(posedge clk) begin
    if (ce_in && !we_in)
        rd_out <= memory[addr_in];
end

endmodule
