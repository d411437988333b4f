// ============================================================================
// dechirp_nco_tb.sv      Unit testbench of the dechirp NCO
// ============================================================================

`timescale 1ns / 1ps

module dechirp_nco_tb;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WINDOWS = 16;

  logic clk = 1'b0;
  logic rst_n;
  logic gated_clk;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unit and clock gate
  // ---------------------------------------------------------------------------
  logic        s_valid;
  logic        s_ready;
  logic [11:0] s_re;
  logic [11:0] s_im;
  logic        s_strobe;
  logic [11:0] s_pos;
  logic [7:0]  s_frame;
  logic        s_aligned;
  logic [11:0] win_position;
  logic [7:0]  win_frame;
  logic        win_pend;
  logic        win_take;
  logic [39:0] win_freq;
  logic [19:0] win_rate;
  logic        d_valid;
  logic        d_ready;
  logic [11:0] d_re;
  logic [11:0] d_im;
  logic [12:0] d_rot_re;
  logic [12:0] d_rot_im;
  logic        d_strobe;
  logic [11:0] d_pos;
  logic [7:0]  d_frame;
  logic        d_aligned;
  logic        d_nsss;
  logic        d_first;
  logic        active;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  dechirp_nco dut (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_re         (s_re),
    .s_im         (s_im),
    .s_strobe     (s_strobe),
    .s_pos        (s_pos),
    .s_frame      (s_frame),
    .s_aligned    (s_aligned),
    .win_position (win_position),
    .win_frame    (win_frame),
    .win_pend     (win_pend),
    .win_take     (win_take),
    .win_freq     (win_freq),
    .win_rate     (win_rate),
    .d_valid      (d_valid),
    .d_ready      (d_ready),
    .d_re         (d_re),
    .d_im         (d_im),
    .d_rot_re     (d_rot_re),
    .d_rot_im     (d_rot_im),
    .d_strobe     (d_strobe),
    .d_pos        (d_pos),
    .d_frame      (d_frame),
    .d_aligned    (d_aligned),
    .d_nsss       (d_nsss),
    .d_first      (d_first),
    .active       (active)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [11:0] in_re      [MAX_SAMPLES];
  logic [11:0] in_im      [MAX_SAMPLES];
  logic        in_strobe  [MAX_SAMPLES];
  logic [11:0] in_pos     [MAX_SAMPLES];
  logic [7:0]  in_frame   [MAX_SAMPLES];
  logic        in_aligned [MAX_SAMPLES];

  logic [11:0] ex_re      [MAX_SAMPLES];
  logic [11:0] ex_im      [MAX_SAMPLES];
  logic        ex_strobe  [MAX_SAMPLES];
  logic [11:0] ex_pos     [MAX_SAMPLES];
  logic [7:0]  ex_frame   [MAX_SAMPLES];
  logic        ex_aligned [MAX_SAMPLES];
  logic        ex_nsss    [MAX_SAMPLES];
  logic        ex_first   [MAX_SAMPLES];
  logic [12:0] ex_rot_re  [MAX_SAMPLES];
  logic [12:0] ex_rot_im  [MAX_SAMPLES];

  logic [7:0]  wn_hold_frame    [MAX_WINDOWS];
  logic [11:0] wn_hold_position [MAX_WINDOWS];
  logic [7:0]  wn_frame         [MAX_WINDOWS];
  logic [11:0] wn_position      [MAX_WINDOWS];
  logic        wn_take          [MAX_WINDOWS];
  logic [39:0] wn_freq          [MAX_WINDOWS];
  logic [19:0] wn_rate          [MAX_WINDOWS];
  int          wn_pend          [MAX_WINDOWS];

  int          samples;
  int          windows;
  int          errors;
  int          seed;
  string       vectors;

  // ---------------------------------------------------------------------------
  // Source, sink and window decisions
  // ---------------------------------------------------------------------------
  int          in_index;
  int          out_index;
  int          window;
  int          pend_cycles;
  int          held_cycles;
  longint      cycle;
  logic        head_is_hold;
  logic        head_is_start;
  logic        last_stalled;
  logic        sample_taken;
  logic [62:0] last_output;
  logic [62:0] output_word;

  // The held sample comes before the first window sample, or is the same
  // sample for start -2
  assign head_is_hold   = s_valid && s_aligned && window < windows && s_frame == wn_hold_frame[window]
                          && s_pos == wn_hold_position[window];
  assign head_is_start  = s_valid && s_aligned && window < windows && s_frame == wn_frame[window]
                          && s_pos == wn_position[window];
  assign output_word    = {d_re, d_im, d_rot_re, d_rot_im, d_strobe, d_pos, d_frame, d_aligned, d_nsss,
                           d_first};

  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;

      // The held sample must wait while win_pend is 1
      if (head_is_hold && win_pend) begin
        held_cycles = held_cycles + 1;
        if (s_ready) begin
          $display("ERROR held sample %0d of frame %0d not held while win_pend", s_pos, s_frame);
          errors++;
        end
      end
      if (head_is_hold && !(s_valid && s_ready)) begin
        pend_cycles = pend_cycles + 1;
      end

      // A stalled output must hold
      if (last_stalled && (!d_valid || output_word !== last_output)) begin
        $display("ERROR output changed while stalled at sample %0d", out_index);
        errors++;
      end
      last_stalled = d_valid && !d_ready;
      last_output  = output_word;

      if (d_valid && d_ready) begin
        check_output();
        out_index = out_index + 1;
      end

      if (s_valid && s_ready) begin
        if (head_is_hold && held_cycles < wn_pend[window]) begin
          $display("ERROR held sample of frame %0d held %0d cycles, expected %0d",
                   s_frame, held_cycles, wn_pend[window]);
          errors++;
        end
        if (head_is_start) begin
          window      = window + 1;
          pend_cycles = 0;
          held_cycles = 0;
        end
        in_index     = in_index + 1;
        sample_taken = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // A presented sample stays until it is taken
      if (sample_taken) begin
        s_valid      = 1'b0;
        sample_taken = 1'b0;
      end
      if (!s_valid && in_index < samples && ($random(seed) & 3) != 0) begin
        s_valid   = 1'b1;
        s_re      = in_re[in_index];
        s_im      = in_im[in_index];
        s_strobe  = in_strobe[in_index];
        s_pos     = in_pos[in_index];
        s_frame   = in_frame[in_index];
        s_aligned = in_aligned[in_index];
      end
      d_ready = ($random(seed) % 5) != 0;
      // As in the search control, the marks move from the held sample to
      // the first window sample when win_pend falls
      if (window < windows) begin
        win_pend     = pend_cycles < wn_pend[window];
        win_position = win_pend ? wn_hold_position[window] : wn_position[window];
        win_frame    = win_pend ? wn_hold_frame[window] : wn_frame[window];
        win_take     = !win_pend && wn_take[window];
        win_freq     = wn_freq[window];
        win_rate     = wn_rate[window];
      end else begin
        win_position = 12'd0;
        win_frame    = 8'hff;
        win_pend     = 1'b1;
        win_take     = 1'b0;
      end
    end
  end

  task automatic check_output();
    if (out_index >= samples) begin
      $display("ERROR extra output sample");
      errors++;
    end else if (d_re !== ex_re[out_index] || d_im !== ex_im[out_index]
                 || d_strobe !== ex_strobe[out_index] || d_pos !== ex_pos[out_index]
                 || d_frame !== ex_frame[out_index] || d_aligned !== ex_aligned[out_index]
                 || d_nsss !== ex_nsss[out_index] || d_first !== ex_first[out_index]) begin
      $display("ERROR sample %0d: pos %0d frame %0d nsss %0b first %0b, expected pos %0d frame %0d nsss %0b first %0b",
               out_index, d_pos, d_frame, d_nsss, d_first, ex_pos[out_index], ex_frame[out_index],
               ex_nsss[out_index], ex_first[out_index]);
      errors++;
    end else if (d_nsss && (d_rot_re !== ex_rot_re[out_index] || d_rot_im !== ex_rot_im[out_index])) begin
      $display("ERROR sample %0d (pos %0d frame %0d): rotated %h %h, expected %h %h",
               out_index, d_pos, d_frame, d_rot_re, d_rot_im, ex_rot_re[out_index],
               ex_rot_im[out_index]);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int fd;
    int count;
    int rotated;

    errors       = 0;
    seed         = 23;
    in_index     = 0;
    out_index    = 0;
    window       = 0;
    pend_cycles  = 0;
    held_cycles  = 0;
    cycle        = 0;
    last_stalled = 1'b0;
    sample_taken = 1'b0;
    rst_n        = 1'b0;
    s_valid      = 1'b0;
    d_ready      = 1'b0;
    win_position = '0;
    win_frame    = '0;
    win_pend     = 1'b0;
    win_take     = 1'b0;
    win_freq     = '0;
    win_rate     = '0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_rate";
    end

    fd = $fopen({vectors, "/nco_stream.hex"}, "r");
    if (fd == 0) begin
      $display("FAIL dechirp_nco: no vectors in %s", vectors);
      $finish;
    end
    samples = 0;
    while ($fscanf(fd, "%h %h %h %h %h %h", in_re[samples], in_im[samples], in_strobe[samples],
                   in_pos[samples], in_frame[samples], in_aligned[samples]) == 6) begin
      samples++;
    end
    $fclose(fd);

    fd = $fopen({vectors, "/nco_expected.hex"}, "r");
    count   = 0;
    rotated = 0;
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", ex_re[count], ex_im[count], ex_strobe[count],
                   ex_pos[count], ex_frame[count], ex_aligned[count], ex_nsss[count], ex_first[count],
                   ex_rot_re[count], ex_rot_im[count]) == 10) begin
      rotated = rotated + int'(ex_nsss[count]);
      count++;
    end
    $fclose(fd);

    fd = $fopen({vectors, "/nco_windows.txt"}, "r");
    windows = 0;
    while ($fscanf(fd, "%h %h %h %h %d %h %h %d", wn_hold_frame[windows], wn_hold_position[windows],
                   wn_frame[windows], wn_position[windows], wn_take[windows], wn_freq[windows],
                   wn_rate[windows], wn_pend[windows]) == 8) begin
      windows++;
    end
    $fclose(fd);

    if (samples == 0 || count != samples || windows == 0) begin
      $display("FAIL dechirp_nco: bad vectors (%0d samples, %0d expected, %0d windows)",
               samples, count, windows);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (out_index < samples && cycle < 40000) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (out_index != samples) begin
      $display("ERROR %0d of %0d samples came out", out_index, samples);
      errors++;
    end
    if (window != windows) begin
      $display("ERROR %0d of %0d window decisions seen", window, windows);
      errors++;
    end
    if (active) begin
      $display("ERROR active with the unit empty");
      errors++;
    end

    $display("samples %0d, rotated %0d, windows %0d, cycles %0d", samples, rotated, windows, cycle);
    if (errors == 0) begin
      $display("PASS dechirp_nco");
    end else begin
      $display("FAIL dechirp_nco: %0d errors", errors);
    end
    $finish;
  end

endmodule
