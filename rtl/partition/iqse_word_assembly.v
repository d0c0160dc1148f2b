// Window word of one polarization: rotated own symbols, errors, decisions and flags
module iqse_word_assembly (
    input             clk,
    input             rst,
    input      [6:0]  rotated_i_a,
    input      [6:0]  rotated_q_a,
    input      [6:0]  rotated_i_b,
    input      [6:0]  rotated_q_b,
    input      [1:0]  code_i_a,
    input      [1:0]  code_q_a,
    input      [1:0]  code_i_b,
    input      [1:0]  code_q_b,
    input      [5:0]  error_i_a,
    input      [5:0]  error_q_a,
    input      [5:0]  error_i_b,
    input      [5:0]  error_q_b,
    input             valid,
    input             overhead,
    output     [63:0] word
);

// Rotated inputs wait four cycles beside the filter, so that the word holds
// the slots that the filter used for the same input cycle.
reg [27:0] rotated_delay_0;
reg [27:0] rotated_delay_1;
reg [27:0] rotated_delay_2;
reg [27:0] rotated_delay_3;

always @(posedge clk) begin
    rotated_delay_0 <= {rotated_q_b, rotated_i_b, rotated_q_a, rotated_i_a};
    rotated_delay_1 <= rotated_delay_0;
    rotated_delay_2 <= rotated_delay_1;
    rotated_delay_3 <= rotated_delay_2;
end

// word register
reg [59:0] word_data;
reg        word_valid;
reg        word_overhead;

always @(posedge clk) begin
    word_data <= {code_q_b, code_i_b, code_q_a, code_i_a, error_q_b, error_i_b, error_q_a, error_i_a, rotated_delay_3};
end

always @(posedge clk) begin
    if (rst) begin
        word_valid <= 1'b0;
        word_overhead <= 1'b0;
    end else begin
        word_valid <= valid;
        word_overhead <= overhead;
    end
end

assign word = {2'b00, word_overhead, word_valid, word_data};

endmodule
