// ============================================================================
// search_control.sv      Search sequencer, bank locks, ends and timeout
// ============================================================================

module search_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic [23:0] cmd_config,
  input  logic [24:0] cmd_cell_range,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [1:0]  sts_end_code,
  output logic [4:0]  sts_passes,
  output logic [31:0] sts_pass_cycles,
  output logic        busy,

  input  logic        accepted,

  output logic        cap_en,
  output logic [1:0]  lock,
  input  logic        cap_done,
  input  logic [7:0]  cap_frame,
  input  logic [11:0] cap_position,
  input  logic        win_done,

  output logic        prod_start,
  output logic        prod_bank,
  output logic        prod_use_prev,
  input  logic        prod_done,
  output logic        comb_start,
  input  logic        comb_done,
  input  logic [39:0] freq40,
  input  logic [19:0] rate20,

  output logic        f256_start,
  output logic        f256_bank,
  input  logic        f256_done,
  input  logic [2:0]  start_offset,
  output logic        nsss_start,
  input  logic        nsss_done,

  output logic [11:0] win_position,
  output logic [7:0]  win_frame,
  output logic        win_pend,
  output logic        win_take,
  output logic [39:0] win_freq,
  output logic [19:0] win_rate,

  output logic        pass_start,
  output logic [8:0]  first_cell,
  output logic [8:0]  last_cell,
  output logic [1:0]  rrot,
  output logic        first_pass,
  output logic        last_pass,
  output logic [4:0]  scale,
  input  logic        pass_done,
  input  logic [31:0] pass_cycles,

  output logic        pp_clear,
  output logic        pp_emit,
  output logic [19:0] pp_freq,
  output logic [15:0] pp_rate,
  input  logic        pp_emit_ready
);

  // ------------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------------
  localparam logic [1:0]  MAIN_IDLE      = 2'd0;
  localparam logic [1:0]  MAIN_RUN       = 2'd1;
  localparam logic [1:0]  MAIN_DRAIN     = 2'd2;

  localparam logic [1:0]  EST_IDLE       = 2'd0;
  localparam logic [1:0]  EST_WAIT       = 2'd1;
  localparam logic [1:0]  EST_RUN        = 2'd2;

  localparam logic [2:0]  DEC_IDLE       = 3'd0;
  localparam logic [2:0]  DEC_PROD       = 3'd1;
  localparam logic [2:0]  DEC_WAIT       = 3'd2;
  localparam logic [2:0]  DEC_F256       = 3'd3;
  localparam logic [2:0]  DEC_COMB       = 3'd4;

  localparam logic [1:0]  WIN_IDLE       = 2'd0;
  localparam logic [1:0]  WIN_ARMED      = 2'd1;
  localparam logic [1:0]  WIN_FULL       = 2'd2;
  localparam logic [1:0]  WIN_NSSS       = 2'd3;

  localparam logic [1:0]  END_FOUND      = 2'd0;
  localparam logic [1:0]  END_STOPPED    = 2'd1;
  localparam logic [1:0]  END_TIMEOUT    = 2'd2;

  localparam logic [11:0] LAST_POSITION  = 12'd2399;
  localparam logic [11:0] FRAME_LENGTH   = 12'd2400;
  localparam logic [11:0] HALF_FRAME     = 12'd1200;
  localparam logic [11:0] HOLD_DISTANCE  = 12'd958;
  localparam logic [8:0]  LAST_CELL      = 9'd503;

  logic [1:0]  main_state;
  logic [1:0]  est_state;
  logic [2:0]  dec_state;
  logic [1:0]  win_state;
  logic        pass_running;

  logic [3:0]  cfg_reps;
  logic        cfg_parity;
  logic [7:0]  cfg_timeout;

  logic        last_valid;
  logic [7:0]  last_frame;
  logic [11:0] last_position;
  logic        prod_valid;
  logic [7:0]  prod_frame;
  logic [7:0]  dec_frame;
  logic [7:0]  win_first_frame;
  logic [7:0]  window_frame;
  logic [4:0]  taken;
  logic [4:0]  passes_started;
  logic        found;
  logic [1:0]  end_cause;
  logic [11:0] idle_position;
  logic [7:0]  idle_frames;

  logic        run;
  logic        search_busy;
  logic        search_start;
  logic        stop_request;
  logic        timeout_hit;
  logic        consecutive;
  logic        use_prev;
  logic        take_candidate;
  logic        estimate_request;
  logic        decide_request;
  logic        decide;
  logic        arm;
  logic [7:0]  strobe_frame;
  logic [11:0] mark_position;
  logic [7:0]  mark_frame;
  logic [11:0] mark_distance;
  logic [11:0] mark_sum;
  logic [12:0] mark_wrapped;
  logic        pass_launch;
  logic        units_idle;
  logic        search_end;
  logic [7:0]  rotation_frames;
  logic        next_is_last;

  // ------------------------------------------------------------------------
  // Search start and end
  // ------------------------------------------------------------------------
  assign run          = (main_state == MAIN_RUN);
  assign search_busy  = (main_state != MAIN_IDLE) | sts_valid | ~sts_ready;
  assign search_start = cmd_valid & cmd_start & ~search_busy;
  assign stop_request = cmd_valid & cmd_stop & (main_state != MAIN_IDLE);
  assign timeout_hit  = (cfg_timeout != 8'd0) & (idle_frames == cfg_timeout);

  assign units_idle = (est_state != EST_RUN)
                    & (dec_state != DEC_F256) & (dec_state != DEC_COMB)
                    & (win_state != WIN_NSSS)
                    & ~pass_running;

  // A found search whose record cannot be loaded yet waits, unless a stop or
  // a timeout has arrived in the meantime.
  assign search_end = (main_state == MAIN_DRAIN) & units_idle
                    & (~found | pp_emit_ready | (end_cause != END_FOUND));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state   <= MAIN_IDLE;
      end_cause    <= END_FOUND;
      busy         <= 1'b0;
      sts_valid    <= 1'b0;
      sts_end_code <= END_FOUND;
      pp_emit      <= 1'b0;
    end else begin
      busy      <= search_busy;
      sts_valid <= search_end;
      pp_emit   <= search_end & found & pp_emit_ready;

      if (search_start) begin
        end_cause <= cmd_stop ? END_STOPPED : END_FOUND;
      end else if (end_cause == END_FOUND) begin
        if (stop_request) begin
          end_cause <= END_STOPPED;
        end else if (timeout_hit && main_state != MAIN_IDLE) begin
          end_cause <= END_TIMEOUT;
        end
      end

      if (search_end) begin
        sts_end_code <= (found && pp_emit_ready) ? END_FOUND : end_cause;
      end

      case (main_state)
        MAIN_IDLE: begin
          if (search_start) begin
            main_state <= MAIN_RUN;
          end
        end
        MAIN_RUN: begin
          if (end_cause != END_FOUND || (pass_launch && next_is_last)) begin
            main_state <= MAIN_DRAIN;
          end
        end
        default: begin
          if (search_end) begin
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Settings of the running search
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_reps    <= 4'd0;
      cfg_parity  <= 1'b0;
      scale       <= 5'd0;
      cfg_timeout <= 8'd0;
      first_cell  <= 9'd0;
      last_cell   <= 9'd0;
    end else if (search_start) begin
      cfg_reps    <= cmd_config[3:0];
      cfg_parity  <= cmd_config[4];
      scale       <= cmd_config[9:5];
      cfg_timeout <= cmd_config[23:16];
      first_cell  <= cmd_cell_range[8:0];
      last_cell   <= (cmd_cell_range[24:16] > LAST_CELL) ? LAST_CELL : cmd_cell_range[24:16];
    end
  end

  // ------------------------------------------------------------------------
  // Timeout
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_position <= 12'd0;
      idle_frames   <= 8'd0;
    end else if (search_start || pass_done) begin
      idle_position <= 12'd0;
      idle_frames   <= 8'd0;
    end else if (accepted && main_state != MAIN_IDLE) begin
      if (idle_position == LAST_POSITION) begin
        idle_position <= 12'd0;
        idle_frames   <= idle_frames + 8'd1;
      end else begin
        idle_position <= idle_position + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Capture chain
  // ------------------------------------------------------------------------
  // A strobe that moved since the previous capture breaks the chain, so
  // that P, Q and the start decision use captures with one strobe error.
  assign consecutive      = last_valid & (cap_frame == last_frame + 8'd1)
                          & (cap_position == last_position);
  assign use_prev         = prod_valid & (prod_frame == last_frame);
  assign take_candidate   = consecutive & use_prev & (cap_frame[0] == cfg_parity)
                          & (taken <= {1'b0, cfg_reps});
  assign estimate_request = run & cap_done & consecutive;
  assign decide_request   = estimate_request & take_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid    <= 1'b0;
      last_frame    <= 8'd0;
      last_position <= 12'd0;
      prod_valid    <= 1'b0;
      prod_frame    <= 8'd0;
    end else if (search_start) begin
      last_valid <= 1'b0;
      prod_valid <= 1'b0;
    end else if (run && cap_done) begin
      last_valid    <= 1'b1;
      last_frame    <= cap_frame;
      last_position <= cap_position;
      if (consecutive) begin
        prod_valid <= 1'b1;
        prod_frame <= cap_frame;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Estimate: P and Q of each capture pair
  // ------------------------------------------------------------------------
  // A product waits while a decision holds the estimator's stored angles for
  // its combination.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_state     <= EST_IDLE;
      prod_start    <= 1'b0;
      prod_bank     <= 1'b0;
      prod_use_prev <= 1'b0;
    end else begin
      prod_start <= 1'b0;
      if (search_end) begin
        est_state <= EST_IDLE;
      end else begin
        case (est_state)
          EST_IDLE: begin
            if (estimate_request) begin
              est_state     <= EST_WAIT;
              prod_bank     <= cap_frame[0];
              prod_use_prev <= use_prev;
            end
          end
          EST_WAIT: begin
            if (run && (dec_state == DEC_IDLE || dec_state == DEC_PROD)) begin
              est_state  <= EST_RUN;
              prod_start <= 1'b1;
            end
          end
          default: begin
            if (prod_done) begin
              est_state <= EST_IDLE;
            end
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Decision: NPSS start trials and combination of a taken frame
  // ------------------------------------------------------------------------
  assign decide = decide_request & (dec_state == DEC_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_state  <= DEC_IDLE;
      dec_frame  <= 8'd0;
      f256_start <= 1'b0;
      comb_start <= 1'b0;
    end else begin
      f256_start <= 1'b0;
      comb_start <= 1'b0;
      if (search_end) begin
        dec_state <= DEC_IDLE;
      end else begin
        case (dec_state)
          DEC_IDLE: begin
            if (decide) begin
              dec_state <= DEC_PROD;
              dec_frame <= cap_frame;
            end
          end
          DEC_PROD: begin
            if (est_state == EST_IDLE) begin
              dec_state <= DEC_WAIT;
            end
          end
          DEC_WAIT: begin
            if (run && win_state == WIN_IDLE) begin
              dec_state  <= DEC_F256;
              f256_start <= 1'b1;
            end
          end
          DEC_F256: begin
            if (f256_done) begin
              dec_state  <= run ? DEC_COMB : DEC_IDLE;
              comb_start <= run;
            end
          end
          default: begin
            if (comb_done) begin
              dec_state <= DEC_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign f256_bank = dec_frame[0];

  // ------------------------------------------------------------------------
  // Window: NCO load, window writes and NSSS transforms
  // ------------------------------------------------------------------------
  assign arm = run & (dec_state == DEC_COMB) & comb_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_state       <= WIN_IDLE;
      window_frame    <= 8'd0;
      win_first_frame <= 8'd0;
      taken           <= 5'd0;
      nsss_start      <= 1'b0;
    end else begin
      nsss_start <= 1'b0;
      // Windows written in this search
      if (search_start) begin
        taken <= 5'd0;
      end else if (win_state == WIN_ARMED && win_done) begin
        taken <= taken + 5'd1;
        if (taken == 5'd0) begin
          win_first_frame <= window_frame;
        end
      end

      if (search_end) begin
        win_state <= WIN_IDLE;
      end else begin
        case (win_state)
          WIN_IDLE: begin
            if (arm) begin
              win_state    <= WIN_ARMED;
              window_frame <= dec_frame;
            end
          end
          // The held sample lies before the window, so an armed window
          // always comes
          WIN_ARMED: begin
            if (win_done) begin
              win_state <= WIN_FULL;
            end
          end
          WIN_FULL: begin
            if (run && !pass_running) begin
              win_state  <= WIN_NSSS;
              nsss_start <= 1'b1;
            end
          end
          default: begin
            if (nsss_done) begin
              win_state <= WIN_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      win_freq <= freq40;
      win_rate <= rate20;
    end
  end

  // ------------------------------------------------------------------------
  // Hold and window marks
  // ------------------------------------------------------------------------
  // One position and frame mark the sample at strobe + 958, which waits for
  // the decision, and from arm on the first window sample at strobe + 960
  // + o, two samples plus the chosen start o after the held one. Both are
  // formed by one adder with the frame wrap.

  // The capture of a strobe in the second half of a frame carries the next
  // frame number, while the marks count from the strobe's own frame.
  assign strobe_frame  = cap_frame - {7'd0, cap_position >= HALF_FRAME};

  assign mark_position = decide ? cap_position : win_position;
  assign mark_frame    = decide ? strobe_frame : win_frame;
  assign mark_distance = decide ? HOLD_DISTANCE : 12'd2 + {{9{start_offset[2]}}, start_offset};
  assign mark_sum      = mark_position + mark_distance;
  assign mark_wrapped  = {1'b0, mark_sum} - {1'b0, FRAME_LENGTH};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_position <= 12'd0;
      win_frame    <= 8'd0;
    end else if (decide || arm) begin
      if (mark_wrapped[12]) begin
        win_position <= mark_sum;
        win_frame    <= mark_frame;
      end else begin
        win_position <= mark_wrapped[11:0];
        win_frame    <= mark_frame + 8'd1;
      end
    end
  end

  // A decision left behind by a stop or timeout does not hold the stream
  assign win_pend = run & (dec_state != DEC_IDLE);
  assign win_take = (win_state == WIN_ARMED);

  // The trials read the captures of F - 1 and F
  assign lock = {2{(est_state != EST_IDLE) | (dec_state == DEC_PROD) | (dec_state == DEC_WAIT)
                   | (dec_state == DEC_F256)}};

  // ------------------------------------------------------------------------
  // Passes
  // ------------------------------------------------------------------------
  assign pass_launch     = run & (win_state == WIN_NSSS) & nsss_done;
  assign rotation_frames = window_frame - win_first_frame;
  assign next_is_last    = (passes_started == {1'b0, cfg_reps});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running    <= 1'b0;
      pass_start      <= 1'b0;
      pp_clear        <= 1'b0;
      rrot            <= 2'd0;
      first_pass      <= 1'b0;
      last_pass       <= 1'b0;
      passes_started  <= 5'd0;
      sts_passes      <= 5'd0;
      sts_pass_cycles <= 32'd0;
      found           <= 1'b0;
    end else begin
      pass_start <= pass_launch;
      pp_clear   <= pass_launch & next_is_last;
      if (search_start) begin
        passes_started  <= 5'd0;
        sts_passes      <= 5'd0;
        sts_pass_cycles <= 32'd0;
        found           <= 1'b0;
      end else if (pass_launch) begin
        pass_running   <= 1'b1;
        rrot           <= rotation_frames[2:1];
        first_pass     <= (passes_started == 5'd0);
        last_pass      <= next_is_last;
        passes_started <= passes_started + 5'd1;
      end else if (pass_done) begin
        pass_running    <= 1'b0;
        sts_passes      <= sts_passes + 5'd1;
        sts_pass_cycles <= pass_cycles;
        found           <= last_pass;
      end
    end
  end

  assign pp_freq = win_freq[39:20];
  assign pp_rate = win_rate[19:4];

  // ------------------------------------------------------------------------
  // History capture enable
  // ------------------------------------------------------------------------
  assign cap_en = run;

endmodule
