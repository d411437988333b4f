// ============================================================================
// search_control_tb.sv   Search sequencer testbench with unit models
// ============================================================================

`timescale 1ns/1ps

module search_control_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int FRAME_LENGTH   = 2400;
  localparam int HALF_FRAME     = 1200;
  localparam int CAPTURE_LENGTH = 244;
  localparam int HOLD_DISTANCE  = 958;
  localparam int WINDOW_LENGTH  = 240;
  localparam int MAX_PASSES     = 32;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

  logic        cmd_valid      = 1'b0;
  logic        cmd_start      = 1'b0;
  logic        cmd_stop       = 1'b0;
  logic [23:0] cmd_config     = '0;
  logic [24:0] cmd_cell_range = '0;
  logic        sts_valid;
  logic        sts_ready      = 1'b1;
  logic [1:0]  sts_end_code;
  logic [4:0]  sts_passes;
  logic [31:0] sts_pass_cycles;
  logic        busy;
  logic        accepted       = 1'b0;
  logic        cap_en;
  logic [1:0]  lock;
  logic        cap_done       = 1'b0;
  logic [7:0]  cap_frame      = '0;
  logic [11:0] cap_position   = '0;
  logic        win_done       = 1'b0;
  logic        prod_start;
  logic        prod_bank;
  logic        prod_use_prev;
  logic        prod_done      = 1'b0;
  logic        comb_start;
  logic        comb_done      = 1'b0;
  logic [39:0] freq40         = '0;
  logic [19:0] rate20         = '0;
  logic        f256_start;
  logic        f256_bank;
  logic        f256_done      = 1'b0;
  logic [2:0]  start_offset   = '0;
  logic        nsss_start;
  logic        nsss_done      = 1'b0;
  logic [11:0] win_position;
  logic [7:0]  win_frame;
  logic        win_pend;
  logic        win_take;
  logic [39:0] win_freq;
  logic [19:0] win_rate;
  logic        pass_start;
  logic [8:0]  first_cell;
  logic [8:0]  last_cell;
  logic [1:0]  rrot;
  logic        first_pass;
  logic        last_pass;
  logic [4:0]  scale;
  logic        pass_done      = 1'b0;
  logic [31:0] pass_cycles    = '0;
  logic        pp_clear;
  logic        pp_emit;
  logic [19:0] pp_freq;
  logic [15:0] pp_rate;
  logic        pp_emit_ready  = 1'b1;

  search_control u_dut (.*);

  always #(6.6665) clk = ~clk;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // Frame positions
  // --------------------------------------------------------------------------
  // A mark is {position, frame} of the frame counter
  function automatic logic [19:0] later(input logic [19:0] mark, input int distance);
    int          position;
    logic [7:0]  frame;
    position = int'(mark[19:8]) + distance;
    frame    = mark[7:0];
    if (position >= FRAME_LENGTH) begin
      position -= FRAME_LENGTH;
      frame    += 8'd1;
    end
    return {12'(position), frame};
  endfunction

  // --------------------------------------------------------------------------
  // Model settings
  // --------------------------------------------------------------------------
  // strobe_pos holds the strobe position in each frame of the counter; a
  // strobe at 1200 or later gives a capture of the next frame number.
  int          strobe_pos [0:255];
  int          prod_cycles  = 300;
  int          comb_cycles  = 40;
  int          f256_cycles  = 1500;
  int          nsss_cycles  = 700;
  int          pass_length  = 600;
  bit          stream_on    = 1'b1;
  bit          result_hold  = 1'b0;

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  int          position     = 0;
  logic [7:0]  frame        = 8'd0;
  bit          capturing    = 1'b0;
  int          cap_count    = 0;
  logic [7:0]  cap_frame_m  = 8'd0;
  logic [11:0] cap_pos_m    = '0;
  logic [19:0] cap_hold_m   = '0;
  int          window_left  = 0;
  int          prod_left    = 0;
  int          comb_left    = 0;
  int          f256_left    = 0;
  int          nsss_left    = 0;
  int          pass_left    = 0;
  int          f256_read    = 0;
  int          buffer_state = 0;   // 0 empty, 1 window being written, 2 window complete
  logic [7:0]  buffer_frame = 8'd0;
  logic [7:0]  dec_frame_m  = 8'd0;
  logic [19:0] dec_hold_m   = '0;
  logic signed [2:0] offset_m = '0;
  bit          window_armed = 1'b0;
  bit          store_filled = 1'b0;
  logic [7:0]  store_frame  = 8'd0;
  logic [7:0]  pass_frame_m = 8'd0;
  logic [39:0] freq_of [0:255];
  logic [19:0] rate_of [0:255];
  int          sts_hold     = 0;
  longint      cycle        = 0;
  int          stall_run    = 0;

  // reference chain of the captures
  bit          ref_last_valid = 1'b0;
  logic [7:0]  ref_last_frame = 8'd0;
  logic [11:0] ref_last_pos   = '0;
  bit          ref_prod_valid = 1'b0;
  logic [7:0]  ref_prod_frame = 8'd0;
  bit          ref_pending    = 1'b0;
  logic        ref_bank       = 1'b0;
  logic        ref_use_prev   = 1'b0;
  logic [7:0]  ref_frame      = 8'd0;
  logic [19:0] ref_hold       = '0;
  logic [7:0]  prod_frame_m   = 8'd0;
  logic [19:0] prod_hold_m    = '0;

  // per-search results
  int          pass_count     = 0;
  logic [7:0]  pass_frame  [0:MAX_PASSES-1];
  logic [1:0]  pass_rrot   [0:MAX_PASSES-1];
  logic        pass_first  [0:MAX_PASSES-1];
  logic        pass_last   [0:MAX_PASSES-1];
  int          clear_count    = 0;
  int          emit_count     = 0;
  logic [19:0] emit_freq      = '0;
  logic [15:0] emit_rate      = '0;
  int          end_count      = 0;
  logic [1:0]  end_code       = '0;
  logic [4:0]  end_passes     = '0;
  logic [31:0] end_cycles     = '0;
  int          start_count    = 0;
  int          comb_count     = 0;

  task automatic clear_results();
    pass_count  = 0;
    clear_count = 0;
    emit_count  = 0;
    end_count   = 0;
    start_count = 0;
    comb_count  = 0;
    ref_last_valid = 1'b0;
    ref_prod_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Stream, history and unit models
  // --------------------------------------------------------------------------
  // One sample per cycle unless a stall rule of the stream applies.
  always @(posedge clk) begin
    bit          strobe;
    bit          stall;
    bit          marked;
    bit          window_sample;
    bit          fft_busy;
    bit          write_bank_valid;
    logic        write_bank;

    cycle++;
    cap_done  <= 1'b0;
    win_done  <= 1'b0;
    accepted  <= 1'b0;
    prod_done <= 1'b0;
    comb_done <= 1'b0;
    f256_done <= 1'b0;
    nsss_done <= 1'b0;
    pass_done <= 1'b0;

    if (!rst_n) begin
      capturing    = 1'b0;
      window_left  = 0;
      window_armed = 1'b0;
      prod_left    = 0;
      comb_left    = 0;
      f256_left    = 0;
      f256_read    = 0;
      nsss_left    = 0;
      pass_left    = 0;
      buffer_state = 0;
      store_filled = 1'b0;
      ref_pending  = 1'b0;
    end else begin
      fft_busy = (f256_left > 0) || (nsss_left > 0);

      // ---- stream ----
      strobe = stream_on && (strobe_pos[frame] == position);
      stall  = !stream_on;
      marked = win_position == 12'(position) && win_frame == frame;
      if (strobe && cap_en && !capturing && (lock[frame[0] ^ (position >= HALF_FRAME)] || cap_done))
        stall = 1'b1;
      if (marked && win_pend) stall = 1'b1;
      window_sample = (window_left > 0) || (marked && win_take);
      if (window_sample && fft_busy) stall = 1'b1;
      if (!cap_en) capturing = 1'b0;

      stall_run = stall ? stall_run + 1 : 0;

      if (!stall) begin
        accepted <= 1'b1;
        write_bank_valid = 1'b0;

        if (cap_en && (capturing || strobe)) begin
          write_bank_valid = 1'b1;
          if (!capturing) begin
            capturing   = 1'b1;
            cap_count   = 1;
            cap_frame_m = frame + 8'(position >= HALF_FRAME);
            cap_pos_m   = 12'(position);
            cap_hold_m  = later({12'(position), frame}, HOLD_DISTANCE);
          end else begin
            cap_count++;
          end
          write_bank = cap_frame_m[0];
          if (cap_count == CAPTURE_LENGTH) begin
            capturing    = 1'b0;
            cap_done     <= 1'b1;
            cap_frame    <= cap_frame_m;
            cap_position <= cap_pos_m;
          end
        end
        if (write_bank_valid) begin
          if (prod_left > 0) fail("capture write while the estimator reads the history");
          if (f256_read > 0) fail("capture write while the start trials read the history");
        end

        // The window starts 2 + o samples after the held sample
        if (window_sample && window_left == 0) begin
          if (!window_armed) fail("window without a decision");
          if ({12'(position), frame} !== later(dec_hold_m, 2 + int'(offset_m)))
            fail($sformatf("window of frame %0d starts at %0d:%0d, start %0d", dec_frame_m, frame,
                           position, offset_m));
          window_armed = 1'b0;
          window_left  = WINDOW_LENGTH;
          buffer_frame = dec_frame_m;
          if (buffer_state != 0) fail("window written over a held FFT buffer");
          buffer_state = 1;
          if (win_freq !== freq_of[dec_frame_m] || win_rate !== rate_of[dec_frame_m])
            fail($sformatf("NCO loaded with %h %h for frame %0d", win_freq, win_rate, dec_frame_m));
        end
        if (window_sample) begin
          window_left--;
          if (window_left == 0) begin
            buffer_state = 2;
            win_done     <= 1'b1;
          end
        end

        if (position == FRAME_LENGTH - 1) begin
          position = 0;
          frame    = frame + 8'd1;
        end else begin
          position++;
        end
      end

      // ---- reference chain ----
      if (cap_done && cap_en) begin
        if (ref_last_valid && cap_frame == ref_last_frame + 8'd1 && cap_position == ref_last_pos) begin
          ref_pending  = 1'b1;
          ref_bank     = cap_frame[0];
          ref_frame    = cap_frame;
          ref_hold     = cap_hold_m;
          ref_use_prev = ref_prod_valid && ref_prod_frame == ref_last_frame;
          ref_prod_valid = 1'b1;
          ref_prod_frame = cap_frame;
        end
        ref_last_valid = 1'b1;
        ref_last_frame = cap_frame;
        ref_last_pos   = cap_position;
      end

      // ---- rate estimator ----
      if (prod_start) begin
        if (prod_left > 0 || comb_left > 0) fail("prod_start while the estimator is busy");
        if (f256_read > 0) fail("prod_start while the 256-point transform reads the history");
        if (!ref_pending) fail("prod_start without a capture pair");
        if (prod_bank !== ref_bank || prod_use_prev !== ref_use_prev)
          fail($sformatf("prod_start bank %b use_prev %b, expected %b %b", prod_bank, prod_use_prev,
                         ref_bank, ref_use_prev));
        ref_pending  = 1'b0;
        prod_frame_m = ref_frame;
        prod_hold_m  = ref_hold;
        prod_left    = prod_cycles;
      end else if (prod_left > 0) begin
        prod_left--;
        if (prod_left == 0) prod_done <= 1'b1;
      end

      if (comb_start) begin
        if (prod_left > 0 || comb_left > 0) fail("comb_start while the estimator is busy");
        if (!win_pend) fail("comb_start without a decision");
        if (prod_frame_m !== dec_frame_m) fail("comb_start after the product of another frame");
        comb_left = comb_cycles;
        comb_count++;
      end else if (comb_left > 0) begin
        comb_left--;
        if (comb_left == 0) begin
          comb_done <= 1'b1;
          freq_of[dec_frame_m] = {$urandom, 8'(dec_frame_m)};
          rate_of[dec_frame_m] = 20'($urandom);
          freq40 <= freq_of[dec_frame_m];
          rate20 <= rate_of[dec_frame_m];
          window_armed = 1'b1;
        end
      end

      // ---- FFT engine ----
      if (f256_start) begin
        if (fft_busy) fail("f256_start while the FFT engine is busy");
        if (buffer_state != 0) fail("f256_start while the FFT buffer holds a window");
        if (prod_left > 0) fail("f256_start while the estimator reads the history");
        if (f256_bank !== prod_frame_m[0] || !win_pend) fail("f256_start bank or frame");
        if ({win_position, win_frame} !== prod_hold_m)
          fail($sformatf("frame %0d held at %0d:%0d, expected %0d:%0d", prod_frame_m, win_frame,
                         win_position, prod_hold_m[7:0], prod_hold_m[19:8]));
        f256_left   = f256_cycles;
        f256_read   = f256_cycles;
        dec_frame_m = prod_frame_m;
        dec_hold_m  = prod_hold_m;
      end else if (f256_left > 0) begin
        f256_left--;
        if (f256_read > 0) f256_read--;
        if (f256_left == 0) begin
          f256_done    <= 1'b1;
          offset_m     = 3'($urandom_range(4)) - 3'd2;
          start_offset <= offset_m;
        end
      end

      if (nsss_start) begin
        if (fft_busy) fail("nsss_start while the FFT engine is busy");
        if (buffer_state != 2) fail("nsss_start without a complete window");
        if (pass_left > 0) fail("nsss_start while a pass holds the NSSS store");
        nsss_left = nsss_cycles;
      end else if (nsss_left > 0) begin
        nsss_left--;
        if (nsss_left == 0) begin
          nsss_done    <= 1'b1;
          buffer_state = 0;
          store_filled = 1'b1;
          store_frame  = buffer_frame;
        end
      end

      // ---- lanes ----
      if (pass_start) begin
        if (pass_left > 0) fail("pass_start while a pass runs");
        if (!store_filled) fail("pass_start without new resource elements");
        store_filled = 1'b0;
        pass_left    = pass_length;
        if (pass_count < MAX_PASSES) begin
          pass_frame[pass_count] = store_frame;
          pass_rrot[pass_count]  = rrot;
          pass_first[pass_count] = first_pass;
          pass_last[pass_count]  = last_pass;
        end
        pass_frame_m = store_frame;
        pass_count++;
      end else if (pass_left > 0) begin
        pass_left--;
        if (pass_left == 0) begin
          pass_done   <= 1'b1;
          pass_cycles <= 32'(pass_length) + 32'(pass_frame_m);
        end
      end

      // ---- peak picker ----
      if (pp_clear) clear_count++;
      if (pp_emit) begin
        if (!pp_emit_ready) fail("pp_emit with the result register full");
        emit_count++;
        emit_freq = pp_freq;
        emit_rate = pp_rate;
        if (result_hold) pp_emit_ready <= 1'b0;
      end

      // ---- status crossing ----
      if (sts_valid) begin
        if (!sts_ready) fail("sts_valid while the status crossing is busy");
        end_count++;
        end_code   = sts_end_code;
        end_passes = sts_passes;
        end_cycles = sts_pass_cycles;
        sts_ready  <= 1'b0;
        sts_hold   = 8;
      end else if (sts_hold > 0) begin
        sts_hold--;
        if (sts_hold == 0) sts_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State coverage
  // --------------------------------------------------------------------------
  bit main_seen [0:2];
  bit est_seen  [0:2];
  bit dec_seen  [0:4];
  bit win_seen  [0:3];
  bit pass_seen [0:1];
  bit drain_seen [0:4];
  bit dec_drop_seen    = 1'b0;
  bit emit_wait_seen   = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      main_seen[u_dut.main_state] = 1'b1;
      est_seen[u_dut.est_state]   = 1'b1;
      dec_seen[u_dut.dec_state]   = 1'b1;
      win_seen[u_dut.win_state]   = 1'b1;
      pass_seen[u_dut.pass_running] = 1'b1;
      if (u_dut.main_state == 2'd2) drain_seen[u_dut.dec_state] = 1'b1;
      if (u_dut.dec_state == 3'd3 && f256_done && u_dut.main_state != 2'd1) dec_drop_seen = 1'b1;
      if (u_dut.main_state == 2'd2 && u_dut.found && !pp_emit_ready && u_dut.units_idle) emit_wait_seen = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  task automatic command(input bit start, input bit stop, input logic [23:0] config_value,
                         input logic [24:0] range_value);
    @(negedge clk);
    cmd_valid      = 1'b1;
    cmd_start      = start;
    cmd_stop       = stop;
    cmd_config     = config_value;
    cmd_cell_range = range_value;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_start = 1'b0;
    cmd_stop  = 1'b0;
  endtask

  function automatic logic [23:0] make_config(input int reps, input bit parity, input int scale_value,
                                               input int timeout);
    return {8'(timeout), 6'd0, 5'(scale_value), parity, 4'(reps - 1)};
  endfunction

  // Strobes at position 0 of the next count frames
  task automatic strobes_ahead(input int count);
    while (position < 100 || position > 2000) @(negedge clk);
    for (int i = 0; i < 256; i++) strobe_pos[i] = -1;
    for (int i = 1; i <= count; i++) strobe_pos[8'(frame + i)] = 0;
  endtask

  task automatic start(input logic [23:0] config_value, input logic [24:0] range_value);
    clear_results();
    command(1'b1, 1'b0, config_value, range_value);
    @(negedge clk);
    check(busy === 1'b1, "busy after START");
    check(cap_en === 1'b1, "cap_en after START");
  endtask

  task automatic wait_end(input longint limit, input string what);
    longint begin_cycle;
    begin_cycle = cycle;
    while (end_count == 0 && cycle - begin_cycle < limit) @(negedge clk);
    check(end_count == 1, {what, ": no end"});
    @(negedge clk);
    check(cap_en === 1'b0 && win_pend === 1'b0 && win_take === 1'b0 && lock === 2'b00,
          {what, ": outputs not idle after the end"});
    while (sts_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    check(busy === 1'b0, {what, ": busy after the end"});
  endtask

  task automatic expect_end(input logic [1:0] code, input int passes, input string what);
    check(end_code === code, $sformatf("%s: end code %0d, expected %0d", what, end_code, code));
    check(end_passes === 5'(passes), $sformatf("%s: %0d passes, expected %0d", what, end_passes, passes));
    if (passes > 0)
      check(end_cycles === 32'(pass_length) + 32'(pass_frame[passes - 1]),
            $sformatf("%s: pass cycles %0d", what, end_cycles));
    else
      check(end_cycles === 32'd0, $sformatf("%s: pass cycles %0d without a pass", what, end_cycles));
  endtask

  // Frames of the passes, each with its rotation relative to the first
  task automatic expect_passes(input int count, input logic [7:0] first_frame, input int step,
                               input int reps, input string what);
    check(pass_count == count, $sformatf("%s: %0d passes started, expected %0d", what, pass_count, count));
    for (int i = 0; i < count && i < pass_count; i++) begin
      logic [7:0] want;
      want = first_frame + 8'(step * i);
      check(pass_frame[i] === want, $sformatf("%s: pass %0d on frame %0d, expected %0d", what, i,
                                              pass_frame[i], want));
      check(pass_rrot[i] === 2'(((want - first_frame) & 8'hFF) >> 1),
            $sformatf("%s: pass %0d rotation %0d", what, i, pass_rrot[i]));
      check(pass_first[i] === (i == 0) && pass_last[i] === (i == reps - 1),
            $sformatf("%s: pass %0d first %b last %b", what, i, pass_first[i], pass_last[i]));
    end
  endtask

  task automatic expect_record(input logic [7:0] last_frame, input string what);
    check(emit_count == 1, $sformatf("%s: %0d records emitted", what, emit_count));
    check(clear_count == 1, $sformatf("%s: %0d peak clears", what, clear_count));
    check(emit_freq === freq_of[last_frame][39:20] && emit_rate === rate_of[last_frame][19:4],
          $sformatf("%s: record freq %h rate %h", what, emit_freq, emit_rate));
  endtask

  // Wait for the first strobe frame of the search to come around
  function automatic logic [7:0] first_taken(input logic [7:0] first_strobe, input bit parity);
    logic [7:0] f;
    f = first_strobe + 8'd2;
    if (f[0] != parity) f = f + 8'd1;
    return f;
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  task automatic scenario_found(input int reps, input bit parity, input int pass_cycles_value,
                                input string what);
    logic [7:0] taken;
    pass_length = pass_cycles_value;
    strobes_ahead(40);
    taken = first_taken(frame + 8'd1, parity);
    start(make_config(reps, parity, 3, 0), {9'd200, 7'd0, 9'd100});
    check(first_cell === 9'd100 && last_cell === 9'd200 && scale === 5'd3, {what, ": settings"});
    wait_end(400_000, what);
    expect_end(2'd0, reps, what);
    expect_passes(reps, taken, 2, reps, what);
    expect_record(taken + 8'(2 * (reps - 1)), what);
  endtask

  task automatic scenario_chain_break();
    logic [7:0] first_strobe;
    pass_length  = 500;
    strobes_ahead(40);
    first_strobe = frame + 8'd1;
    if (first_strobe[0]) begin
      first_strobe = first_strobe + 8'd1;
      strobe_pos[frame + 8'd1] = -1;
    end
    // frames s, s+1, s+2 and then s+4 onwards: P(s+5) has no Q, Q(s+6) is
    // the next, so the rotation advances by two
    strobe_pos[first_strobe + 8'd3] = -1;
    start(make_config(2, 1'b0, 0, 0), {9'd503, 7'd0, 9'd0});
    wait_end(400_000, "chain break");
    expect_end(2'd0, 2, "chain break");
    check(pass_count == 2 && pass_frame[0] === first_strobe + 8'd2 && pass_frame[1] === first_strobe + 8'd6,
          $sformatf("chain break: passes on frames %0d %0d", pass_frame[0], pass_frame[1]));
    check(pass_rrot[0] === 2'd0 && pass_rrot[1] === 2'd2, "chain break: rotations");
    expect_record(first_strobe + 8'd6, "chain break");
  endtask

  task automatic scenario_moved_strobe();
    logic [7:0] first_strobe;
    pass_length  = 500;
    strobes_ahead(40);
    first_strobe = frame + 8'd1;
    if (first_strobe[0]) begin
      first_strobe = first_strobe + 8'd1;
      strobe_pos[frame + 8'd1] = -1;
    end
    // the strobe of s+2 moves, so neither s+2 nor s+3 is consecutive; s+4
    // forms P, s+5 forms Q, and s+6 is the first even frame with Q
    strobe_pos[first_strobe + 8'd2] = 800;
    start(make_config(1, 1'b0, 0, 0), {9'd503, 7'd0, 9'd0});
    wait_end(400_000, "moved strobe");
    expect_end(2'd0, 1, "moved strobe");
    expect_passes(1, first_strobe + 8'd6, 2, 1, "moved strobe");
    expect_record(first_strobe + 8'd6, "moved strobe");
  endtask

  // Every strobe at one position; from 1200 on the captures carry the next
  // frame number, and the held sample and the window may lie in the next
  // frame of the counter or cross its end
  task automatic scenario_strobe_position(input int strobe_position, input string what);
    logic [7:0] first_frame;
    pass_length = 500;
    strobes_ahead(40);
    for (int i = 0; i < 256; i++) if (strobe_pos[i] == 0) strobe_pos[i] = strobe_position;
    first_frame = frame + 8'd1 + 8'(strobe_position >= HALF_FRAME);
    start(make_config(2, 1'b1, 0, 0), {9'd503, 7'd0, 9'd0});
    wait_end(400_000, what);
    expect_end(2'd0, 2, what);
    expect_passes(2, first_taken(first_frame, 1'b1), 2, 2, what);
    expect_record(first_taken(first_frame, 1'b1) + 8'd2, what);
  endtask

  // Strobes on four frames only, so that one pass ends and then the time
  // runs out.
  task automatic scenario_timeout();
    logic [7:0] first_strobe;
    longint     pass_end;
    pass_length = 500;
    strobes_ahead(0);
    first_strobe = frame + 8'd1;
    if (first_strobe[0]) first_strobe = first_strobe + 8'd1;
    for (int i = 0; i < 4; i++) strobe_pos[first_strobe + 8'(i)] = 0;
    start(make_config(2, 1'b0, 0, 6), {9'd503, 7'd0, 9'd0});
    while (pass_count == 0 || pass_left > 0) @(negedge clk);
    pass_end = cycle;
    wait_end(100_000, "timeout");
    expect_end(2'd2, 1, "timeout");
    check(cycle - pass_end >= 6 * FRAME_LENGTH && cycle - pass_end < 6 * FRAME_LENGTH + 20,
          $sformatf("timeout: end %0d cycles after the pass", cycle - pass_end));
    check(emit_count == 0, "timeout: record emitted");
  endtask

  task automatic scenario_stop_in_pass();
    pass_length = 9000;
    strobes_ahead(40);
    start(make_config(4, 1'b1, 0, 0), {9'd503, 7'd0, 9'd0});
    while (pass_count < 2) @(negedge clk);
    repeat (1000) @(negedge clk);
    check(stall_run > 0 || u_dut.win_state == 2'd2 || u_dut.dec_state == 3'd2,
          "stop in pass: the next window was expected to wait");
    command(1'b0, 1'b1, '0, '0);
    wait_end(100_000, "stop in pass");
    expect_end(2'd1, 2, "stop in pass");
    check(emit_count == 0 && pass_count == 2, "stop in pass: record or extra pass");
  endtask

  task automatic scenario_stop_in_transform();
    int combs;
    pass_length = 500;
    strobes_ahead(40);
    start(make_config(2, 1'b0, 0, 0), {9'd503, 7'd0, 9'd0});
    while (u_dut.dec_state != 3'd3) @(negedge clk);
    combs = comb_count;
    command(1'b0, 1'b1, '0, '0);
    wait_end(100_000, "stop in transform");
    expect_end(2'd1, 0, "stop in transform");
    check(comb_count == combs, "stop in transform: combination started after STOP");
  endtask

  // STOP reaches the sequencer in the cycle in which a pass ends. Before the
  // last pass the search ends stopped with that pass counted. At the last
  // pass the record is loaded when the result register is empty.
  task automatic scenario_stop_at_pass_end(input int reps, input int stop_pass, input bit result_full,
                                           input string what);
    pass_length   = 500;
    result_hold   = result_full;
    pp_emit_ready = !result_full;
    strobes_ahead(40);
    start(make_config(reps, 1'b0, 0, 0), {9'd503, 7'd0, 9'd0});
    while (!(pass_count == stop_pass && pass_left == 1)) @(negedge clk);
    @(negedge clk);
    check(pass_done === 1'b1, {what, ": STOP not aligned with the pass end"});
    cmd_valid = 1'b1;
    cmd_stop  = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_stop  = 1'b0;
    wait_end(100_000, what);
    if (stop_pass < reps) begin
      expect_end(2'd1, stop_pass, what);
      check(emit_count == 0 && pass_count == stop_pass, {what, ": record or extra pass"});
    end else if (!result_full) begin
      expect_end(2'd0, reps, what);
      check(emit_count == 1, {what, ": no record"});
    end else begin
      expect_end(2'd1, reps, what);
      check(emit_count == 0, {what, ": record emitted into a full register"});
    end
    result_hold   = 1'b0;
    pp_emit_ready = 1'b1;
  endtask

  task automatic scenario_result_full(input int ending, input string what);
    pass_length   = 500;
    result_hold   = 1'b1;
    pp_emit_ready = 1'b0;
    strobes_ahead(40);
    start(make_config(1, 1'b1, 0, ending == 2 ? 6 : 0), {9'd503, 7'd0, 9'd0});
    while (pass_count == 0 || pass_left > 0) @(negedge clk);
    repeat (1200) @(negedge clk);
    check(end_count == 0 && busy === 1'b1, {what, ": ended with the result register full"});
    if (ending == 0) begin
      pp_emit_ready = 1'b1;
      wait_end(1000, what);
      expect_end(2'd0, 1, what);
      check(emit_count == 1, {what, ": no record"});
    end else if (ending == 1) begin
      command(1'b0, 1'b1, '0, '0);
      wait_end(1000, what);
      expect_end(2'd1, 1, what);
      check(emit_count == 0, {what, ": record emitted"});
    end else begin
      wait_end(6 * FRAME_LENGTH, what);
      expect_end(2'd2, 1, what);
      check(emit_count == 0, {what, ": record emitted"});
    end
    result_hold   = 1'b0;
    pp_emit_ready = 1'b1;
  endtask

  task automatic scenario_commands();
    // STOP while idle does nothing
    clear_results();
    command(1'b0, 1'b1, '0, '0);
    repeat (5) @(negedge clk);
    check(busy === 1'b0 && end_count == 0, "STOP while idle");

    // START and STOP together, then START while the end is crossing
    clear_results();
    strobes_ahead(0);
    command(1'b1, 1'b1, make_config(1, 1'b0, 0, 0), {9'd510, 7'd0, 9'd20});
    while (end_count == 0) @(negedge clk);
    expect_end(2'd1, 0, "START and STOP");
    check(first_cell === 9'd20 && last_cell === 9'd503, "LAST clamped to 503");
    check(sts_ready === 1'b0 && busy === 1'b1, "busy while the end crosses");
    command(1'b1, 1'b0, make_config(1, 1'b0, 0, 0), {9'd5, 7'd0, 9'd30});
    repeat (20) @(negedge clk);
    check(busy === 1'b0 && first_cell === 9'd20, "START while the end crosses was taken");

    // START while busy keeps the running settings
    start(make_config(1, 1'b0, 0, 0), {9'd5, 7'd0, 9'd30});
    check(first_cell === 9'd30 && last_cell === 9'd5, "FIRST above LAST kept for an empty pass");
    command(1'b1, 1'b0, make_config(3, 1'b1, 9, 7), {9'd400, 7'd0, 9'd300});
    repeat (5) @(negedge clk);
    check(first_cell === 9'd30 && scale === 5'd0 && u_dut.cfg_reps === 4'd0, "START while busy changed settings");
    command(1'b0, 1'b1, '0, '0);
    wait_end(1000, "STOP after START while busy");
    expect_end(2'd1, 0, "STOP after START while busy");
  endtask

  task automatic scenario_core_reset();
    pass_length = 3000;
    strobes_ahead(40);
    start(make_config(3, 1'b0, 0, 0), {9'd503, 7'd0, 9'd0});
    while (pass_count == 0) @(negedge clk);
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check(busy === 1'b0 && cap_en === 1'b0 && lock === 2'b00 && win_pend === 1'b0 && win_take === 1'b0
          && sts_valid === 1'b0, "outputs during the core reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(end_count == 0, "core reset reported an end");
    scenario_found(1, 1'b0, 500, "after the core reset");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    for (int i = 0; i < 256; i++) begin
      strobe_pos[i] = -1;
      freq_of[i]    = '0;
      rate_of[i]    = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    scenario_found(3, 1'b0, 600, "three passes");
    scenario_found(4, 1'b1, 9000, "long passes");
    scenario_found(2, 1'b1, 2000, "two passes");
    scenario_chain_break();
    scenario_moved_strobe();
    scenario_strobe_position(2399, "strobes at 2399");
    scenario_strobe_position(1500, "strobes at 1500");
    scenario_strobe_position(1300, "strobes at 1300");
    scenario_strobe_position(700, "strobes at 700");
    scenario_timeout();
    scenario_stop_in_pass();
    scenario_stop_in_transform();
    scenario_result_full(0, "record waits");
    scenario_result_full(1, "record waits, STOP");
    scenario_result_full(2, "record waits, timeout");
    scenario_stop_at_pass_end(3, 2, 1'b0, "STOP at the end of pass 2 of 3");
    scenario_stop_at_pass_end(2, 2, 1'b0, "STOP at the end of the last pass");
    scenario_stop_at_pass_end(1, 1, 1'b1, "STOP at the end of the last pass, register full");
    scenario_commands();
    scenario_core_reset();

    // coverage of every state of every sequencer
    for (int i = 0; i < 3; i++) check(main_seen[i], $sformatf("main state %0d never reached", i));
    for (int i = 0; i < 3; i++) check(est_seen[i],  $sformatf("estimate state %0d never reached", i));
    for (int i = 0; i < 5; i++) check(dec_seen[i],  $sformatf("decision state %0d never reached", i));
    for (int i = 0; i < 4; i++) check(win_seen[i],  $sformatf("window state %0d never reached", i));
    for (int i = 0; i < 2; i++) check(pass_seen[i], $sformatf("pass state %0d never reached", i));
    check(dec_drop_seen,    "a transform never ended without its combination");
    check(emit_wait_seen,   "a record never waited for the result register");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS search_control_tb");
    else             $display("FAIL search_control_tb");
    $finish;
  end

  initial begin
    #(60_000_000.0);
    $display("FAIL search_control_tb: time-out");
    $finish;
  end

endmodule
