// Sine and cosine of a phase index, 128 is 1.0
module iqse_sincos_table (
    input      [7:0] index,
    output     [8:0] sine,
    output     [8:0] cosine
);

reg  [7:0] sine_quarter;
reg  [7:0] cosine_quarter;
wire [8:0] sine_positive;
wire [8:0] cosine_positive;
wire [1:0] quadrant;

// First quadrant, round(128 sin) and round(128 cos) of 2 pi i / 256
always @(*) begin
    case (index[5:0])
        6'd0: sine_quarter = 8'd0;
        6'd1: sine_quarter = 8'd3;
        6'd2: sine_quarter = 8'd6;
        6'd3: sine_quarter = 8'd9;
        6'd4: sine_quarter = 8'd13;
        6'd5: sine_quarter = 8'd16;
        6'd6: sine_quarter = 8'd19;
        6'd7: sine_quarter = 8'd22;
        6'd8: sine_quarter = 8'd25;
        6'd9: sine_quarter = 8'd28;
        6'd10: sine_quarter = 8'd31;
        6'd11: sine_quarter = 8'd34;
        6'd12: sine_quarter = 8'd37;
        6'd13: sine_quarter = 8'd40;
        6'd14: sine_quarter = 8'd43;
        6'd15: sine_quarter = 8'd46;
        6'd16: sine_quarter = 8'd49;
        6'd17: sine_quarter = 8'd52;
        6'd18: sine_quarter = 8'd55;
        6'd19: sine_quarter = 8'd58;
        6'd20: sine_quarter = 8'd60;
        6'd21: sine_quarter = 8'd63;
        6'd22: sine_quarter = 8'd66;
        6'd23: sine_quarter = 8'd68;
        6'd24: sine_quarter = 8'd71;
        6'd25: sine_quarter = 8'd74;
        6'd26: sine_quarter = 8'd76;
        6'd27: sine_quarter = 8'd79;
        6'd28: sine_quarter = 8'd81;
        6'd29: sine_quarter = 8'd84;
        6'd30: sine_quarter = 8'd86;
        6'd31: sine_quarter = 8'd88;
        6'd32: sine_quarter = 8'd91;
        6'd33: sine_quarter = 8'd93;
        6'd34: sine_quarter = 8'd95;
        6'd35: sine_quarter = 8'd97;
        6'd36: sine_quarter = 8'd99;
        6'd37: sine_quarter = 8'd101;
        6'd38: sine_quarter = 8'd103;
        6'd39: sine_quarter = 8'd105;
        6'd40: sine_quarter = 8'd106;
        6'd41: sine_quarter = 8'd108;
        6'd42: sine_quarter = 8'd110;
        6'd43: sine_quarter = 8'd111;
        6'd44: sine_quarter = 8'd113;
        6'd45: sine_quarter = 8'd114;
        6'd46: sine_quarter = 8'd116;
        6'd47: sine_quarter = 8'd117;
        6'd48: sine_quarter = 8'd118;
        6'd49: sine_quarter = 8'd119;
        6'd50: sine_quarter = 8'd121;
        6'd51: sine_quarter = 8'd122;
        6'd52: sine_quarter = 8'd122;
        6'd53: sine_quarter = 8'd123;
        6'd54: sine_quarter = 8'd124;
        6'd55: sine_quarter = 8'd125;
        6'd56: sine_quarter = 8'd126;
        6'd57: sine_quarter = 8'd126;
        6'd58: sine_quarter = 8'd127;
        6'd59: sine_quarter = 8'd127;
        6'd60: sine_quarter = 8'd127;
        6'd61: sine_quarter = 8'd128;
        6'd62: sine_quarter = 8'd128;
        6'd63: sine_quarter = 8'd128;
    endcase
end

always @(*) begin
    case (index[5:0])
        6'd0: cosine_quarter = 8'd128;
        6'd1: cosine_quarter = 8'd128;
        6'd2: cosine_quarter = 8'd128;
        6'd3: cosine_quarter = 8'd128;
        6'd4: cosine_quarter = 8'd127;
        6'd5: cosine_quarter = 8'd127;
        6'd6: cosine_quarter = 8'd127;
        6'd7: cosine_quarter = 8'd126;
        6'd8: cosine_quarter = 8'd126;
        6'd9: cosine_quarter = 8'd125;
        6'd10: cosine_quarter = 8'd124;
        6'd11: cosine_quarter = 8'd123;
        6'd12: cosine_quarter = 8'd122;
        6'd13: cosine_quarter = 8'd122;
        6'd14: cosine_quarter = 8'd121;
        6'd15: cosine_quarter = 8'd119;
        6'd16: cosine_quarter = 8'd118;
        6'd17: cosine_quarter = 8'd117;
        6'd18: cosine_quarter = 8'd116;
        6'd19: cosine_quarter = 8'd114;
        6'd20: cosine_quarter = 8'd113;
        6'd21: cosine_quarter = 8'd111;
        6'd22: cosine_quarter = 8'd110;
        6'd23: cosine_quarter = 8'd108;
        6'd24: cosine_quarter = 8'd106;
        6'd25: cosine_quarter = 8'd105;
        6'd26: cosine_quarter = 8'd103;
        6'd27: cosine_quarter = 8'd101;
        6'd28: cosine_quarter = 8'd99;
        6'd29: cosine_quarter = 8'd97;
        6'd30: cosine_quarter = 8'd95;
        6'd31: cosine_quarter = 8'd93;
        6'd32: cosine_quarter = 8'd91;
        6'd33: cosine_quarter = 8'd88;
        6'd34: cosine_quarter = 8'd86;
        6'd35: cosine_quarter = 8'd84;
        6'd36: cosine_quarter = 8'd81;
        6'd37: cosine_quarter = 8'd79;
        6'd38: cosine_quarter = 8'd76;
        6'd39: cosine_quarter = 8'd74;
        6'd40: cosine_quarter = 8'd71;
        6'd41: cosine_quarter = 8'd68;
        6'd42: cosine_quarter = 8'd66;
        6'd43: cosine_quarter = 8'd63;
        6'd44: cosine_quarter = 8'd60;
        6'd45: cosine_quarter = 8'd58;
        6'd46: cosine_quarter = 8'd55;
        6'd47: cosine_quarter = 8'd52;
        6'd48: cosine_quarter = 8'd49;
        6'd49: cosine_quarter = 8'd46;
        6'd50: cosine_quarter = 8'd43;
        6'd51: cosine_quarter = 8'd40;
        6'd52: cosine_quarter = 8'd37;
        6'd53: cosine_quarter = 8'd34;
        6'd54: cosine_quarter = 8'd31;
        6'd55: cosine_quarter = 8'd28;
        6'd56: cosine_quarter = 8'd25;
        6'd57: cosine_quarter = 8'd22;
        6'd58: cosine_quarter = 8'd19;
        6'd59: cosine_quarter = 8'd16;
        6'd60: cosine_quarter = 8'd13;
        6'd61: cosine_quarter = 8'd9;
        6'd62: cosine_quarter = 8'd6;
        6'd63: cosine_quarter = 8'd3;
    endcase
end

// Other quadrants by symmetry
assign quadrant = index[7:6];
assign sine_positive = {1'b0, sine_quarter};
assign cosine_positive = {1'b0, cosine_quarter};

assign sine = quadrant == 2'd0 ? sine_positive
            : quadrant == 2'd1 ? cosine_positive
            : quadrant == 2'd2 ? -sine_positive
            : -cosine_positive;

assign cosine = quadrant == 2'd0 ? cosine_positive
              : quadrant == 2'd1 ? -sine_positive
              : quadrant == 2'd2 ? -cosine_positive
              : sine_positive;

endmodule
