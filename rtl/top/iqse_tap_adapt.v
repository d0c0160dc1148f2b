// Tap integrators and tap broadcast on clk_adapt.
// The ten gradient words of every partition are captured, summed across the
// four partitions and applied word by word to the sixteen integrators when
// the whole fill counts as an update. Both cross taps of a polarization take
// the symmetric part of their gradients, and the current taps go back to the
// partitions as eight words late in every window.
module iqse_tap_adapt (
    input              clk_adapt,
    input              reset,
    input              restart_now,
    input              discard_fill,
    input              adapt_enable,
    input        [3:0] mu,
    input        [3:0] grad_valid,
    input        [3:0] grad_update,
    input      [151:0] grad_data,
    output reg         adapt_tap_valid,
    output reg  [19:0] adapt_tap_data,
    output     [159:0] taps,
    output reg  [15:0] updates,
    output reg         fill_applied,
    output reg  [63:0] energies
);

localparam [19:0] UNITY = 20'd262144;

reg           [4:0] slot;
reg           [3:0] captured_valid;
reg           [3:0] captured_update;
reg         [151:0] captured_data;
reg           [3:0] step_shift;
reg  signed  [20:0] sum_low;
reg  signed  [20:0] sum_high;
wire         [83:0] low_extended;
wire         [83:0] high_extended;
wire                energy_word;
wire signed  [21:0] cross_sum;
wire signed  [20:0] cross_half;
wire signed  [20:0] step_low;
wire signed  [20:0] step_high;
wire signed  [20:0] step_cross;
wire          [2:0] tap_word;
wire        [319:0] integrators;

// Slot m is the clk_adapt cycle that starts at edge T_W + 2m
always @(posedge clk_adapt) begin
    if (reset)
        slot <= 5'd0;
    else
        slot <= slot + 5'd1;
end

// Gradient capture
// Word j is on the pins in slot 9 + j and held here in slot 10 + j.
always @(posedge clk_adapt) begin
    if (reset) begin
        captured_valid <= 4'd0;
        captured_update <= 4'd0;
    end
    else begin
        captured_valid <= grad_valid;
        captured_update <= grad_update;
    end
end

always @(posedge clk_adapt) begin
    captured_data <= grad_data;
end

// Four-partition sums
// Words 4 and 9 carry unsigned error energies, so they are zero-extended.
assign energy_word = slot == 5'd14 || slot == 5'd19;

genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : partition
        wire [18:0] low = captured_data[38*p+18:38*p];
        wire [18:0] high = captured_data[38*p+37:38*p+19];
        assign low_extended[21*p+20:21*p] = {{2{low[18] & ~energy_word}}, low};
        assign high_extended[21*p+20:21*p] = {{2{high[18] & ~energy_word}}, high};
    end
endgenerate

always @(posedge clk_adapt) begin
    sum_low <= low_extended[20:0] + low_extended[41:21] + low_extended[62:42] + low_extended[83:63];
    sum_high <= high_extended[20:0] + high_extended[41:21] + high_extended[62:42] + high_extended[83:63];
end

// Update decision, taken once per fill on word 0
always @(posedge clk_adapt) begin
    if (reset || restart_now)
        fill_applied <= 1'b0;
    else if (slot == 5'd10)
        fill_applied <= (&captured_valid) & (&captured_update) & adapt_enable & ~discard_fill;
end

// Steps
// mu is sampled with the update decision, so one fill uses one gain, and
// the shift and the integrator add get a whole clk_adapt period.
always @(posedge clk_adapt) begin
    if (reset)
        step_shift <= 4'd4;
    else if (slot == 5'd10)
        step_shift <= mu;
end

assign cross_sum = sum_low + sum_high;
assign cross_half = cross_sum[21:1];
assign step_low = sum_low >>> step_shift;
assign step_high = sum_high >>> step_shift;
assign step_cross = cross_half >>> step_shift;

// Integrators, word j applied at the end of slot 11 + j
genvar polarization;
genvar tap;
generate
    for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : pol
        for (tap = 0; tap < 8; tap = tap + 1) begin : integrator
            localparam [4:0] UPDATE_SLOT = 11 + 5 * polarization + (tap < 6 ? tap / 2 : 3);
            localparam [19:0] START = (tap == 1 || tap == 4) ? UNITY : 20'd0;
            wire [20:0] step = tap >= 6 ? step_cross : tap % 2 == 0 ? step_low : step_high;
            iqse_tap_integrator #(
                .IDENTITY (START)
            ) u_integrator (
                .clk_adapt   (clk_adapt),
                .reset       (reset),
                .restart_now (restart_now),
                .step_enable (fill_applied && slot == UPDATE_SLOT),
                .step        (step),
                .integrator  (integrators[20*(8*polarization+tap)+19:20*(8*polarization+tap)])
            );
            assign taps[10*(8*polarization+tap)+9:10*(8*polarization+tap)] = integrators[20*(8*polarization+tap)+19:20*(8*polarization+tap)+10];
        end
    end
endgenerate

// Applied updates, counted when word 8 lands
always @(posedge clk_adapt) begin
    if (reset || restart_now)
        updates <= 16'd0;
    else if (fill_applied && slot == 5'd19)
        updates <= updates + 16'd1;
end

// Error energies for the log, saturated to 16 bits
always @(posedge clk_adapt) begin
    if (slot == 5'd15) begin
        energies[15:0] <= sum_low[20:16] == 5'd0 ? sum_low[15:0] : 16'hffff;
        energies[31:16] <= sum_high[20:16] == 5'd0 ? sum_high[15:0] : 16'hffff;
    end
    if (slot == 5'd20) begin
        energies[47:32] <= sum_low[20:16] == 5'd0 ? sum_low[15:0] : 16'hffff;
        energies[63:48] <= sum_high[20:16] == 5'd0 ? sum_high[15:0] : 16'hffff;
    end
end

// Tap broadcast, word k in slot 22 + k
assign tap_word = slot[2:0] - 3'd5;

always @(posedge clk_adapt) begin
    if (reset)
        adapt_tap_valid <= 1'b0;
    else
        adapt_tap_valid <= slot >= 5'd21 && slot <= 5'd28;
end

always @(posedge clk_adapt) begin
    adapt_tap_data <= taps[20*tap_word+:20];
end

endmodule
