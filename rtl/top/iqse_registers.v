// Configuration packets, register map and the answer pipeline.
// The packet fields of every input cycle n are registered at edge n+1 with
// the cycle's accepted-overhead flag. At edge n+2 a write takes effect, a
// register read is sampled and a log read is made in its SRAM, whose word
// joins the answer at edge n+3. The answer then waits in a delay line and
// is loaded into the answer register at edge n+8.
module iqse_registers (
    input              clk,
    input              reset,
    input              packet_valid,
    input       [47:0] packet_pins,
    input              restart_now,
    input      [159:0] taps,
    input       [15:0] updates,
    input       [23:0] phase_x,
    input       [23:0] frequency_x,
    input       [23:0] phase_y,
    input       [23:0] frequency_y,
    input        [6:0] next_entry,
    input              wrapped,
    input              overflow,
    input       [63:0] tap_log_data,
    input       [63:0] error_log_data,
    output reg         adapt_enable,
    output reg         log_enable,
    output reg         freq_hold,
    output reg         restart_pending,
    output reg   [3:0] kp,
    output reg   [3:0] ki,
    output reg   [3:0] mu,
    output reg   [3:0] interval,
    output             log_read_tap,
    output             log_read_error,
    output       [7:0] log_read_word,
    output      [63:0] answer
);

localparam [1:0] STATUS_NONE = 2'd0;
localparam [1:0] STATUS_WRITE = 2'd1;
localparam [1:0] STATUS_READ = 2'd2;
localparam [1:0] STATUS_ERROR = 2'd3;

reg  [47:0] packet;
wire  [1:0] opcode;
wire  [2:0] tag;
wire [10:0] address;
wire [31:0] write_data;
wire        request;
wire        is_write;
wire        is_read;
wire        writable;
wire        readable;
wire        tap_address;
wire        phase_address;
wire        log_address;
wire        write_control;
wire        write_loop_gain;
wire        write_adapt_gain;
wire        write_log_control;
reg   [2:0] tap_order;
wire  [9:0] tap_selected;
reg  [31:0] read_value;
wire  [1:0] status;

reg   [1:0] status_2;
reg   [2:0] tag_2;
reg  [10:0] address_2;
reg  [31:0] data_2;
reg         log_2;
reg         log_error_2;
reg         log_half_2;
reg         hold_read_2;
wire [31:0] answer_data;
reg  [47:0] answer_3;
reg  [47:0] answer_4;
reg  [47:0] answer_5;
reg  [47:0] answer_6;
reg  [47:0] answer_7;
reg  [47:0] answer_8;
wire [63:0] log_word;
wire [31:0] log_half;

// Packet capture (n+1)
always @(posedge clk) begin
    packet <= packet_pins;
end

assign opcode = packet[47:46];
assign tag = packet[45:43];
assign address = packet[42:32];
assign write_data = packet[31:0];

// Address decode
assign tap_address = address[10:4] == 7'h01;
assign phase_address = address[10:2] == 9'h008;
assign log_address = address[10];
assign writable = address >= 11'h001 && address <= 11'h004;
assign readable = address <= 11'h006 || tap_address || phase_address || log_address;

assign request = packet_valid && opcode != 2'd0;
assign is_write = packet_valid && opcode == 2'd1;
assign is_read = packet_valid && opcode == 2'd2;

assign status = !request ? STATUS_NONE
              : is_write && writable ? STATUS_WRITE
              : is_read && readable ? STATUS_READ
              : STATUS_ERROR;

// Writes (n+2)
assign write_control = is_write && address == 11'h001;
assign write_loop_gain = is_write && address == 11'h002;
assign write_adapt_gain = is_write && address == 11'h003;
assign write_log_control = is_write && address == 11'h004;

always @(posedge clk) begin
    if (reset) begin
        adapt_enable <= 1'b1;
        log_enable <= 1'b0;
        freq_hold <= 1'b0;
    end
    else if (write_control) begin
        adapt_enable <= write_data[0];
        log_enable <= write_data[1];
        freq_hold <= write_data[3];
    end
end

// A new request written at the edge that takes the pending one stays set,
// and acts at the next window start.
always @(posedge clk) begin
    if (reset)
        restart_pending <= 1'b0;
    else if (write_control && write_data[2])
        restart_pending <= 1'b1;
    else if (restart_now)
        restart_pending <= 1'b0;
end

always @(posedge clk) begin
    if (reset) begin
        kp <= 4'd8;
        ki <= 4'd1;
    end
    else if (write_loop_gain) begin
        kp <= write_data[3:0];
        ki <= write_data[7:4];
    end
end

always @(posedge clk) begin
    if (reset)
        mu <= 4'd4;
    else if (write_adapt_gain)
        mu <= write_data[3:0];
end

always @(posedge clk) begin
    if (reset)
        interval <= 4'd0;
    else if (write_log_control)
        interval <= write_data[3:0];
end

// Register read
// Tap registers follow the map order (hIQ fourth), the tap bus follows the
// gradient order (hIQ seventh).
always @(*) begin
    case (address[2:0])
        3'd3: tap_order = 3'd6;
        3'd4: tap_order = 3'd3;
        3'd5: tap_order = 3'd4;
        3'd6: tap_order = 3'd5;
        default: tap_order = address[2:0];
    endcase
end

assign tap_selected = taps[10*{address[3], tap_order}+:10];

always @(*) begin
    if (tap_address)
        read_value = {{22{tap_selected[9]}}, tap_selected};
    else if (phase_address && address[1:0] == 2'd0)
        read_value = {8'd0, phase_x};
    else if (phase_address && address[1:0] == 2'd1)
        read_value = {8'd0, frequency_x};
    else if (phase_address && address[1:0] == 2'd2)
        read_value = {8'd0, phase_y};
    else if (phase_address)
        read_value = {8'd0, frequency_y};
    else if (address == 11'h000)
        read_value = 32'h49515345;
    else if (address == 11'h001)
        read_value = {29'd0, restart_pending, log_enable, adapt_enable};
    else if (address == 11'h002)
        read_value = {24'd0, ki, kp};
    else if (address == 11'h003)
        read_value = {28'd0, mu};
    else if (address == 11'h004)
        read_value = {28'd0, interval};
    else if (address == 11'h005)
        read_value = {23'd0, overflow, wrapped, next_entry};
    else if (address == 11'h006)
        read_value = {16'd0, updates};
    else
        read_value = 32'd0;
end

// Log read, made in the SRAM at edge n+2
assign log_read_tap = is_read && log_address && !address[9];
assign log_read_error = is_read && log_address && address[9];
assign log_read_word = address[8:1];

// Answer fields (n+2)
always @(posedge clk) begin
    status_2 <= status;
    tag_2 <= request ? tag : 3'd0;
    address_2 <= request ? address : 11'd0;
    data_2 <= status == STATUS_READ && !log_address ? read_value : 32'd0;
    log_2 <= status == STATUS_READ && log_address;
    log_error_2 <= address[9];
    log_half_2 <= address[0];
end

// freq_hold reads back through its own register, ORed into the answer at
// edge n+3, so the read select into data_2 keeps bit 3 of CONTROL at 0.
always @(posedge clk) begin
    hold_read_2 <= status == STATUS_READ && address == 11'h001 && freq_hold;
end

// Log word joins the answer (n+3)
assign log_word = log_error_2 ? error_log_data : tap_log_data;
assign log_half = log_half_2 ? log_word[63:32] : log_word[31:0];
assign answer_data = log_2 ? log_half : data_2;

always @(posedge clk) begin
    answer_3 <= {status_2, tag_2, address_2, answer_data[31:4], answer_data[3] | hold_read_2, answer_data[2:0]};
end

// Delay to the answer register (n+8)
always @(posedge clk) begin
    answer_4 <= answer_3;
    answer_5 <= answer_4;
    answer_6 <= answer_5;
    answer_7 <= answer_6;
    answer_8 <= answer_7;
end

assign answer = {answer_8[47:32], 16'd0, answer_8[31:0]};

endmodule
