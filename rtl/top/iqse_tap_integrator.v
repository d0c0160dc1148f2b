// One 20-bit tap integrator on clk_adapt, the tap is its top ten bits
module iqse_tap_integrator #(
    parameter [19:0] IDENTITY = 20'd0
) (
    input             clk_adapt,
    input             reset,
    input             restart_now,
    input             step_enable,
    input      [20:0] step,
    output reg [19:0] integrator
);

wire [21:0] difference;
wire        in_range;
wire [19:0] saturated;

// sat_20(integrator - step)
assign difference = {{2{integrator[19]}}, integrator} - {step[20], step};
assign in_range = difference[21:19] == 3'b000 || difference[21:19] == 3'b111;
assign saturated = in_range ? difference[19:0] : {difference[21], {19{~difference[21]}}};

always @(posedge clk_adapt) begin
    if (reset || restart_now)
        integrator <= IDENTITY;
    else if (step_enable)
        integrator <= saturated;
end

endmodule
