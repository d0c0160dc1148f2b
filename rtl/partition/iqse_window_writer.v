// Window SRAM write position and filled bits (clk)
module iqse_window_writer (
    input        clk,
    input        rst,
    input        window_start,
    input        window_restart,
    output       write_enable,
    output [6:0] write_address,
    output [1:0] filled
);

reg [5:0] write_index;
reg       write_half;
reg       writing;
reg       restart_pending;
reg [1:0] filled_bits;

wire first_word = (write_index == 6'd0);
wire last_word = (write_index == 6'd63);

// Write position
// window_start is high in cycle T+1 and the word of input cycle T is
// presented in cycle T+8, so the index is loaded with 58 to reach 0 there.
// Writes begin at the first wrap after reset, which is that of window 0.
always @(posedge clk) begin
    if (rst) begin
        write_index <= 6'd0;
        write_half <= 1'b1;
        writing <= 1'b0;
    end else begin
        if (window_start)
            write_index <= 6'd58;
        else
            write_index <= write_index + 6'd1;
        if (last_word) begin
            write_half <= ~write_half;
            writing <= 1'b1;
        end
    end
end

// Filled bits
// A restart is held until the write of its window's first word, which
// follows the write of the previous window's last word.
always @(posedge clk) begin
    if (rst) begin
        restart_pending <= 1'b0;
        filled_bits <= 2'b00;
    end else begin
        if (window_start)
            restart_pending <= window_restart;
        else if (first_word)
            restart_pending <= 1'b0;
        if (restart_pending && first_word)
            filled_bits <= 2'b00;
        else if (writing && last_word)
            filled_bits[write_half] <= 1'b1;
    end
end

assign write_enable = writing;
assign write_address = {write_half, write_index};
assign filled = filled_bits;

endmodule
