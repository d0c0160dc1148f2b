// Four-state runs of the synthesized netlists from power-up through reset
`timescale 1ns / 1ps

// Partition alone, with its inputs made as the top makes them
module four_state_partition_tb;

parameter CYCLES = 420;
parameter RESET_CYCLES = 6;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg in_valid = 1'b1;
reg in_overhead = 1'b0;
reg [47:0] in_x = 48'd0;
reg [47:0] in_y = 48'd0;
wire [31:0] out_x_soft;
wire [31:0] out_y_soft;
wire [7:0] out_x_dec;
wire [7:0] out_y_dec;
wire [9:0] loop_perr_x;
wire [9:0] loop_perr_y;
wire adapt_grad_valid;
wire adapt_grad_update;
wire [37:0] adapt_grad_data;
wire [7:0] scan_out;

always #0.5714 clk = ~clk;

// top reset pipeline and divider
// Stages 1 and 2 and the divider's toggle start unknown, as in the top.
reg stage1_n;
reg stage2_n;
reg stage2_top_n;
reg reset;
reg toggle;
reg [5:0] window_count;
wire reset_any = ~stage1_n | ~stage2_top_n | ~stage2_n | reset;
wire clk_adapt;

always @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
    stage2_top_n <= stage1_n;
    reset <= ~stage2_top_n;
    toggle <= reset ? 1'b0 : ~toggle;
    window_count <= reset ? 6'd0 : window_count + 6'd1;
end

ICGx2_ASAP7_75t_R divider_gate (
    .CLK  (clk),
    .ENA  (toggle | reset_any),
    .SE   (1'b0),
    .GCLK (clk_adapt)
);

// Windows start at c0 + 64 W, c0 being the first cycle out of reset.
wire adapt_window = (reset === 1'b0) && (window_count === 6'd0);

iqse_partition dut (
    .clk               (clk),
    .clk_adapt         (clk_adapt),
    .rst_n             (stage2_n),
    .in_valid          (in_valid),
    .in_overhead       (in_overhead),
    .in_x              (in_x),
    .in_y              (in_y),
    .out_x_soft        (out_x_soft),
    .out_y_soft        (out_y_soft),
    .out_x_dec         (out_x_dec),
    .out_y_dec         (out_y_dec),
    .loop_perr_x       (loop_perr_x),
    .loop_perr_y       (loop_perr_y),
    .loop_sincos_x     ({9'd0, 9'd128}),
    .loop_sincos_y     ({9'd0, 9'd128}),
    .adapt_window      (adapt_window),
    .adapt_restart     (1'b0),
    .adapt_grad_valid  (adapt_grad_valid),
    .adapt_grad_update (adapt_grad_update),
    .adapt_grad_data   (adapt_grad_data),
    .adapt_tap_valid   (1'b0),
    .adapt_tap_data    (20'd0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
);

// stimulus
integer cycle;
integer seed = 11;
integer unknown_perr_x = 0, unknown_perr_y = 0, unknown_grad_valid = 0, unknown_grad_update = 0, unknown_scan_out = 0;
integer first_unknown = -1;
integer sends = 0, updates = 0;

// Outputs are read at the falling edge, from the first cycle with rst_n high.
task note_unknown(input unknown, inout integer count);
    begin
        if (unknown) begin
            count = count + 1;
            if (first_unknown < 0) first_unknown = cycle;
        end
    end
endtask

initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        @(negedge clk);
        if (cycle >= RESET_CYCLES) begin
            note_unknown(^loop_perr_x === 1'bx, unknown_perr_x);
            note_unknown(^loop_perr_y === 1'bx, unknown_perr_y);
            note_unknown(^adapt_grad_valid === 1'bx, unknown_grad_valid);
            note_unknown(^adapt_grad_update === 1'bx, unknown_grad_update);
            note_unknown(^scan_out === 1'bx, unknown_scan_out);
            if (adapt_grad_valid === 1'b1) sends = sends + 1;
            if (adapt_grad_update === 1'b1) updates = updates + 1;
        end
        rst_n = (cycle + 1 >= RESET_CYCLES);
        in_overhead = ($random(seed) % 16) == 0;
        in_x = {$random(seed), $random(seed)};
        in_y = {$random(seed), $random(seed)};
    end

    $display("four_state: partition, %0d cycles, rst_n low for %0d, checked from cycle %0d", CYCLES, RESET_CYCLES,
             RESET_CYCLES);
    $display("four_state: loop_perr_x unknown in %0d cycles", unknown_perr_x);
    $display("four_state: loop_perr_y unknown in %0d cycles", unknown_perr_y);
    $display("four_state: adapt_grad_valid unknown in %0d cycles (%0d words seen)", unknown_grad_valid, sends);
    $display("four_state: adapt_grad_update unknown in %0d cycles (%0d with update)", unknown_grad_update, updates);
    $display("four_state: scan_out unknown in %0d cycles", unknown_scan_out);
    if (first_unknown >= 0)
        $display("four_state: FAIL, first unknown output in cycle %0d", first_unknown);
    else if (sends == 0)
        $display("four_state: FAIL, no gradient word in the run");
    else
        $display("four_state: PASS");
    $finish;
end

endmodule


// Top with its four partitions
module four_state_top_tb;

parameter CYCLES = 420;
parameter RESET_CYCLES = 6;
parameter PACKET_INTERVAL = 8;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg rx_valid = 1'b1;
reg rx_overhead = 1'b0;
reg [119:0] rx_x = 120'd0;
reg [119:0] rx_y = 120'd0;
wire fec_valid;
wire fec_overhead;
wire [127:0] fec_x_soft;
wire [127:0] fec_y_soft;
wire [31:0] fec_x_dec;
wire [31:0] fec_y_dec;
wire [35:0] scan_out;

always #0.5714 clk = ~clk;

iqse dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_overhead  (rx_overhead),
    .rx_x         (rx_x),
    .rx_y         (rx_y),
    .fec_valid    (fec_valid),
    .fec_overhead (fec_overhead),
    .fec_x_soft   (fec_x_soft),
    .fec_y_soft   (fec_y_soft),
    .fec_x_dec    (fec_x_dec),
    .fec_y_dec    (fec_y_dec),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
);

wire [63:0] answer = {fec_y_soft[79:64], fec_y_soft[63:48], fec_x_soft[79:64], fec_x_soft[63:48]};

// packets
// Reads of the log are left out, since a word never written reads unknown.
reg [47:0] packet;
integer request = 0;

task next_packet;
    begin
        case (request % 8)
            0: packet = 48'd0;
            1: packet = {2'd2, 3'd1, 11'h000, 32'd0};
            2: packet = {2'd1, 3'd2, 11'h002, 32'h0000_0029};
            3: packet = {2'd2, 3'd3, 11'h002, 32'd0};
            4: packet = {2'd2, 3'd4, 11'h011, 32'd0};
            5: packet = {2'd2, 3'd5, 11'h020, 32'd0};
            6: packet = {2'd2, 3'd6, 11'h006, 32'd0};
            7: packet = {2'd3, 3'd7, 11'h3FF, 32'd0};
        endcase
        request = request + 1;
    end
endtask

integer cycle;
integer seed = 5;
integer unknown_valid = 0, unknown_overhead = 0, unknown_answer = 0, unknown_scan_out = 0;
integer first_unknown = -1;
integer valid_cycles = 0, answers = 0;

task note_unknown(input unknown, inout integer count);
    begin
        if (unknown) begin
            count = count + 1;
            if (first_unknown < 0) first_unknown = cycle;
        end
    end
endtask

initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        @(negedge clk);
        if (cycle >= RESET_CYCLES) begin
            note_unknown(fec_valid === 1'bx || fec_valid === 1'bz, unknown_valid);
            note_unknown(fec_overhead === 1'bx || fec_overhead === 1'bz, unknown_overhead);
            note_unknown(^scan_out === 1'bx, unknown_scan_out);
            if (fec_valid === 1'b1) valid_cycles = valid_cycles + 1;
            if (fec_valid === 1'b1 && fec_overhead === 1'b1) begin
                answers = answers + 1;
                note_unknown(^answer === 1'bx, unknown_answer);
                if (^answer === 1'bx)
                    $display("four_state: answer in cycle %0d reads %h", cycle, answer);
            end
        end

        rst_n = (cycle + 1 >= RESET_CYCLES);
        rx_x = {$random(seed), $random(seed), $random(seed), $random(seed)};
        rx_y = {$random(seed), $random(seed), $random(seed), $random(seed)};
        rx_overhead = (cycle % PACKET_INTERVAL) == PACKET_INTERVAL - 1;
        if (rx_overhead) begin
            next_packet;
            rx_x[59:48] = packet[11:0];
            rx_x[71:60] = packet[23:12];
            rx_y[59:48] = packet[35:24];
            rx_y[71:60] = packet[47:36];
        end
    end

    $display("four_state: top, %0d cycles, rst_n low for %0d, checked from cycle %0d", CYCLES, RESET_CYCLES,
             RESET_CYCLES);
    $display("four_state: fec_valid unknown in %0d cycles (%0d valid)", unknown_valid, valid_cycles);
    $display("four_state: fec_overhead unknown in %0d cycles", unknown_overhead);
    $display("four_state: answer unknown in %0d of %0d overhead cycles", unknown_answer, answers);
    $display("four_state: scan_out unknown in %0d cycles", unknown_scan_out);
    if (first_unknown >= 0)
        $display("four_state: FAIL, first unknown output in cycle %0d", first_unknown);
    else if (answers == 0)
        $display("four_state: FAIL, no answer in the run");
    else
        $display("four_state: PASS");
    $finish;
end

endmodule
