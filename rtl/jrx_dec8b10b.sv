// ============================================================================
// jrx_dec8b10b.sv  8b/10b decoder with running disparity
// ============================================================================

module jrx_dec8b10b (
    input  logic [9:0] code_group,
    input  logic       disparity_in,
    output logic [7:0] data,
    output logic       control,
    output logic       disparity_error,
    output logic       not_in_table,
    output logic       disparity_out
);

    // Sub-blocks abcdei and fghj, first line bit on the left
    logic [5:0] six;
    logic [3:0] four;

    assign six  = {code_group[0], code_group[1], code_group[2],
                   code_group[3], code_group[4], code_group[5]};
    assign four = {code_group[6], code_group[7], code_group[8], code_group[9]};

    // 5b/6b table
    logic [4:0] value_five;
    logic       six_in_table;

    always_comb begin
        six_in_table = 1'b1;
        case (six)
            6'b100111, 6'b011000: value_five = 5'd0;
            6'b011101, 6'b100010: value_five = 5'd1;
            6'b101101, 6'b010010: value_five = 5'd2;
            6'b110001:            value_five = 5'd3;
            6'b110101, 6'b001010: value_five = 5'd4;
            6'b101001:            value_five = 5'd5;
            6'b011001:            value_five = 5'd6;
            6'b111000, 6'b000111: value_five = 5'd7;
            6'b111001, 6'b000110: value_five = 5'd8;
            6'b100101:            value_five = 5'd9;
            6'b010101:            value_five = 5'd10;
            6'b110100:            value_five = 5'd11;
            6'b001101:            value_five = 5'd12;
            6'b101100:            value_five = 5'd13;
            6'b011100:            value_five = 5'd14;
            6'b010111, 6'b101000: value_five = 5'd15;
            6'b011011, 6'b100100: value_five = 5'd16;
            6'b100011:            value_five = 5'd17;
            6'b010011:            value_five = 5'd18;
            6'b110010:            value_five = 5'd19;
            6'b001011:            value_five = 5'd20;
            6'b101010:            value_five = 5'd21;
            6'b011010:            value_five = 5'd22;
            6'b111010, 6'b000101: value_five = 5'd23;
            6'b110011, 6'b001100: value_five = 5'd24;
            6'b100110:            value_five = 5'd25;
            6'b010110:            value_five = 5'd26;
            6'b110110, 6'b001001: value_five = 5'd27;
            6'b001110:            value_five = 5'd28;
            6'b101110, 6'b010001: value_five = 5'd29;
            6'b011110, 6'b100001: value_five = 5'd30;
            6'b101011, 6'b010100: value_five = 5'd31;
            6'b001111, 6'b110000: value_five = 5'd28;
            default: begin
                value_five   = 5'd0;
                six_in_table = 1'b0;
            end
        endcase
    end

    // 3b/4b table. After 110000 (K28 in the RD+ column) fghj is decoded
    // inverted, because its neutral codes differ from those of the data table.
    logic       control_28;
    logic [3:0] four_table;
    logic [2:0] value_three;

    assign control_28 = (six == 6'b001111) | (six == 6'b110000);
    assign four_table = (six == 6'b110000) ? ~four : four;

    always_comb begin
        case (four_table)
            4'b0100, 4'b1011: value_three = 3'd0;
            4'b1001:          value_three = 3'd1;
            4'b0101:          value_three = 3'd2;
            4'b0011, 4'b1100: value_three = 3'd3;
            4'b0010, 4'b1101: value_three = 3'd4;
            4'b1010:          value_three = 3'd5;
            4'b0110:          value_three = 3'd6;
            default:          value_three = 3'd7;
        endcase
    end

    // Sub-block disparity. 000111 and 0011 end positive, 111000 and 1100
    // end negative, although all four are neutral.
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic       six_heavy;
    logic       six_light;
    logic       four_heavy;
    logic       four_light;
    logic       six_positive;
    logic       six_negative;
    logic       four_positive;
    logic       four_negative;

    assign six_ones  = 3'(six[0]) + 3'(six[1]) + 3'(six[2])
                     + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

    assign six_heavy  = six_ones > 3'd3;
    assign six_light  = six_ones < 3'd3;
    assign four_heavy = four_ones > 3'd2;
    assign four_light = four_ones < 3'd2;

    assign six_positive  = six_heavy | (six == 6'b000111);
    assign six_negative  = six_light | (six == 6'b111000);
    assign four_positive = four_heavy | (four == 4'b0011);
    assign four_negative = four_light | (four == 4'b1100);

    // Alternate D.x.A7 and K.x.7 codes
    logic alternate_low;
    logic alternate_high;
    logic control_seven;
    logic four_legal;

    assign alternate_low  = (six == 6'b100011) | (six == 6'b010011) | (six == 6'b001011);
    assign alternate_high = (six == 6'b110100) | (six == 6'b101100) | (six == 6'b011100);
    assign control_seven  = (six == 6'b111010) | (six == 6'b000101)
                          | (six == 6'b110110) | (six == 6'b001001)
                          | (six == 6'b101110) | (six == 6'b010001)
                          | (six == 6'b011110) | (six == 6'b100001);

    always_comb begin
        case (four)
            4'b0000, 4'b1111: four_legal = 1'b0;
            4'b0111:          four_legal = alternate_low | control_seven | control_28;
            4'b1000:          four_legal = alternate_high | control_seven | control_28;
            4'b1110:          four_legal = ~(alternate_low | control_28);
            4'b0001:          four_legal = ~(alternate_high | control_28);
            default:          four_legal = 1'b1;
        endcase
    end

    // Legal under each starting disparity
    logic after_six_minus;
    logic after_six_plus;
    logic legal_minus;
    logic legal_plus;

    assign after_six_minus = six_positive;
    assign after_six_plus  = ~six_negative;

    assign legal_minus = six_in_table & four_legal & ~six_light & (six != 6'b000111)
                       & (after_six_minus ? ~four_heavy & (four != 4'b1100)
                                          : ~four_light & (four != 4'b0011));
    assign legal_plus  = six_in_table & four_legal & ~six_heavy & (six != 6'b111000)
                       & (after_six_plus ? ~four_heavy & (four != 4'b1100)
                                         : ~four_light & (four != 4'b0011));

    // Outputs
    logic disparity_after_six;

    assign not_in_table    = ~(legal_minus | legal_plus);
    assign disparity_error = disparity_in ? (~legal_plus & legal_minus)
                                          : (~legal_minus & legal_plus);

    assign disparity_after_six = disparity_in ? after_six_plus : after_six_minus;
    assign disparity_out = four_positive | (~four_negative & disparity_after_six);

    assign data    = {value_three, value_five};
    assign control = ~not_in_table
                   & (control_28 | (control_seven & ((four == 4'b0111) | (four == 4'b1000))));

endmodule
