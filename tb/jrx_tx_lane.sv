// ============================================================================
// jrx_tx_lane.sv  JESD204B transmitter model of one lane
// ============================================================================

`timescale 1ns/1ps

module jrx_tx_lane #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        sync_n,
  output logic [19:0] rx_data,

  input  int          delay_frames,
  input  int          bit_offset,
  input  logic [7:0]  did,
  input  logic [3:0]  bid,
  input  logic [4:0]  lid,
  input  logic [7:0]  config_bits [14],
  input  logic        cgs_hold,
  input  logic        force_align,
  input  logic        line_invert,
  input  logic        playback,
  input  string       word_file,

  input  int          align_request,
  input  real         align_time,
  input  int          inject_request,
  input  int          inject_kind,

  output int          state,
  output int          epoch,
  output int          user_frames,
  output int          align_chars,
  output real         sync_seen_time,
  output real         ilas_start_time,
  output int          short_pulses,

  output int          user_index,
  output logic [15:0] user_sample,
  output logic        user_corrupt,
  output logic        user_toggle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STATE_CGS  = 0;
  localparam int STATE_ILAS = 1;
  localparam int STATE_DATA = 2;
  localparam int STATE_PLAY = 3;

  localparam int INJECT_DISPARITY  = 1;
  localparam int INJECT_NOT_IN_TABLE = 2;
  localparam int INJECT_CONTROL    = 3;
  localparam int INJECT_SYNC_LOSS  = 4;
  localparam int INJECT_ILAS_ORDER = 5;
  localparam int INJECT_SPACED     = 6;
  localparam int INJECT_BURST      = 7;
  localparam int INJECT_SPREAD     = 8;
  localparam int INJECT_NO_R       = 9;
  localparam int INJECT_SECOND     = 10;
  localparam int INJECT_FALSE_COMMA = 11;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  localparam int LINE_DEPTH = 1024;

  // Isolated not-in-table octets, by frame after the request and octet.
  // Four or more valid octets lie between two of them, and the uneven gaps
  // meet every phase of the receiver's run of valid octets.
  localparam int SPACED_COUNT = 7;
  localparam int SPACED_FRAME [SPACED_COUNT] = '{5, 13, 20, 24, 31, 35, 39};
  localparam int SPACED_OCTET [SPACED_COUNT] = '{0, 1, 1, 0, 0, 0, 0};

  // K28.5 in octet 0 of this many frames in a row
  localparam int BURST_FRAMES = 16;

  // SYNC~ is sampled once per octet, on both edges of the frame clock. A low
  // run of 19 octets (5 frames and 9 octets) is a synchronization request,
  // and a shorter one is an error report.
  localparam int REQUEST_OCTETS = 19;

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================

  // 5b/6b codes of the RD- column, written abcdei from the left
  function automatic logic [5:0] code6_minus(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes of the RD- column, written fghj from the left
  function automatic logic [3:0] code4_minus(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // 4b part of K28.y after 001111
  function automatic logic [3:0] code4_k28(input logic [2:0] y);
    case (y)
      3'd0: return 4'b0100;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b0011;
      3'd4: return 4'b0010;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1000;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  // Bit a of the code group goes to bit 0, the first bit on the line.
  function automatic logic [9:0] line_order(input logic [5:0] c6, input logic [3:0] c4);
    logic [9:0] code;
    for (int i = 0; i < 6; i++) code[i] = c6[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = c4[3 - i];
    return code;
  endfunction

  function automatic logic next_disparity(input logic [9:0] code, input logic rd);
    int count = ones(code);
    if (count > 5) return 1'b1;
    if (count < 5) return 1'b0;
    return rd;
  endfunction

  // rd is 0 for RD- and 1 for RD+; returns {rd after, code}
  function automatic logic [10:0] encode(input logic [7:0] octet, input logic k, input logic rd);
    logic [5:0] c6;
    logic [3:0] c4;
    logic       rd6;
    logic [4:0] x;
    logic [2:0] y;
    logic       alternate;
    logic [9:0] code;
    x = octet[4:0];
    y = octet[7:5];
    if (k) begin
      c6 = rd ? 6'b110000 : 6'b001111;
      c4 = rd ? ~code4_k28(y) : code4_k28(y);
    end else begin
      c6 = code6_minus(x);
      if (rd && ($countones(c6) != 3 || x == 5'd7)) c6 = ~c6;
      rd6 = ($countones(c6) == 3) ? rd : ~rd;
      alternate = (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20))
               || (rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      c4 = code4_minus(y, alternate);
      if (rd6 && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) c4 = ~c4;
    end
    code = line_order(c6, c4);
    return {next_disparity(code, rd), code};
  endfunction

  // ==========================================================================
  // Scrambler 1 + x^14 + x^15
  // ==========================================================================

  // state[0] holds the latest scrambled bit
  function automatic logic [30:0] scramble(input logic [14:0] state_in, input logic [15:0] data);
    logic [14:0] shift;
    logic [15:0] result;
    logic        bit_out;
    shift = state_in;
    for (int i = 15; i >= 0; i--) begin
      bit_out = data[i] ^ shift[13] ^ shift[14];
      shift = {shift[13:0], bit_out};
      result[i] = bit_out;
    end
    return {shift, result};
  endfunction

  // Data octet that scrambles to target from the given state
  function automatic logic [7:0] data_for(input logic [14:0] state_in, input logic [7:0] target);
    logic [14:0] shift;
    logic [7:0]  result;
    shift = state_in;
    for (int i = 7; i >= 0; i--) begin
      result[i] = target[i] ^ shift[13] ^ shift[14];
      shift = {shift[13:0], target[i]};
    end
    return result;
  endfunction

  function automatic logic [15:0] sample_value(input int frame, input int generation);
    logic [15:0] value;
    value = 16'((frame + 1) * 16'h0103 + LANE * 16'h1111 + generation * 16'h0777);
    if (value[15:8] == 8'h00 || value[7:0] == 8'h00) value = value | 16'h8001;
    return value;
  endfunction

  // ==========================================================================
  // Configuration octets
  // ==========================================================================

  // config_bits sets bits on top of the octets as sent. FCHK stays the sum
  // of the fields, because the receiver checks it against the fields.
  function automatic logic [7:0] config_octet(input int index);
    logic [7:0] checksum;
    logic [7:0] fields;
    checksum = did + 8'(bid) + 8'(lid) + 8'd67;
    case (index)
      0:  fields = did;
      1:  fields = {4'd0, bid};
      2:  fields = {3'd0, lid};
      3:  fields = 8'h81;
      4:  fields = 8'h01;
      5:  fields = 8'h1F;
      6:  fields = 8'h01;
      7:  fields = 8'h0F;
      8:  fields = 8'h2F;
      9:  fields = 8'h20;
      10: fields = 8'h00;
      11: fields = 8'h00;
      12: fields = 8'h00;
      default: fields = checksum;
    endcase
    return fields | config_bits[index];
  endfunction

  // ==========================================================================
  // Frame generation
  // ==========================================================================

  logic [19:0] line_words [0:LINE_DEPTH-1];
  logic [19:0] file_words [$];
  logic [19:0] previous_word;
  logic [19:0] next_output;
  logic [14:0] scrambler;
  logic        disparity;
  int          lmfc;
  int          multiframes;
  int          ilas_frame;
  int          frame_number;
  int          sync_low_octets;
  logic        seen_high;
  int          write_index;
  int          delay_applied;
  int          align_seen;
  int          inject_seen;
  int          inject_pending;
  int          inject_frame;
  int          play_words;
  int          inject_countdown;
  int          spaced_index;
  int          spaced_frame;
  int          repeat_left;
  int          repeat_kind;
  logic        ilas_fault;
  logic        ilas_no_r;
  logic        false_comma;
  logic        cgs_started;
  logic        file_loaded;
  logic        started;

  initial begin
    rx_data = '0;
    previous_word = '0;
    next_output = '0;
    scrambler = '0;
    disparity = 1'b0;
    lmfc = 0;
    multiframes = 0;
    ilas_frame = 0;
    frame_number = 0;
    sync_low_octets = 0;
    seen_high = 1'b0;
    write_index = 0;
    delay_applied = 0;
    align_seen = 0;
    inject_seen = 0;
    inject_pending = 0;
    inject_countdown = 0;
    spaced_index = SPACED_COUNT;
    spaced_frame = 0;
    repeat_left = 0;
    repeat_kind = 0;
    ilas_fault = 1'b0;
    ilas_no_r = 1'b0;
    false_comma = 1'b0;
    cgs_started = 1'b0;
    file_loaded = 1'b0;
    started = 1'b0;
    state = STATE_CGS;
    epoch = 0;
    user_frames = 0;
    align_chars = 0;
    inject_frame = -1;
    sync_seen_time = -1.0;
    ilas_start_time = -1.0;
    short_pulses = 0;
    play_words = 0;
    user_index = 0;
    user_sample = '0;
    user_corrupt = 1'b0;
    user_toggle = 1'b0;
    for (int i = 0; i < LINE_DEPTH; i++) line_words[i] = '0;
  end

  // One word a line in hex; lines starting with // are comments
  task automatic load_words();
    int          handle;
    string       line;
    logic [19:0] word;
    handle = $fopen(word_file, "r");
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) file_words.push_back(word);
    end
    $fclose(handle);
  endtask

  // Two code groups of one frame
  logic [9:0] group0;
  logic [9:0] group1;

  task automatic emit(input logic [7:0] octet0, input logic k0, input logic [7:0] octet1, input logic k1);
    logic [10:0] coded;
    coded = encode(octet0, k0, disparity);
    group0 = coded[9:0];
    disparity = coded[10];
    coded = encode(octet1, k1, disparity);
    group1 = coded[9:0];
    disparity = coded[10];
  endtask

  // A 6b block of disparity 2 followed by a 4b block of the opposite
  // disparity: not in the table, and it leaves the running disparity alone.
  function automatic logic [9:0] invalid_group(input logic rd);
    return rd ? line_order(6'b000011, 4'b1011) : line_order(6'b111100, 4'b0100);
  endfunction

  // D3.0 with the 4b block from the wrong column: a disparity error that
  // leaves the running disparity where it was.
  function automatic logic [9:0] wrong_column_d3_0(input logic rd);
    return rd ? line_order(6'b110001, 4'b1011) : line_order(6'b110001, 4'b0100);
  endfunction

  // Scrambler state after one more octet
  function automatic logic [14:0] advance(input logic [14:0] state_in, input logic [7:0] octet);
    logic [14:0] shift;
    logic        bit_out;
    shift = state_in;
    for (int i = 7; i >= 0; i--) begin
      bit_out = octet[i] ^ shift[13] ^ shift[14];
      shift = {shift[13:0], bit_out};
    end
    return shift;
  endfunction

  task automatic emit_first(input logic [7:0] octet0, input logic k0);
    logic [10:0] coded;
    coded = encode(octet0, k0, disparity);
    group0 = coded[9:0];
    disparity = coded[10];
  endtask

  task automatic emit_second(input logic [7:0] octet1, input logic k1);
    logic [10:0] coded;
    coded = encode(octet1, k1, disparity);
    group1 = coded[9:0];
    disparity = coded[10];
  endtask

  task automatic sample_sync();
    if (sync_n === 1'b0) begin
      sync_low_octets++;
    end else begin
      if (sync_low_octets > 0 && sync_low_octets < REQUEST_OCTETS) short_pulses++;
      sync_low_octets = 0;
    end
  endtask

  always @(posedge rx_clk) begin
    logic [30:0] scrambled;
    logic [15:0] sample;
    logic [7:0]  octet0;
    logic [7:0]  octet1;
    logic        k1;
    logic [19:0] word;
    logic [19:0] shifted;
    logic        corrupt;
    int          offset;
    int          delay;
    int          frame;
    int          block;

    // multiframe clock, aligned to SYSREF by the bench
    if (align_request != align_seen && $realtime >= align_time - 0.001) begin
      lmfc = 0;
      align_seen = align_request;
    end else begin
      lmfc = (lmfc + 1) % 32;
    end
    if (lmfc == 0) multiframes++;

    if (inject_request != inject_seen) begin
      inject_seen = inject_request;
      case (inject_kind)
        INJECT_ILAS_ORDER: ilas_fault = 1'b1;
        INJECT_NO_R:       ilas_no_r = 1'b1;
        INJECT_FALSE_COMMA: false_comma = 1'b1;
        INJECT_SPACED: begin
          spaced_index = 0;
          spaced_frame = 0;
        end
        INJECT_BURST: begin
          repeat_left = BURST_FRAMES;
          repeat_kind = INJECT_CONTROL;
        end
        INJECT_SPREAD: begin
          repeat_left = 3;
          repeat_kind = INJECT_NOT_IN_TABLE;
        end
        default: inject_pending = inject_kind;
      endcase
    end

    if (state == STATE_CGS && seen_high && lmfc == 0) begin
      state = playback ? STATE_PLAY : STATE_ILAS;
      ilas_frame = 0;
      play_words = 0;
      ilas_start_time = $realtime;
    end

    corrupt = 1'b0;
    case (state)
      STATE_CGS: begin
        if (cgs_hold) begin
          // no comma and no valid code group: every lane falls back to CS_INIT
          group0 = invalid_group(disparity);
          group1 = invalid_group(disparity);
        end else begin
          cgs_started = 1'b1;
          emit(K28_5, 1'b1, K28_5, 1'b1);
        end
      end

      STATE_ILAS: begin
        frame = ilas_frame % 32;
        block = ilas_frame / 32;
        octet0 = 8'(ilas_frame * 2);
        octet1 = 8'(ilas_frame * 2 + 1);
        if (block == 1 && frame >= 1 && frame <= 7) begin
          octet0 = config_octet(2 * (frame - 1));
          octet1 = config_octet(2 * (frame - 1) + 1);
        end
        if (frame == 0 && block == 1) begin
          emit(K28_0, 1'b1, K28_4, 1'b1);
        end else if (frame == 0 && block == 2 && ilas_fault) begin
          // /Q/ in the third multiframe as well
          emit(K28_0, 1'b1, K28_4, 1'b1);
          ilas_fault = 1'b0;
        end else if (frame == 0 && block == 2 && ilas_no_r) begin
          // a data octet where /R/ belongs
          emit(octet0, 1'b0, octet1, 1'b0);
          ilas_no_r = 1'b0;
        end else if (frame == 0) begin
          emit(K28_0, 1'b1, octet1, 1'b0);
        end else if (frame == 31) begin
          emit(octet0, 1'b0, K28_3, 1'b1);
        end else begin
          emit(octet0, 1'b0, octet1, 1'b0);
        end
        ilas_frame++;
        if (ilas_frame == 128) begin
          state = STATE_DATA;
          scrambler = '0;
          frame_number = 0;
          inject_frame = -1;
          epoch++;
        end
      end

      STATE_DATA: begin
        sample = sample_value(frame_number, epoch);

        // scheduled faults
        if (repeat_left > 0) begin
          inject_pending = repeat_kind;
          repeat_left--;
        end
        if (spaced_index < SPACED_COUNT) begin
          if (spaced_frame == SPACED_FRAME[spaced_index]) begin
            inject_pending = (SPACED_OCTET[spaced_index] == 0) ? INJECT_NOT_IN_TABLE : INJECT_SECOND;
            spaced_index++;
          end
          spaced_frame++;
        end

        // engineered octets: /F/ and /A/ in every run, D3.0 for a disparity error
        if (false_comma && sync_low_octets > 0) begin
          // Each leftover frame after a request carries D20.1 and K28.7 in
          // RD-, and the end of K28.7 with the start of D20.1 reads as a K28.5
          // five bits late. D0.1 takes the running disparity from RD+ to RD-.
          sample[15:8] = data_for(scrambler, disparity ? 8'h20 : 8'h34);
          sample[7:0] = data_for(advance(scrambler, sample[15:8]), 8'hFC);
        end else if (inject_pending == INJECT_DISPARITY) begin
          sample[15:8] = data_for(scrambler, 8'h03);
        end else if (force_align && inject_pending == 0 && inject_countdown == 0) begin
          if (lmfc == 31 && multiframes % 3 == 0) begin
            sample[7:0] = data_for(advance(scrambler, sample[15:8]), 8'h7C);
          end else if (frame_number % 7 == 3) begin
            sample[7:0] = data_for(advance(scrambler, sample[15:8]), 8'hFC);
          end
        end

        scrambled = scramble(scrambler, sample);
        scrambler = scrambled[30:16];
        octet0 = scrambled[15:8];
        octet1 = scrambled[7:0];
        k1 = 1'b0;
        if ((lmfc == 31 && octet1 == 8'h7C) || octet1 == 8'hFC) begin
          k1 = 1'b1;
          align_chars++;
        end

        if (inject_pending != 0) inject_frame = frame_number;
        case (inject_pending)
          INJECT_DISPARITY: begin
            group0 = wrong_column_d3_0(disparity);
            emit_second(octet1, k1);
            corrupt = 1'b1;
          end
          INJECT_NOT_IN_TABLE: begin
            group0 = invalid_group(disparity);
            emit_second(octet1, k1);
            corrupt = 1'b1;
          end
          INJECT_CONTROL: begin
            emit(K28_5, 1'b1, octet1, k1);
            corrupt = 1'b1;
          end
          INJECT_SECOND: begin
            emit_first(octet0, 1'b0);
            group1 = invalid_group(disparity);
            if (k1) align_chars--;
            corrupt = 1'b1;
          end
          INJECT_SYNC_LOSS: begin
            group0 = invalid_group(disparity);
            group1 = invalid_group(disparity);
            inject_countdown = 1;
            corrupt = 1'b1;
          end
          default: begin
            if (inject_countdown > 0) begin
              group0 = invalid_group(disparity);
              emit_second(octet1, k1);
              inject_countdown = 0;
              corrupt = 1'b1;
            end else begin
              emit(octet0, 1'b0, octet1, k1);
            end
          end
        endcase
        inject_pending = 0;

        user_index <= frame_number;
        user_sample <= sample;
        user_corrupt <= corrupt || (inject_frame >= 0 && frame_number == inject_frame + 1);
        user_toggle <= ~user_toggle;
        frame_number++;
        user_frames++;
      end

      default: begin
        if (!file_loaded) begin
          load_words();
          file_loaded = 1'b1;
        end
        if (play_words < file_words.size()) begin
          group0 = file_words[play_words][9:0];
          group1 = file_words[play_words][19:10];
          disparity = next_disparity(group1, next_disparity(group0, disparity));
          play_words++;
        end else begin
          // valid data after the file, so the link stays free of errors
          emit(8'hB5, 1'b0, 8'hB5, 1'b0);
        end
      end
    endcase

    word = {group1, group0};

    // line: bit offset, then whole-frame delay
    offset = bit_offset;
    if (!started) previous_word = word;
    started = 1'b1;
    shifted = (offset == 0) ? word : 20'((word << offset) | (previous_word >> (20 - offset)));
    previous_word = word;
    // A new delay refills the line with the current word, so the receiver
    // sees one splice and never words replayed from before the change.
    if (delay_frames != delay_applied) begin
      for (int i = 0; i < LINE_DEPTH; i++) line_words[i] = (offset == 0) ? word : 20'((word << offset) | (word >> (20 - offset)));
      delay_applied = delay_frames;
    end
    line_words[write_index] = shifted;
    delay = (delay_frames < 0) ? 0 : (delay_frames >= LINE_DEPTH) ? LINE_DEPTH - 1 : delay_frames;
    next_output = line_words[(write_index - delay + LINE_DEPTH) % LINE_DEPTH];
    write_index = (write_index + 1) % LINE_DEPTH;

    // SYNC~ sampled for the next frame
    sample_sync();
    if (sync_low_octets >= REQUEST_OCTETS) begin
      if (state != STATE_CGS) begin
        cgs_started = 1'b0;
        false_comma = 1'b0;
        if (playback) disparity = 1'b0;
      end
      state = STATE_CGS;
      seen_high = 1'b0;
    end
    if (state == STATE_CGS && sync_n === 1'b1 && !seen_high && cgs_started) begin
      seen_high = 1'b1;
      sync_seen_time = $realtime;
    end
  end

  // Data change half a lane period after the capture edge. line_invert
  // stands for swapped P and N wires and acts on whole words.
  always @(negedge rx_clk) begin
    rx_data <= line_invert ? ~next_output : next_output;
    sample_sync();
  end

endmodule
