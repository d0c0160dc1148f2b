// Walk of the previous window's half and the engine pipeline flags (clk_adapt)
module iqse_window_walker (
    input        clk_adapt,
    input        rst,
    input        window_start,
    input  [1:0] filled,
    output       window_mark,
    output       read_enable,
    output [6:0] read_address,
    output [1:0] data_phase,
    output       walk_filled,
    output       product_valid,
    output       product_first,
    output       sums_ready,
    output       sums_filled
);

reg       window_seen;
reg [4:0] walk_step;
reg       walk_half;
reg       reading;
reg       data_valid;
reg [4:0] data_step_reg;
reg       walk_filled_reg;
reg       product_valid_reg;
reg       product_first_reg;
reg       product_last;
reg       product_filled;
reg       sums_ready_reg;
reg       sums_filled_reg;

// Read sequence
// window_start is seen at edge T+2, and the step is loaded with 30 at T+4
// so that read t is addressed from edge T+8+2t and sampled at T+10+2t.
always @(posedge clk_adapt) begin
    if (rst) begin
        window_seen <= 1'b0;
        walk_step <= 5'd0;
        walk_half <= 1'b0;
        reading <= 1'b0;
    end else begin
        window_seen <= window_start;
        if (window_seen)
            walk_step <= 5'd30;
        else
            walk_step <= walk_step + 5'd1;
        if (walk_step == 5'd31) begin
            walk_half <= ~walk_half;
            reading <= 1'b1;
        end
    end
end

// Read data and walk start
// The filled bit is taken at the first read (T+10), after the writer has
// set it at T+8 or a restart has cleared it at T+9.
always @(posedge clk_adapt) begin
    if (rst) begin
        data_valid <= 1'b0;
        data_step_reg <= 5'd0;
        walk_filled_reg <= 1'b0;
    end else begin
        data_valid <= reading;
        data_step_reg <= walk_step;
        if (reading && walk_step == 5'd0)
            walk_filled_reg <= filled[walk_half];
    end
end

// Product and sum stages
always @(posedge clk_adapt) begin
    if (rst) begin
        product_valid_reg <= 1'b0;
        product_first_reg <= 1'b0;
        product_last <= 1'b0;
        product_filled <= 1'b0;
        sums_ready_reg <= 1'b0;
        sums_filled_reg <= 1'b0;
    end else begin
        product_valid_reg <= data_valid;
        product_first_reg <= data_valid && data_step_reg == 5'd0;
        product_last <= data_valid && data_step_reg == 5'd31;
        product_filled <= walk_filled_reg;
        sums_ready_reg <= product_valid_reg && product_last;
        sums_filled_reg <= product_filled;
    end
end

assign window_mark = window_seen;
assign read_enable = reading;
assign read_address = {walk_half, walk_step, 1'b0};
assign data_phase = data_step_reg[1:0];
assign walk_filled = walk_filled_reg;
assign product_valid = product_valid_reg;
assign product_first = product_first_reg;
assign sums_ready = sums_ready_reg;
assign sums_filled = sums_filled_reg;

endmodule
