// ============================================================================
// trace_monitor.sv       Unit-boundary values against the model streams
// ============================================================================

`timescale 1ns/1ps

module trace_monitor (
  input logic clk,
  input logic rst_n
);

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  // The order and field counts follow STREAMS in model/trace_units.py.
  localparam int CAPTURE     = 0;
  localparam int PRODUCT_P   = 1;
  localparam int ANGLE_P     = 2;
  localparam int PRODUCT_Q   = 3;
  localparam int ANGLE_Q     = 4;
  localparam int FFT256      = 5;
  localparam int TRIAL_PEAK  = 6;
  localparam int REFINE      = 7;
  localparam int COMBINE     = 8;
  localparam int ESTIMATE    = 9;
  localparam int NCO         = 10;
  localparam int ROTATED     = 11;
  localparam int WINDOW      = 12;
  localparam int FFT16       = 13;
  localparam int RESOURCES   = 14;
  localparam int BROADCAST   = 15;
  localparam int CORRELATION = 16;
  localparam int ENERGY      = 17;
  localparam int SUM         = 18;
  localparam int STORE       = 19;
  localparam int PEAK        = 20;
  localparam int RECORD      = 21;
  localparam int STREAMS     = 22;

  localparam int SHOWN       = 4;
  localparam int SNAPSHOT    = 4;

  // Rate estimator states, in the order of its state_t
  localparam int ST_NORMALIZE = 2;
  localparam int ST_ROUND     = 13;
  localparam int ST_FREQ      = 14;

  typedef logic [63:0] field_t;

  string  names  [STREAMS] = '{"capture", "product_p", "angle_p", "product_q", "angle_q",
                               "fft256", "trial_peak", "refine", "combine", "estimate", "nco",
                               "rotated", "window", "fft16", "resources", "broadcast",
                               "correlation", "energy", "sum", "store", "peak", "record"};
  int     fields [STREAMS] = '{3, 2, 1, 2, 1, 1, 3, 5, 3, 2, 4, 4, 2, 1, 1, 1, 4, 5, 3, 2, 4, 1};

  int     handle     [STREAMS];
  longint compared   [STREAMS];
  longint mismatched [STREAMS];
  longint extra      [STREAMS];
  longint unparsed   [STREAMS];
  string  line;
  field_t expected   [6];

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    for (int stream = 0; stream < STREAMS; stream++) begin
      handle[stream]     = $fopen({folder, "/", names[stream], ".hex"}, "r");
      compared[stream]   = 0;
      mismatched[stream] = 0;
      extra[stream]      = 0;
      unparsed[stream]   = 0;
      if (handle[stream] == 0) $display("ERROR cannot read %s/%s.hex", folder, names[stream]);
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // The first count words of a line are plain hex digits. The check is made
  // because %h also takes x and z, which a two-state simulator reads as 0.
  function automatic bit plain_hex(input string text, input int count);
    int  words   = 0;
    bit  in_word = 1'b0;
    for (int position = 0; position < text.len() && words < count; position++) begin
      byte character = text[position];
      if (character == " " || character == "\t" || character == "\n") begin
        if (in_word) words++;
        in_word = 1'b0;
      end else if ((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
                   || (character >= "A" && character <= "F")) begin
        in_word = 1'b1;
      end else begin
        return 1'b0;
      end
    end
    return words + int'(in_word) >= count;
  endfunction

  // Next line of a stream into expected[], 0 at the end of the file
  function automatic bit next_line(input int stream);
    int count;
    for (int field = 0; field < 6; field++) expected[field] = '0;
    if (handle[stream] == 0 || $fgets(line, handle[stream]) == 0) return 1'b0;
    case (fields[stream])
      1:       count = $sscanf(line, "%h", expected[0]);
      2:       count = $sscanf(line, "%h %h", expected[0], expected[1]);
      3:       count = $sscanf(line, "%h %h %h", expected[0], expected[1], expected[2]);
      4:       count = $sscanf(line, "%h %h %h %h", expected[0], expected[1], expected[2], expected[3]);
      default: count = $sscanf(line, "%h %h %h %h %h", expected[0], expected[1], expected[2],
                               expected[3], expected[4]);
    endcase
    if (count != fields[stream] || !plain_hex(line, fields[stream])) begin
      unparsed[stream]++;
      $display("UNPARSED %s line '%s'", names[stream], line.substr(0, line.len() - 2));
      for (int field = 0; field < 6; field++) expected[field] = '1;
    end
    return 1'b1;
  endfunction

  function automatic string shown(input int stream, input field_t value [6]);
    string text = "";
    for (int field = 0; field < fields[stream]; field++) text = {text, $sformatf(" %0h", value[field])};
    return text;
  endfunction

  // Compares seen against expected[], whose line the caller has read
  task automatic judge(input int stream, input field_t seen [6]);
    bit same = 1'b1;
    for (int field = 0; field < fields[stream]; field++) same &= expected[field] == seen[field];
    compared[stream]++;
    if (!same) begin
      mismatched[stream]++;
      if (mismatched[stream] <= SHOWN)
        $display("MISMATCH %s #%0d expected%s (%s) seen%s", names[stream], compared[stream] - 1,
                 shown(stream, expected), line.substr(0, line.len() - 2), shown(stream, seen));
    end
  endtask

  // Fields are assigned one at a time, because Verilator 5.046 filled an
  // assignment pattern that holds a function call with zeros.
  task automatic check(input int stream, input field_t f0, input field_t f1 = '0,
                       input field_t f2 = '0, input field_t f3 = '0, input field_t f4 = '0);
    field_t seen [6] = '{default: '0};
    seen[0] = f0;
    seen[1] = f1;
    seen[2] = f2;
    seen[3] = f3;
    seen[4] = f4;
    if (!next_line(stream)) begin
      extra[stream]++;
      if (extra[stream] <= SHOWN)
        $display("EXTRA %s #%0d seen%s, none expected", names[stream],
                 compared[stream] + extra[stream] - 1, shown(stream, seen));
      return;
    end
    judge(stream, seen);
  endtask

  // --------------------------------------------------------------------------
  // Memory images
  // --------------------------------------------------------------------------
  function automatic field_t hist_word(input bit bank, input int address);
    return bank ? 64'(trace_tb.dut.u_hist_ram1.u_macro.mem[address])
                : 64'(trace_tb.dut.u_hist_ram0.u_macro.mem[address]);
  endfunction

  function automatic field_t energy_word(input int bank, input int address);
    case (bank)
      0:       return 64'(trace_tb.dut.u_eng_ram0.u_macro.mem[address]);
      1:       return 64'(trace_tb.dut.u_eng_ram1.u_macro.mem[address]);
      2:       return 64'(trace_tb.dut.u_eng_ram2.u_macro.mem[address]);
      default: return 64'(trace_tb.dut.u_eng_ram3.u_macro.mem[address]);
    endcase
  endfunction

  task automatic fft_image(input int stream, input bit upper, input int words);
    for (int address = 0; address < words; address++)
      check(stream, upper ? 64'(trace_tb.dut.u_fft_ram1.u_macro.mem[address])
                          : 64'(trace_tb.dut.u_fft_ram0.u_macro.mem[address]));
  endtask

  // Only words whose two entries the model has written are compared
  task automatic store_image();
    field_t seen [6] = '{default: '0};
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        if (!next_line(STORE)) begin
          extra[STORE]++;
          if (extra[STORE] <= SHOWN) $display("EXTRA store bank %0d row %0d, none expected", bank, row);
        end else if (expected[0] != 0) begin
          seen[0] = 64'd1;
          seen[1] = energy_word(bank, row);
          judge(STORE, seen);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Boundaries
  // --------------------------------------------------------------------------
  // Sampled at the falling edge of clk, half a cycle after every register
  // and strobe has settled. Memory images are taken SNAPSHOT cycles after
  // their done pulse, once the macro has taken the last write.
  int          rate_state_last = 0;
  int          capture_wait    = 0;
  int          nsss_wait       = 0;
  int          pass_wait       = 0;
  bit          capture_bank;
  logic [7:0]  capture_frame;
  logic [11:0] capture_position;
  int          element         = 0;
  field_t      resource_words [132];
  bit          record_seen     = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      int rate_state;

      // History captures
      if (trace_tb.dut.u_npss_history.cap_done) begin
        capture_wait     = SNAPSHOT;
        capture_bank     = trace_tb.dut.u_npss_history.cap_frame[0];
        capture_frame    = trace_tb.dut.u_npss_history.cap_frame;
        capture_position = trace_tb.dut.u_npss_history.cap_position;
      end else if (capture_wait > 0) begin
        capture_wait--;
        if (capture_wait == 0)
          for (int address = 0; address < 244; address++)
            check(CAPTURE, 64'(capture_frame), 64'(capture_position), hist_word(capture_bank, address));
      end

      // Products and angles
      rate_state = int'(trace_tb.dut.u_rate_estimator.state);
      if (rate_state == ST_NORMALIZE && rate_state_last != ST_NORMALIZE) begin
        if (trace_tb.dut.u_rate_estimator.angle_of_q)
          check(PRODUCT_Q, 64'(trace_tb.dut.u_rate_estimator.sum_re), 64'(trace_tb.dut.u_rate_estimator.sum_im));
        else
          check(PRODUCT_P, 64'(trace_tb.dut.u_rate_estimator.sum_re), 64'(trace_tb.dut.u_rate_estimator.sum_im));
      end
      if (trace_tb.dut.u_rate_estimator.prod_done) begin
        check(ANGLE_P, 64'(trace_tb.dut.u_rate_estimator.a_p));
        if (trace_tb.dut.u_rate_estimator.use_prev) check(ANGLE_Q, 64'(trace_tb.dut.u_rate_estimator.a_q));
      end

      // Combination
      if (rate_state == ST_FREQ && rate_state_last == ST_ROUND)
        check(COMBINE, 64'(unsigned'(trace_tb.dut.u_rate_estimator.delta)),
              64'(trace_tb.dut.u_rate_estimator.tc), 64'(trace_tb.dut.u_rate_estimator.t_value));
      if (trace_tb.dut.u_rate_estimator.comb_done)
        check(ESTIMATE, 64'(trace_tb.dut.u_rate_estimator.freq40), 64'(trace_tb.dut.u_rate_estimator.rate20));
      rate_state_last = rate_state;

      // NPSS start trials
      if (trace_tb.dut.u_fft_engine.decide) begin
        check(TRIAL_PEAK, 64'(trace_tb.dut.u_fft_engine.trial), 64'(trace_tb.dut.u_fft_engine.scan_peak),
              64'(trace_tb.dut.u_fft_engine.best_power));
        fft_image(FFT256, 1'b0, 256);
      end
      if (trace_tb.dut.u_fft_engine.f256_done)
        check(REFINE, 64'(trace_tb.dut.u_fft_engine.start_offset), 64'(trace_tb.dut.u_fft_engine.peak_bin),
              64'(trace_tb.dut.u_fft_engine.x_m), 64'(trace_tb.dut.u_fft_engine.x_0),
              64'(trace_tb.dut.u_fft_engine.x_p));

      // Dechirp NCO: state of a window sample as it leaves stage 1
      if (trace_tb.dut.u_dechirp_nco.advance && trace_tb.dut.u_dechirp_nco.valid1
          && trace_tb.dut.u_dechirp_nco.tags1[1])
        check(NCO, 64'(trace_tb.dut.u_dechirp_nco.phase_high), 64'(trace_tb.dut.u_dechirp_nco.phase_low),
              64'(trace_tb.dut.u_dechirp_nco.freq_high), 64'(trace_tb.dut.u_dechirp_nco.freq_low));
      if (trace_tb.dut.d_valid && trace_tb.dut.d_ready && trace_tb.dut.d_nsss)
        check(ROTATED, 64'(trace_tb.dut.d_re), 64'(trace_tb.dut.d_im),
              64'(unsigned'(16'(signed'(trace_tb.dut.d_rot_re)))), 64'(unsigned'(16'(signed'(trace_tb.dut.d_rot_im)))));
      if (trace_tb.dut.nw_valid && trace_tb.dut.nw_ready)
        check(WINDOW, 64'(trace_tb.dut.nw_addr), 64'(trace_tb.dut.nw_data));

      // NSSS transforms
      if (trace_tb.dut.nsss_done) begin
        nsss_wait = SNAPSHOT;
      end else if (nsss_wait > 0) begin
        nsss_wait--;
        if (nsss_wait == 0) begin
          fft_image(FFT16, 1'b0, 256);
          fft_image(RESOURCES, 1'b1, 132);
        end
      end

      // Resource element broadcast, against the pass's 132 expected words
      if (trace_tb.dut.pass_start) begin
        for (int index = 0; index < 132; index++) begin
          if (next_line(BROADCAST)) begin
            resource_words[index] = expected[0];
          end else begin
            resource_words[index] = '1;
            if (index == 0) $display("EXTRA broadcast: a pass without expected resource elements");
            extra[BROADCAST]++;
          end
        end
      end
      if (trace_tb.dut.re_valid) begin
        if (trace_tb.dut.grp_start) element = 0;
        compared[BROADCAST]++;
        if (element >= 132 || 64'(trace_tb.dut.re_data) != resource_words[element]) begin
          mismatched[BROADCAST]++;
          if (mismatched[BROADCAST] <= SHOWN)
            $display("MISMATCH broadcast #%0d element %0d expected %0h seen %0h", compared[BROADCAST] - 1,
                     element, element < 132 ? resource_words[element] : '1, trace_tb.dut.re_data);
        end
        element++;
      end

      // Lanes, in lane order within a group
      if (trace_tb.dut.g_lane[0].u_nsss_lane.acc_done)
        check(CORRELATION, 64'(trace_tb.dut.u_lane_scheduler.result_shift),
              64'(trace_tb.dut.u_lane_scheduler.result_cell),
              64'(unsigned'(trace_tb.dut.g_lane[0].u_nsss_lane.acc_re)), 64'(unsigned'(trace_tb.dut.g_lane[0].u_nsss_lane.acc_im)));
      if (trace_tb.dut.g_lane[1].u_nsss_lane.acc_done)
        check(CORRELATION, 64'(trace_tb.dut.u_lane_scheduler.result_shift),
              64'(trace_tb.dut.u_lane_scheduler.result_cell + 9'd1),
              64'(unsigned'(trace_tb.dut.g_lane[1].u_nsss_lane.acc_re)), 64'(unsigned'(trace_tb.dut.g_lane[1].u_nsss_lane.acc_im)));
      if (trace_tb.dut.g_lane[2].u_nsss_lane.acc_done)
        check(CORRELATION, 64'(trace_tb.dut.u_lane_scheduler.result_shift),
              64'(trace_tb.dut.u_lane_scheduler.result_cell + 9'd2),
              64'(unsigned'(trace_tb.dut.g_lane[2].u_nsss_lane.acc_re)), 64'(unsigned'(trace_tb.dut.g_lane[2].u_nsss_lane.acc_im)));

      // Energy store
      if (trace_tb.dut.upd_valid)
        check(ENERGY, 64'(trace_tb.dut.upd_shift), 64'(trace_tb.dut.upd_cell), 64'(trace_tb.dut.upd_energy),
              64'(trace_tb.dut.upd_first), 64'(trace_tb.dut.upd_peak));
      if (trace_tb.dut.sum_valid)
        check(SUM, 64'(trace_tb.dut.sum_shift), 64'(trace_tb.dut.sum_cell), 64'(trace_tb.dut.sum_value));
      if (trace_tb.dut.pass_done) begin
        pass_wait = SNAPSHOT;
      end else if (pass_wait > 0) begin
        pass_wait--;
        if (pass_wait == 0) store_image();
      end

      // Peak and record
      if (trace_tb.dut.u_peak_picker.emit && !trace_tb.dut.u_peak_picker.res_valid)
        check(PEAK, 64'(trace_tb.dut.u_peak_picker.best_cell), 64'(trace_tb.dut.u_peak_picker.best_shift),
              64'(trace_tb.dut.u_peak_picker.best_value), 64'(trace_tb.dut.u_peak_picker.tied));
      if (trace_tb.dut.res_valid && !record_seen) check(RECORD, trace_tb.dut.res_data);
      record_seen = trace_tb.dut.res_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  // A stream fails on any mismatch, extra or missing value, unparsed line
  // or unreadable file. Empty streams are judged by the run script.
  task automatic report(input int driver_errors);
    int failed = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      longint missing = 0;
      if (handle[stream] != 0) begin
        while (next_line(stream)) missing++;
        $fclose(handle[stream]);
      end
      if (missing > 0) $display("MISSING %s: %0d expected values not seen", names[stream], missing);
      if (handle[stream] == 0 || mismatched[stream] || missing || extra[stream] || unparsed[stream]) failed++;
      $display("STREAM %-12s compared %0d mismatched %0d missing %0d extra %0d unparsed %0d file %0d",
               names[stream], compared[stream], mismatched[stream], missing, extra[stream],
               unparsed[stream], handle[stream] != 0);
    end
    if (failed == 0 && driver_errors == 0) $display("TRACE PASS");
    else $display("TRACE FAIL %0d streams, %0d driver errors", failed, driver_errors);
  endtask

endmodule
