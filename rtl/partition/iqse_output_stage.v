// Output register of one polarization's soft symbols and decisions
module iqse_output_stage (
    input             clk,
    input      [7:0]  soft_i_a,
    input      [7:0]  soft_q_a,
    input      [7:0]  soft_i_b,
    input      [7:0]  soft_q_b,
    input      [1:0]  code_i_a,
    input      [1:0]  code_q_a,
    input      [1:0]  code_i_b,
    input      [1:0]  code_q_b,
    output reg [31:0] out_soft,
    output reg [7:0]  out_dec
);

// soft values wait one cycle beside the slicer
reg [31:0] soft_delay;

always @(posedge clk) begin
    soft_delay <= {soft_q_b, soft_i_b, soft_q_a, soft_i_a};
end

always @(posedge clk) begin
    out_soft <= soft_delay;
    out_dec <= {code_q_b, code_i_b, code_q_a, code_i_a};
end

endmodule
