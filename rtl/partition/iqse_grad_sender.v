// Gradient word sender: holds a finished walk's sums and sends them as ten words
module iqse_grad_sender (
    input          clk_adapt,
    input          rst,
    input          sums_ready,
    input          sums_filled,
    input  [189:0] sums_x,
    input  [189:0] sums_y,
    output reg     grad_valid,
    output reg     grad_update,
    output  [37:0] grad_data
);

reg [379:0] send_buffer;
reg   [3:0] send_step;
reg         send_filled;

wire sending = (send_step >= 4'd2) && (send_step <= 4'd11);
wire shift = (send_step >= 4'd3) && (send_step <= 4'd11);

// Send sequence
// Step 1 is the capture edge and step 3 the cycle of word 0.
always @(posedge clk_adapt) begin
    if (rst) begin
        send_step <= 4'd0;
        send_filled <= 1'b0;
        grad_valid <= 1'b0;
        grad_update <= 1'b0;
    end else begin
        if (sums_ready)
            send_step <= 4'd1;
        else if (send_step != 4'd0 && send_step != 4'd12)
            send_step <= send_step + 4'd1;
        else
            send_step <= 4'd0;
        if (sums_ready)
            send_filled <= sums_filled;
        grad_valid <= sending;
        grad_update <= sending && send_filled;
    end
end

// Word buffer
// The next walk starts its sums at the edge that captures them here (T+14),
// so a walk's words wait in this buffer, whose low word drives the port.
always @(posedge clk_adapt) begin
    if (sums_ready)
        send_buffer <= {sums_y, sums_x};
    else if (shift)
        send_buffer <= {38'd0, send_buffer[379:38]};
end

assign grad_data = send_buffer[37:0];

endmodule
