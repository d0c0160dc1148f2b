// One stage-2 reset register, kept as its own cell
// Flat synthesis merges flops that share an input, which would leave one
// register driving every level across the strip, so this module is kept.
(* keep_hierarchy *)
module iqse_reset_copy (
    input      clk,
    input      d,
    output reg q
);

always @(posedge clk) begin
    q <= d;
end

endmodule
