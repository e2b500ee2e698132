// ============================================================================
// jrx_ilas_check.sv  ILAS sequence check and configuration capture
// ============================================================================

module jrx_ilas_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frame_valid,
    input  logic [1:0]   frame_control,
    input  logic [15:0]  frame_octets,
    input  logic [7:0]   expect_did,
    input  logic [3:0]   expect_bid,
    input  logic [4:0]   expect_lid,
    output logic         user_data,
    output logic         last_frame,
    output logic [1:0]   sequence_error,
    output logic [1:0]   unexpected_control,
    output logic         config_mismatch,
    output logic         ilas_done,
    output logic         config_match,
    output logic [111:0] ilas_config
);

    // Frame position
    logic [4:0] frame_count;
    logic [1:0] multiframe_count;
    logic       ilas_frame;
    logic       first_frame;
    logic       second_multiframe;

    assign ilas_frame        = frame_valid & ~ilas_done;
    assign user_data         = frame_valid & ilas_done;
    assign first_frame       = frame_count == 5'd0;
    assign last_frame        = frame_count == 5'd31;
    assign second_multiframe = multiframe_count == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count      <= 5'd0;
            multiframe_count <= 2'd0;
            ilas_done        <= 1'b0;
        end else if (!frame_valid) begin
            frame_count      <= 5'd0;
            multiframe_count <= 2'd0;
            ilas_done        <= 1'b0;
        end else begin
            frame_count <= frame_count + 5'd1;
            if (last_frame) begin
                multiframe_count <= multiframe_count + 2'd1;
            end
            if (ilas_frame && last_frame && multiframe_count == 2'd3) begin
                ilas_done <= 1'b1;
            end
        end
    end

    // Sequence check
    logic [7:0] octet_0;
    logic [7:0] octet_1;
    logic       start_character;
    logic       link_character;
    logic       align_character;
    logic [1:0] broken;

    assign octet_0 = frame_octets[15:8];
    assign octet_1 = frame_octets[7:0];

    assign start_character = frame_control[0] & (octet_0 == 8'h1C);
    assign link_character  = frame_control[1] & (octet_1 == 8'h9C);
    assign align_character = frame_control[1] & (octet_1 == 8'h7C);

    always_comb begin
        broken[0] = first_frame ? ~start_character : frame_control[0];
        if (first_frame && second_multiframe) begin
            broken[1] = ~link_character;
        end else if (last_frame) begin
            broken[1] = ~align_character;
        end else begin
            broken[1] = frame_control[1];
        end
    end

    assign sequence_error     = ilas_frame ? broken : 2'b00;
    assign unexpected_control = ilas_frame ? (broken & frame_control) : 2'b00;

    // Configuration capture, frames 1 to 7 of the second multiframe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ilas_config <= '0;
        end else if (ilas_frame && second_multiframe) begin
            for (int slot = 0; slot < 7; slot++) begin
                if (frame_count == 5'(slot + 1)) begin
                    ilas_config[16 * slot +: 16] <= {octet_1, octet_0};
                end
            end
        end
    end

    // Configuration compare, in frame 8 of the second multiframe. FCHK is
    // checked against the sum of the expected fields, which equals the sum
    // of the received fields whenever every field matches. The fixed fields
    // add up to 67.
    logic [7:0] config_octet [14];
    logic [7:0] expected_checksum;
    logic       fields_match;
    logic       check_now;

    always_comb begin
        for (int index = 0; index < 14; index++) begin
            config_octet[index] = ilas_config[8 * index +: 8];
        end
    end

    assign expected_checksum = expect_did + 8'(expect_bid) + 8'(expect_lid) + 8'd67;

    assign fields_match = (config_octet[0] == expect_did)
                        & (config_octet[1] == {4'd0, expect_bid})
                        & (config_octet[2][6:0] == {2'b00, expect_lid})
                        & ({config_octet[3][7], config_octet[3][4:0]} == 6'b1_00001)
                        & (config_octet[4] == 8'd1)
                        & (config_octet[5][4:0] == 5'd31)
                        & (config_octet[6] == 8'd1)
                        & ({config_octet[7][7:6], config_octet[7][4:0]} == 7'b00_01111)
                        & (config_octet[8] == 8'h2F)
                        & (config_octet[9] == 8'h20)
                        & ({config_octet[10][7], config_octet[10][4:0]} == 6'b0_00000)
                        & (config_octet[13] == expected_checksum);

    assign check_now       = ilas_frame & second_multiframe & (frame_count == 5'd8);
    assign config_mismatch = check_now & ~fields_match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_match <= 1'b0;
        end else if (!frame_valid) begin
            config_match <= 1'b0;
        end else if (check_now) begin
            config_match <= fields_match;
        end
    end

endmodule
