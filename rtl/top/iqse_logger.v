// Tap and error logger with a one-entry buffer in front of the log SRAMs.
// An entry is due at every 2^interval-th applied update while logging is
// enabled. Its four words are taken into the buffer at edge T_W + 44, when
// the update is complete, and offered from edge T_W + 46. Each SRAM then
// writes its two words in its own free cycles, since a packet read always
// gets the port first. The entry pointer moves only at the edge that writes
// the buffer's last waiting word, so LOG_STATUS never names an entry whose
// words are not yet in both SRAMs. A due entry that finds a word of the
// previous one still waiting is dropped and sets the overflow flag.
module iqse_logger (
    input              clk,
    input              reset,
    input              log_strobe,
    input              fill_applied,
    input              log_enable,
    input        [3:0] interval,
    input      [159:0] taps,
    input        [3:0] updates_low,
    input       [63:0] energies,
    input              log_read_tap,
    input              log_read_error,
    input        [7:0] log_read_word,
    output             tap_log_enable,
    output             tap_log_write,
    output       [7:0] tap_log_address,
    output      [63:0] tap_log_write_data,
    output             error_log_enable,
    output             error_log_write,
    output       [7:0] error_log_address,
    output      [63:0] error_log_write_data,
    output reg   [6:0] next_entry,
    output reg         wrapped,
    output reg         overflow
);

reg  [14:0] update_count;
wire [14:0] interval_mask;
wire        due;
wire        busy;
wire        accept;
reg         buffer_new;
reg   [6:0] buffer_entry;
reg   [1:0] tap_words_left;
reg   [1:0] error_words_left;
reg  [63:0] tap_first;
reg  [63:0] tap_second;
reg  [63:0] error_first;
reg  [63:0] error_second;
wire        tap_written;
wire        error_written;
wire  [1:0] tap_left_after;
wire  [1:0] error_left_after;
wire        last_written;

// Update count, held at 0 while logging is off
always @(posedge clk) begin
    if (reset || !log_enable)
        update_count <= 15'd0;
    else if (log_strobe && fill_applied)
        update_count <= update_count + 15'd1;
end

assign interval_mask = ~(15'h7fff << interval);
assign due = log_strobe && fill_applied && log_enable && (update_count & interval_mask) == 15'd0;

// Buffer state
// A word written at the edge that takes the new entry still counts as
// waiting. A new entry skips one cycle, so that its first word is offered at
// edge T_W + 46.
assign busy = tap_words_left != 2'd0 || error_words_left != 2'd0;
assign accept = due && !busy;
assign tap_written = tap_words_left != 2'd0 && !buffer_new && !log_read_tap;
assign error_written = error_words_left != 2'd0 && !buffer_new && !log_read_error;
assign tap_left_after = tap_written ? tap_words_left - 2'd1 : tap_words_left;
assign error_left_after = error_written ? error_words_left - 2'd1 : error_words_left;
assign last_written = busy && tap_left_after == 2'd0 && error_left_after == 2'd0;

always @(posedge clk) begin
    if (reset)
        buffer_new <= 1'b0;
    else
        buffer_new <= accept;
end

always @(posedge clk) begin
    if (reset) begin
        tap_words_left <= 2'd0;
        error_words_left <= 2'd0;
    end
    else if (accept) begin
        tap_words_left <= 2'd2;
        error_words_left <= 2'd2;
    end
    else begin
        tap_words_left <= tap_left_after;
        error_words_left <= error_left_after;
    end
end

always @(posedge clk) begin
    if (reset) begin
        next_entry <= 7'd0;
        wrapped <= 1'b0;
    end
    else if (last_written) begin
        next_entry <= next_entry + 7'd1;
        wrapped <= wrapped || next_entry == 7'd127;
    end
end

always @(posedge clk) begin
    if (reset)
        overflow <= 1'b0;
    else if (due && busy)
        overflow <= 1'b1;
end

// Entry words
always @(posedge clk) begin
    if (accept) begin
        buffer_entry <= next_entry;
        tap_first <= {updates_low, taps[59:0]};
        tap_second <= {updates_low, taps[139:80]};
        error_first <= energies;
        error_second <= {24'd0, taps[159:140], taps[79:60]};
    end
end

// SRAM ports, packet reads first
assign tap_log_enable = log_read_tap || tap_written;
assign tap_log_write = !log_read_tap;
assign tap_log_address = log_read_tap ? log_read_word : {buffer_entry, tap_words_left == 2'd1};
assign tap_log_write_data = tap_words_left == 2'd2 ? tap_first : tap_second;

assign error_log_enable = log_read_error || error_written;
assign error_log_write = !log_read_error;
assign error_log_address = log_read_error ? log_read_word : {buffer_entry, error_words_left == 2'd1};
assign error_log_write_data = error_words_left == 2'd2 ? error_first : error_second;

endmodule
