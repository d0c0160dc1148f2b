// Behavioural model of the ASAP7 integrated clock gate, for simulation only
module ICGx2_ASAP7_75t_R (
    input      CLK,
    input      ENA,
    input      SE,
    output     GCLK
);

reg enable_latch;

// Latch open while the clock is low
always @(*) begin
    if (!CLK)
        enable_latch = ENA | SE;
end

assign GCLK = CLK & enable_latch;

endmodule
