// Answer word onto soft symbols 3 and 4 of both polarizations in output overhead cycles
module iqse_answer_mux (
    input          select,
    input   [63:0] answer,
    input  [127:0] x_soft,
    input  [127:0] y_soft,
    input   [31:0] x_dec,
    input   [31:0] y_dec,
    output [127:0] fec_x_soft,
    output [127:0] fec_y_soft,
    output  [31:0] fec_x_dec,
    output  [31:0] fec_y_dec
);

assign fec_x_soft[47:0] = x_soft[47:0];
assign fec_x_soft[79:48] = select ? answer[31:0] : x_soft[79:48];
assign fec_x_soft[127:80] = x_soft[127:80];

assign fec_y_soft[47:0] = y_soft[47:0];
assign fec_y_soft[79:48] = select ? answer[63:32] : y_soft[79:48];
assign fec_y_soft[127:80] = y_soft[127:80];

// Decisions 3 and 4 are zero under the answer
assign fec_x_dec[11:0] = x_dec[11:0];
assign fec_x_dec[19:12] = select ? 8'd0 : x_dec[19:12];
assign fec_x_dec[31:20] = x_dec[31:20];

assign fec_y_dec[11:0] = y_dec[11:0];
assign fec_y_dec[19:12] = select ? 8'd0 : y_dec[19:12];
assign fec_y_dec[31:20] = y_dec[31:20];

endmodule
