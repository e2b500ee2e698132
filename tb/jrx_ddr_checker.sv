// ============================================================================
// jrx_ddr_checker.sv  DDR pin checker for one link
// ============================================================================

`timescale 1ns/1ps

module jrx_ddr_checker #(
  parameter int LINK = 0
) (
  input  logic        out_clk,
  input  logic [31:0] out_data,
  input  logic        sync_n,

  // samples sent by the two transmitters of the link
  input  int          index0,
  input  logic [15:0] sample0,
  input  logic        corrupt0,
  input  logic        toggle0,
  input  int          epoch0,
  input  int          index1,
  input  logic [15:0] sample1,
  input  logic        corrupt1,
  input  logic        toggle1,
  input  int          epoch1,

  // multiframe counter of the bench: frame 0, phase 0 at t_zero
  input  real         t_zero,
  input  real         t_core,
  input  logic        counter_valid,
  input  logic        timing_on,

  // link configuration
  input  int          first_address,
  input  int          release_delay,
  input  int          sample_delay,
  input  int          latency_reference,
  input  int          training,
  input  logic [7:0]  train_pattern,

  input  int          restart_request,
  input  logic        checks_on,
  input  logic        ignore,
  input  logic        drop_allowed,
  input  int          phase_expected,
  input  logic        vectors_mode,
  input  string       vectors_file,

  output int          state,
  output int          good_frames,
  output int          errors,
  output int          first_edge,
  output int          latency,
  output int          starts,
  output int          clock_phase,
  output int          training_offset,
  output int          vectors_left
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DRAIN = 1;
  localparam int WAIT  = 2;
  localparam int RUN   = 3;
  localparam int DONE  = 4;

  localparam int DEPTH = 65536;
  localparam real TOLERANCE = 0.002;

  // ==========================================================================
  // Expected samples, by frame index of the current generation
  // ==========================================================================

  logic [15:0] expected_sample [2][DEPTH];
  int          expected_index  [2][DEPTH];
  int          expected_epoch  [2][DEPTH];
  logic        expected_corrupt [2][DEPTH];

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < DEPTH; i++) begin
        expected_index[lane][i] = -1;
        expected_epoch[lane][i] = -1;
        expected_sample[lane][i] = '0;
        expected_corrupt[lane][i] = 1'b0;
      end
    end
  end

  always @(toggle0) begin
    expected_sample[0][index0 % DEPTH] = sample0;
    expected_index[0][index0 % DEPTH] = index0;
    expected_epoch[0][index0 % DEPTH] = epoch0;
    expected_corrupt[0][index0 % DEPTH] = corrupt0;
  end

  always @(toggle1) begin
    expected_sample[1][index1 % DEPTH] = sample1;
    expected_index[1][index1 % DEPTH] = index1;
    expected_epoch[1][index1 % DEPTH] = epoch1;
    expected_corrupt[1][index1 % DEPTH] = corrupt1;
  end

  function automatic bit known(input int frame);
    if (frame < 0) return 0;
    return expected_index[0][frame % DEPTH] == frame && expected_epoch[0][frame % DEPTH] == epoch0
        && expected_index[1][frame % DEPTH] == frame && expected_epoch[1][frame % DEPTH] == epoch1;
  endfunction

  function automatic logic [31:0] expected(input int frame);
    return {expected_sample[1][frame % DEPTH], expected_sample[0][frame % DEPTH]};
  endfunction

  function automatic bit dont_care(input int frame);
    return expected_corrupt[0][frame % DEPTH] || expected_corrupt[1][frame % DEPTH];
  endfunction

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  logic [31:0] vectors [$];
  int          vector_start;
  int          vector_next;

  task automatic load_vectors();
    int          handle;
    string       line;
    logic [31:0] word;
    vectors.delete();
    handle = $fopen(vectors_file, "r");
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) vectors.push_back(word);
    end
    $fclose(handle);
    vector_start = 0;
    while (vector_start < vectors.size() && vectors[vector_start] == 32'h0) vector_start++;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int printed;

  function automatic void report(input string text);
    errors++;
    if (printed < 12) $display("ERROR %0.1f ns link %0d: %s", $realtime, LINK, text);
    printed++;
  endfunction

  function automatic int edge_of(input real t);
    return $rtoi($floor((t - t_zero) / t_core + 0.5));
  endfunction

  function automatic int wrap(input int value, input int modulus);
    int result = value % modulus;
    return (result < 0) ? result + modulus : result;
  endfunction

  function automatic int floor_half(input int value);
    return (value >= 0) ? value / 2 : -((1 - value) / 2);
  endfunction

  function automatic logic [31:0] pattern_word(input int word_index);
    logic [31:0] word;
    for (int b = 0; b < 32; b++) word[b] = train_pattern[(word_index + b) % 8];
    return word;
  endfunction

  // ==========================================================================
  // Data changes only halfway between out_clk edges
  // ==========================================================================

  real t_change;
  real t_clock_previous;
  logic timing_previous;

  initial begin
    t_change = -1.0;
    t_clock_previous = -1.0;
    timing_previous = 1'b0;
  end

  always @(out_data) begin
    if (timing_on) begin
      if (t_change >= 0.0 && $realtime > t_change + TOLERANCE) begin
        report($sformatf("out_data changed twice between out_clk edges (%0.3f and %0.3f ns)", t_change, $realtime));
      end
      t_change = $realtime;
    end
  end

  always @(out_clk) begin
    real t;
    t = $realtime;
    if (timing_on && timing_previous && t_change >= 0.0 && t_clock_previous >= 0.0) begin
      if (t_change <= t_clock_previous + TOLERANCE || t_change >= t - TOLERANCE
          || ((t - t_change) - (t_change - t_clock_previous) > TOLERANCE)
          || ((t_change - t_clock_previous) - (t - t_change) > TOLERANCE)) begin
        report($sformatf("out_data changed at %0.3f ns, not halfway between out_clk edges at %0.3f and %0.3f ns",
                         t_change, t_clock_previous, t));
      end
    end
    if (timing_on && timing_previous && counter_valid && t_clock_previous >= 0.0) begin
      if ((t - t_clock_previous) - 2.0 * t_core > TOLERANCE || 2.0 * t_core - (t - t_clock_previous) > TOLERANCE) begin
        report($sformatf("out_clk edges %0.3f ns apart, not two core periods", t - t_clock_previous));
      end
    end
    t_change = -1.0;
    t_clock_previous = t;
    timing_previous = timing_on;
  end

  always @(negedge timing_on) begin
    t_change = -1.0;
    t_clock_previous = -1.0;
  end

  // ==========================================================================
  // Frames at the out_clk edges
  // ==========================================================================

  int   frame_index;
  int   wait_epoch0;
  int   wait_epoch1;
  int   restart_seen;
  int   delay_in_effect;
  bit   sync_low_seen;

  initial begin
    state = WAIT;
    good_frames = 0;
    errors = 0;
    first_edge = 0;
    latency = -1;
    starts = 0;
    clock_phase = -1;
    training_offset = -1;
    vectors_left = -1;
    frame_index = 0;
    wait_epoch0 = 0;
    wait_epoch1 = 0;
    restart_seen = 0;
    delay_in_effect = 0;
    sync_low_seen = 0;
    printed = 0;
    vector_start = 0;
    vector_next = 0;
  end

  always @(negedge sync_n) sync_low_seen = 1;

  always @(restart_request) begin
    if (restart_request != restart_seen) begin
      restart_seen = restart_request;
      wait_epoch0 = epoch0;
      wait_epoch1 = epoch1;
      if (state == RUN) state = DRAIN;
      if (state == DONE) state = WAIT;
    end
  end

  always @(vectors_mode) begin
    if (vectors_mode) begin
      load_vectors();
      vector_next = vector_start;
      vectors_left = vectors.size() - vector_start;
    end
  end

  always @(out_clk) begin
    real         t;
    int          clock_edge;
    int          drive_edge;
    int          read_address;
    logic [31:0] frame;
    bit          rising;
    t = $realtime;
    frame = out_data;
    rising = (out_clk === 1'b1);
    if (checks_on && out_clk !== 1'bx) begin
      clock_edge = edge_of(t);
      drive_edge = clock_edge - 1;
      if (counter_valid && timing_on) begin
        if ((t - t_zero) / t_core - real'(clock_edge) > 0.001 || real'(clock_edge) - (t - t_zero) / t_core > 0.001) begin
          report($sformatf("out_clk edge at %0.3f ns is not on a core clock edge", t));
        end
        if (rising) begin
          clock_phase = wrap(clock_edge, 4);
          if (phase_expected >= 0 && clock_phase != phase_expected) begin
            report($sformatf("rising out_clk edge at core edge %0d mod 4 from the multiframe boundary, expected %0d",
                             clock_phase, phase_expected));
          end
        end
      end
      if (!ignore) check_frame(frame, rising, drive_edge);
    end
  end

  task automatic check_frame(input logic [31:0] frame, input bit rising, input int drive_edge);
    int word_index;

    // the bus is changing over between samples and pattern
    if (training == 2) begin
      if (state == RUN) frame_index++;
      return;
    end

    // Training pattern, indexed by a buffer read address. The word index is
    // taken from the frame address the pins would show, plus an offset that
    // the first word fixes: the specification does not say which pipeline
    // stage's read address counts, only that it is fixed and even at rising
    // out_clk edges.
    if (training != 0 && latency_reference >= 0 && counter_valid) begin
      word_index = wrap(floor_half(drive_edge - latency_reference) - release_delay, 8);
      if (wrap(drive_edge - latency_reference, 2) != 0) begin
        report("training word driven in phase 1 of the counter");
      end
      if (training_offset < 0) begin
        for (int offset = 0; offset < 8; offset++) begin
          if (frame === pattern_word(word_index + offset)) begin
            training_offset = offset;
            break;
          end
        end
      end
      if (training_offset >= 0) word_index = wrap(word_index + training_offset, 8);
      if (frame === pattern_word(word_index)) begin
        if (release_delay % 2 == 0 && rising != (word_index % 2 == 0)) report($sformatf("training word %0d on the wrong out_clk edge", word_index));
        if (state == RUN) frame_index++;
        return;
      end
      if (training == 1) begin
        report($sformatf("training word %0d is %08h, expected %08h", word_index, frame, pattern_word(word_index)));
        if (state == RUN) frame_index++;
        return;
      end
    end

    case (state)
      DRAIN: begin
        if (frame === 32'h0) begin
          state = WAIT;
        end else if (known(frame_index) && frame === expected(frame_index)) begin
          frame_index++;
        end else begin
          report($sformatf("frame %08h while the link restarts", frame));
        end
      end

      WAIT: begin
        if (frame !== 32'h0) begin
          if (vectors_mode) begin
            start_vectors(frame, drive_edge);
          end else if (epoch0 > wait_epoch0 && epoch1 > wait_epoch1 && known(0) && frame === expected(0)) begin
            state = RUN;
            frame_index = 1;
            delay_in_effect = sample_delay;
            sync_low_seen = 0;
            if (counter_valid) measure(drive_edge, 0);
            check_edge(rising, 0);
            good_frames++;
          end else begin
            report($sformatf("frame %08h before the first user frame %08h", frame, known(0) ? expected(0) : 32'h0));
          end
        end
      end

      RUN: begin
        if (vectors_mode) begin
          if (frame !== vectors[vector_next]) begin
            report($sformatf("model frame %0d is %08h, expected %08h", vector_next, frame, vectors[vector_next]));
          end else begin
            good_frames++;
          end
          vector_next++;
          vectors_left = vectors.size() - vector_next;
          if (vector_next >= vectors.size()) state = DONE;
        end else begin
          check_run(frame, rising);
        end
      end

      default: ;
    endcase
  endtask

  task automatic check_run(input logic [31:0] frame, input bit rising);
    int step;
    if (frame === 32'h0 && (drop_allowed || sync_low_seen)) begin
      state = WAIT;
      wait_epoch0 = epoch0;
      wait_epoch1 = epoch1;
      return;
    end
    if (!known(frame_index)) begin
      report($sformatf("frame %0d shown before its transmitter sent it", frame_index));
      frame_index++;
      return;
    end
    if (sample_delay != delay_in_effect && frame !== expected(frame_index)) begin
      step = sample_delay - delay_in_effect;
      if (known(frame_index - step) && frame === expected(frame_index - step)) begin
        frame_index -= step;
        delay_in_effect = sample_delay;
      end
    end
    if (frame === expected(frame_index) || dont_care(frame_index)) begin
      good_frames++;
    end else begin
      report($sformatf("frame %0d is %08h, expected %08h", frame_index, frame, expected(frame_index)));
    end
    check_edge(rising, frame_index);
    frame_index++;
  endtask

  // A rising edge marks a frame read from an even buffer address.
  task automatic check_edge(input bit rising, input int frame);
    int address;
    if (delay_in_effect % 2 != 0 || release_delay % 2 != 0) return;
    address = wrap(first_address + frame, 256);
    if (rising != (address % 2 == 0)) begin
      report($sformatf("frame from buffer address %0d on a %s out_clk edge", address, rising ? "rising" : "falling"));
    end
  endtask

  task automatic measure(input int drive_edge, input int frame);
    int release_edge;
    first_edge = drive_edge - 2 * frame;
    release_edge = 2 * wrap(first_address + release_delay, 256);
    latency = wrap(first_edge - release_edge - 2 * sample_delay, 512);
    starts++;
  endtask

  task automatic start_vectors(input logic [31:0] frame, input int drive_edge);
    if (vectors.size() == 0) begin
      report("model vectors missing");
      state = DONE;
      return;
    end
    if (frame !== vectors[vector_start]) begin
      report($sformatf("first model frame is %08h, expected %08h", frame, vectors[vector_start]));
      state = DONE;
      return;
    end
    measure(drive_edge, vector_start);
    vector_next = vector_start + 1;
    vectors_left = vectors.size() - vector_next;
    good_frames++;
    state = (vector_next >= vectors.size()) ? DONE : RUN;
  endtask

endmodule
