// Window counter, window and restart marks, fill discard and loop blanking
module iqse_window (
    input            clk,
    input            reset,
    input            restart_pending,
    output           restart_now,
    output reg       adapt_window,
    output reg       adapt_restart,
    output reg       log_strobe,
    output           discard_fill,
    output           loop_blank
);

reg [5:0] window_index;
reg       window_last;
reg [1:0] discard_count;
reg [3:0] blank_count;

// Cycle within the window, 0 in cycle T_W
always @(posedge clk) begin
    if (reset)
        window_index <= 6'd0;
    else
        window_index <= window_index + 6'd1;
end

always @(posedge clk) begin
    if (reset)
        window_last <= 1'b0;
    else
        window_last <= window_index == 6'd62;
end

// Window marks for the partitions
// adapt_window resets to 1 because c0 is the first cycle of window 0.
always @(posedge clk) begin
    if (reset)
        adapt_window <= 1'b1;
    else
        adapt_window <= window_last;
end

assign restart_now = window_last & restart_pending;

always @(posedge clk) begin
    if (reset)
        adapt_restart <= 1'b0;
    else
        adapt_restart <= restart_now;
end

// Logger slot, high in cycle T_W + 43
always @(posedge clk) begin
    if (reset)
        log_strobe <= 1'b0;
    else
        log_strobe <= window_index == 6'd42;
end

// Fills to discard
// The sums that arrive in windows S and S+1 come from fills S-2 and S-1,
// which began before the restart or reset window S.
always @(posedge clk) begin
    if (reset)
        discard_count <= 2'd2;
    else if (restart_now)
        discard_count <= 2'd2;
    else if (window_last && discard_count != 2'd0)
        discard_count <= discard_count - 2'd1;
end

assign discard_fill = discard_count != 2'd0;

// Loop error blanking
// A restart at T blanks E(n) for n up to T, which reaches the loop filter
// at edges T+1 to T+11. Out of reset E(n) before c0 is blanked, and E(c0)
// is the first error taken.
always @(posedge clk) begin
    if (reset)
        blank_count <= 4'd10;
    else if (restart_now)
        blank_count <= 4'd11;
    else if (blank_count != 4'd0)
        blank_count <= blank_count - 4'd1;
end

assign loop_blank = blank_count != 4'd0;

endmodule
