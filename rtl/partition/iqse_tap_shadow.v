// Tap words from the top into shadow registers (clk_adapt), committed to the active taps (clk)
module iqse_tap_shadow (
    input         clk,
    input         clk_adapt,
    input         rst,
    input         window_start,
    input         window_restart,
    input         window_mark,
    input         tap_valid,
    input  [19:0] tap_data,
    output [79:0] taps_x,
    output [79:0] taps_y
);

// Identity taps
// Shadow words follow the broadcast order, hII(-1), hII(0), hII(1),
// hQQ(-1), hQQ(0), hQQ(1), hIQ, hQI, while the active taps follow the
// port order, which has hIQ fourth.
localparam [159:0] SHADOW_IDENTITY = {2{10'd0, 10'd0, 10'd0, 10'd256, 10'd0, 10'd0, 10'd256, 10'd0}};
localparam [159:0] ACTIVE_IDENTITY = {2{10'd0, 10'd0, 10'd256, 10'd0, 10'd0, 10'd0, 10'd256, 10'd0}};

reg         tap_valid_pin;
reg  [19:0] tap_data_pin;
reg   [2:0] tap_word;
wire [159:0] shadow;
reg         commit;
reg         commit_identity;
reg [159:0] active;

// Tap pins
always @(posedge clk_adapt) begin
    if (rst)
        tap_valid_pin <= 1'b0;
    else
        tap_valid_pin <= tap_valid;
end

always @(posedge clk_adapt) begin
    tap_data_pin <= tap_data;
end

// Shadow words
always @(posedge clk_adapt) begin
    if (rst)
        tap_word <= 3'd0;
    else if (window_mark)
        tap_word <= 3'd0;
    else if (tap_valid_pin)
        tap_word <= tap_word + 3'd1;
end

genvar k;
generate
    for (k = 0; k < 8; k = k + 1) begin : word
        reg [19:0] value;

        always @(posedge clk_adapt) begin
            if (rst)
                value <= SHADOW_IDENTITY[20*k+19:20*k];
            else if (tap_valid_pin && tap_word == k)
                value <= tap_data_pin;
        end

        assign shadow[20*k+19:20*k] = value;
    end
endgenerate

// Reorder to port order
wire [79:0] shadow_x = shadow[79:0];
wire [79:0] shadow_y = shadow[159:80];
wire [79:0] ordered_x = {shadow_x[79:70], shadow_x[59:30], shadow_x[69:60], shadow_x[29:0]};
wire [79:0] ordered_y = {shadow_y[79:70], shadow_y[59:30], shadow_y[69:60], shadow_y[29:0]};

// Commit at T+3
// The shadow changes only from T+48 to T+62, so the clk flops see it stable.
always @(posedge clk) begin
    if (rst) begin
        commit <= 1'b0;
        commit_identity <= 1'b0;
        active <= ACTIVE_IDENTITY;
    end else begin
        commit <= window_start;
        commit_identity <= window_start & window_restart;
        if (commit && commit_identity)
            active <= ACTIVE_IDENTITY;
        else if (commit)
            active <= {ordered_y, ordered_x};
    end
end

assign taps_x = active[79:0];
assign taps_y = active[159:80];

endmodule
