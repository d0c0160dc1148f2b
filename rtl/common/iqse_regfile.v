// Window SRAM wrapper, write port on one clock and read port on the other
module iqse_regfile (
    input         write_clk,
    input         write_enable,
    input   [6:0] write_address,
    input  [63:0] write_data,
    input         read_clk,
    input         read_enable,
    input   [6:0] read_address,
    output [63:0] read_data
);

// Every write is a whole word, so the mask is tied high.
fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
);

endmodule
