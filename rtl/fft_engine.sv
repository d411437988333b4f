// ============================================================================
// fft_engine.sv          FFT engine, peak search and RE extraction
// ============================================================================

module fft_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        f256_start,
  input  logic        f256_bank,
  output logic        f256_done,
  output logic [2:0]  start_offset,
  output logic [7:0]  peak_bin,
  output logic [31:0] x_m,
  output logic [31:0] x_0,
  output logic [31:0] x_p,

  output logic        rd_en,
  output logic [1:0]  rd_mask,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,

  input  logic        nw_valid,
  output logic        nw_ready,
  input  logic [7:0]  nw_addr,
  input  logic [31:0] nw_data,

  input  logic        nsss_start,
  output logic        nsss_done,

  input  logic        re_rd_en,
  input  logic [7:0]  re_rd_addr,
  output logic [31:0] re_rd_data,

  output logic        fft0_cs,
  output logic        fft0_we,
  output logic [7:0]  fft0_addr,
  output logic [31:0] fft0_wdata,
  input  logic [31:0] fft0_rdata,

  output logic        fft1_cs,
  output logic        fft1_we,
  output logic [7:0]  fft1_addr,
  output logic [31:0] fft1_wdata,
  input  logic [31:0] fft1_rdata,

  output logic        active
);

  // --------------------------------------------------------------------------
  // Slot kinds
  // --------------------------------------------------------------------------
  // Work is issued in slots of four cycles. Phases 0 and 1 read, phase 2
  // writes the sum of the pair read one slot earlier and phase 3 writes the
  // product of the item read two slots earlier.
  localparam logic [2:0] DRAIN     = 3'd0;
  localparam logic [2:0] LOAD      = 3'd1;
  localparam logic [2:0] BUTTERFLY = 3'd2;
  localparam logic [2:0] SCAN      = 3'd3;
  localparam logic [2:0] PEAK      = 3'd4;
  localparam logic [2:0] EXTRACT   = 3'd5;
  localparam logic [2:0] FINISH    = 3'd6;

  localparam logic [3:0] LAST_TRIAL = 4'd9;

  logic        busy;
  logic        nsss_mode;
  logic        bank;
  logic        ram1_owner;
  logic [1:0]  phase;
  logic [2:0]  kind;
  logic [2:0]  kind_d1;
  logic [2:0]  kind_d2;
  logic [7:0]  item;
  logic [2:0]  stage;
  logic [3:0]  symbol;
  logic [2:0]  kind_next;
  logic [7:0]  item_next;
  logic [2:0]  stage_next;
  logic [3:0]  symbol_next;
  logic        last_pair;
  logic        slot_end;
  logic        finish;
  logic [3:0]  trial;
  logic [2:0]  trial_offset;
  logic [2:0]  trial_word;
  logic        trial_bank;

  logic [7:0]  window_start;
  logic [2:0]  window_delay;
  logic [7:0]  base;
  logic [6:0]  low_mask;
  logic [6:0]  pair_low;
  logic [6:0]  pair_high;
  logic [7:0]  pair_first;
  logic [7:0]  pair_second;
  logic [7:0]  span;
  logic [6:0]  pair_twiddle;
  logic [3:0]  tone;
  logic [2:0]  tone_magnitude;
  logic        tone_negative;
  logic [6:0]  extract_step;
  logic [7:0]  extract_index;
  logic [7:0]  element_index;
  logic [7:0]  scan_bin_next;
  logic [7:0]  peak_offset;
  logic [7:0]  peak_neighbour;
  logic        second_read;
  logic [7:0]  pair_address;
  logic [7:0]  scan_address;
  logic [7:0]  peak_address;
  logic [7:0]  extract_address;
  logic [7:0]  local_address;
  logic [7:0]  slot_address;
  logic [7:0]  first_address_d1;
  logic [7:0]  second_address_d1;
  logic [7:0]  second_address_d2;

  logic        port_read;
  logic        port_write0;
  logic        port_write1;
  logic [7:0]  port_address_next;
  logic [31:0] port_data_next;
  logic        port_cs0;
  logic        port_cs1;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  logic [7:0]  coefficient_index_next;
  logic [7:0]  coefficient_index;
  logic signed [7:0]  replica_re;
  logic signed [7:0]  replica_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic [31:0] replica_word;
  logic [31:0] coefficient;
  logic [31:0] history_word;

  logic        loading_d1;
  logic        loading_d2;
  logic        conjugate_d1;
  logic        conjugate_d2;
  logic        capture_first;
  logic        capture_second;
  logic [2:0]  operand_kind;
  logic        compare;
  logic [31:0] sum_word;
  logic [31:0] product_word;
  logic [31:0] power;
  logic [31:0] best_power;
  logic [7:0]  scan_bin;
  logic [7:0]  scan_peak;
  logic [31:0] previous_power;
  logic [32:0] power_sum;
  logic [32:0] held_sum;
  logic        decide;
  logic        better_next;
  logic        better;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  assign slot_end = busy & (phase == 2'd3);
  assign finish = busy & (kind == FINISH) & (phase == 2'd1);
  assign last_pair = nsss_mode ? (item[2:0] == 3'd7) : (item[6:0] == 7'd127);

  always_comb begin
    kind_next = kind;
    item_next = item + 8'd1;
    stage_next = stage;
    symbol_next = symbol;
    case (kind)
      LOAD: begin
        if (item == 8'd255) begin
          kind_next = BUTTERFLY;
        end
      end
      BUTTERFLY: begin
        if (last_pair) begin
          item_next = 8'd0;
          stage_next = stage + 3'd1;
          if (stage == 3'd7) begin
            if (!nsss_mode) begin
              kind_next = SCAN;
            end else if (symbol == 4'd10) begin
              kind_next = EXTRACT;
              symbol_next = 4'd0;
            end else begin
              stage_next = 3'd4;
              symbol_next = symbol + 4'd1;
            end
          end
        end
      end
      SCAN: begin
        if (item == 8'd127) begin
          kind_next = DRAIN;
          item_next = 8'd0;
        end
      end
      DRAIN: begin
        if (item == 8'd1) begin
          kind_next = nsss_mode ? FINISH : PEAK;
        end
      end
      PEAK: begin
        item_next = 8'd0;
        kind_next = (trial == LAST_TRIAL) ? FINISH : LOAD;
      end
      EXTRACT: begin
        if (item == 8'd11) begin
          item_next = 8'd0;
          if (symbol == 4'd10) begin
            kind_next = DRAIN;
          end else begin
            symbol_next = symbol + 4'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      nsss_mode  <= 1'b0;
      bank       <= 1'b0;
      ram1_owner <= 1'b0;
      phase      <= 2'd0;
      kind       <= DRAIN;
      kind_d1    <= DRAIN;
      kind_d2    <= DRAIN;
      item       <= 8'd0;
      stage      <= 3'd0;
      symbol     <= 4'd0;
    end else if (!busy) begin
      if (f256_start || nsss_start) begin
        busy       <= 1'b1;
        nsss_mode  <= !f256_start;
        ram1_owner <= !f256_start;
        phase      <= 2'd0;
        kind       <= f256_start ? LOAD : BUTTERFLY;
        kind_d1    <= DRAIN;
        kind_d2    <= DRAIN;
        item       <= 8'd0;
        stage      <= f256_start ? 3'd0 : 3'd4;
        symbol     <= 4'd0;
      end
      if (f256_start) begin
        bank <= f256_bank;
      end
    end else begin
      phase <= phase + 2'd1;
      if (slot_end) begin
        kind    <= kind_next;
        kind_d1 <= kind;
        kind_d2 <= kind_d1;
        item    <= item_next;
        stage   <= stage_next;
        symbol  <= symbol_next;
      end
      if (finish) begin
        busy       <= 1'b0;
        ram1_owner <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f256_done <= 1'b0;
      nsss_done <= 1'b0;
    end else begin
      f256_done <= finish & !nsss_mode;
      nsss_done <= finish & nsss_mode;
    end
  end

  // Clock enable of the engine
  assign nw_ready = !busy;
  assign active = busy | f256_start | nsss_start | nw_valid | port_cs0 | f256_done | nsss_done;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  // Window start n_l and delay d_l of symbol l = symbol + 3
  always_comb begin
    case (symbol)
      4'd0:    {window_start, window_delay} = {8'd53, 3'd3};
      4'd1:    {window_start, window_delay} = {8'd70, 3'd2};
      4'd2:    {window_start, window_delay} = {8'd87, 3'd1};
      4'd3:    {window_start, window_delay} = {8'd104, 3'd0};
      4'd4:    {window_start, window_delay} = {8'd122, 3'd6};
      4'd5:    {window_start, window_delay} = {8'd139, 3'd5};
      4'd6:    {window_start, window_delay} = {8'd156, 3'd4};
      4'd7:    {window_start, window_delay} = {8'd173, 3'd3};
      4'd8:    {window_start, window_delay} = {8'd190, 3'd2};
      4'd9:    {window_start, window_delay} = {8'd207, 3'd1};
      default: {window_start, window_delay} = {8'd224, 3'd0};
    endcase
  end

  assign base = nsss_mode ? window_start : 8'd0;

  // Pair (i, i + h) of the butterfly counter; the 16-point transform runs
  // as stages 4 to 7 of the 256-point address pattern.
  assign low_mask = 7'h7f >> stage;
  assign pair_low = item[6:0] & low_mask;
  assign pair_high = item[6:0] & ~low_mask;
  assign pair_first = {pair_high, 1'b0} | {1'b0, pair_low};
  assign span = 8'h80 >> stage;
  assign pair_second = pair_first | span;
  assign pair_twiddle = item[6:0] << stage;

  // Resource element k of symbol l. Negative tones use the conjugate of
  // the positive twiddle, which equals W256^(256 - m) in the table, so the
  // twiddle table is only read below index 128.
  assign tone = item[3:0] - 4'd6;
  assign tone_negative = item[3:0] < 4'd6;
  assign tone_magnitude = tone_negative ? 3'd6 - item[2:0] : item[2:0] - 3'd6;
  assign extract_step = {4'd0, tone_magnitude} * {3'd0, window_delay, 1'b0};
  assign extract_index = {1'b0, extract_step};
  assign element_index = {1'b0, symbol, 3'd0} + {2'd0, symbol, 2'd0} + item;

  // Peak neighbours X[b - 1], X[b], X[b + 1]
  always_comb begin
    case (phase)
      2'd0:    peak_offset = 8'hff;
      2'd1:    peak_offset = 8'h00;
      default: peak_offset = 8'h01;
    endcase
  end

  assign peak_neighbour = scan_peak + peak_offset;

  // Read address of the slot; bins sit at bit-reversed addresses
  assign second_read = phase[0];
  assign pair_address = second_read ? pair_second : pair_first;
  assign scan_address = {second_read, item[0], item[1], item[2], item[3], item[4], item[5], item[6]};
  assign peak_address = {peak_neighbour[0], peak_neighbour[1], peak_neighbour[2], peak_neighbour[3],
                         peak_neighbour[4], peak_neighbour[5], peak_neighbour[6], peak_neighbour[7]};
  assign extract_address = {4'd0, tone[0], tone[1], tone[2], tone[3]};

  always_comb begin
    case (kind)
      BUTTERFLY: local_address = pair_address;
      SCAN:      local_address = scan_address;
      PEAK:      local_address = peak_address;
      EXTRACT:   local_address = extract_address;
      default:   local_address = item;
    endcase
  end

  assign slot_address = base + local_address;

  // Write-back addresses follow the slot that read the pair
  always_ff @(posedge clk) begin
    if (slot_end) begin
      first_address_d1  <= base + pair_first;
      second_address_d1 <= (kind == EXTRACT) ? element_index : slot_address;
      second_address_d2 <= second_address_d1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory port schedule
  // --------------------------------------------------------------------------
  // The stages run back to back without draining. Within a stage the pairs
  // are disjoint. Butterfly k writes its sum in slot k + 1 and its product
  // in slot k + 2, so only butterflies 0 and 1 of the next stage read before
  // the previous stage has written its last word. They read words near the
  // start of the buffer, which were written at least three slots earlier
  // in the 16-point transform and far earlier in the 256-point one. The
  // 16-point windows do not overlap, the extraction reads symbol 3 first
  // and the scan starts with words that hold butterfly sums.
  always_comb begin
    port_read = 1'b0;
    port_write0 = 1'b0;
    port_write1 = 1'b0;
    port_address_next = slot_address;
    port_data_next = product_word;
    case (phase)
      2'd0: begin
        port_read = (kind == BUTTERFLY) | (kind == SCAN) | (kind == PEAK);
      end
      2'd1: begin
        port_read = (kind == BUTTERFLY) | (kind == SCAN) | (kind == PEAK) | (kind == EXTRACT);
      end
      2'd2: begin
        if (kind == PEAK) begin
          port_read = 1'b1;
        end else begin
          port_write0 = kind_d1 == BUTTERFLY;
          port_address_next = first_address_d1;
          port_data_next = sum_word;
        end
      end
      default: begin
        port_write0 = loading_d2 | (kind_d2 == BUTTERFLY);
        port_write1 = kind_d2 == EXTRACT;
        port_address_next = second_address_d2;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_cs0 <= 1'b0;
      port_cs1 <= 1'b0;
    end else if (busy) begin
      port_cs0 <= port_read | port_write0;
      port_cs1 <= port_write1;
    end else begin
      port_cs0 <= nw_valid;
      port_cs1 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (port_read || port_write0 || port_write1) begin
        port_we   <= port_write0 | port_write1;
        port_addr <= port_address_next;
      end
      if (port_write0 || port_write1) begin
        port_wdata <= port_data_next;
      end
    end else if (nw_valid) begin
      port_we    <= 1'b1;
      port_addr  <= nw_addr;
      port_wdata <= nw_data;
    end
  end

  assign fft0_cs = port_cs0;
  assign fft0_we = port_we;
  assign fft0_addr = port_addr;
  assign fft0_wdata = port_wdata;

  // The lanes read the NSSS store whenever the engine does not own it. The
  // select is a register, so the path works with the engine clock stopped.
  assign fft1_cs = ram1_owner ? port_cs1 : re_rd_en;
  assign fft1_we = ram1_owner;
  assign fft1_addr = ram1_owner ? port_addr : re_rd_addr;
  assign fft1_wdata = port_wdata;
  assign re_rd_data = fft1_rdata;

  // --------------------------------------------------------------------------
  // NPSS start trials
  // --------------------------------------------------------------------------
  // Trial t transforms start (t >> 1) of the order 0, -1, +1, -2, +2, on the
  // capture of F - 1 for even t and of F for odd t. Start o begins at
  // capture word 2 + o.
  always_comb begin
    case (trial[3:1])
      3'd0:    trial_offset = 3'd0;
      3'd1:    trial_offset = 3'b111;
      3'd2:    trial_offset = 3'd1;
      3'd3:    trial_offset = 3'b110;
      default: trial_offset = 3'd2;
    endcase
  end

  assign trial_word = trial_offset + 3'd2;

  assign trial_bank = trial[0] ? bank : !bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial <= 4'd0;
    end else if (f256_start && !busy) begin
      trial <= 4'd0;
    end else if (slot_end && kind == PEAK) begin
      trial <= trial + 4'd1;
    end
  end

  // History reads. Words 240 to 255 of the transform input are products
  // with the zero entries of the replica, so the bank is not read there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= busy & (phase == 2'd1) & (kind == LOAD) & (item < 8'd240);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd1 && kind == LOAD) begin
      rd_addr <= item + {5'd0, trial_word};
    end
  end

  assign rd_mask = {rd_en & trial_bank, rd_en & !trial_bank};

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------
  always_comb begin
    case (kind)
      BUTTERFLY: coefficient_index_next = {1'b0, pair_twiddle};
      EXTRACT:   coefficient_index_next = extract_index;
      default:   coefficient_index_next = item;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd0) begin
      coefficient_index <= coefficient_index_next;
    end
  end

  npss_replica u_npss_replica (
    .index      (coefficient_index),
    .replica_re (replica_re),
    .replica_im (replica_im)
  );

  twiddle_rom u_twiddle_rom (
    .index      ({1'b0, coefficient_index[6:0]}),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  assign loading_d1 = kind_d1 == LOAD;
  assign loading_d2 = kind_d2 == LOAD;

  assign replica_word = {{8{replica_re[7]}}, replica_re, {8{replica_im[7]}}, replica_im};
  assign coefficient = loading_d1 ? replica_word : {twiddle_re, twiddle_im};

  assign history_word = trial_bank ? rd_data1 : rd_data0;

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  assign capture_first = busy & (phase == 2'd3) & ((kind == BUTTERFLY) | (kind == SCAN));
  assign capture_second = busy & (phase == 2'd0) & (loading_d1 | (kind_d1 == BUTTERFLY) | (kind_d1 == SCAN) | (kind_d1 == EXTRACT));
  assign operand_kind = (phase == 2'd0) ? kind_d2 : kind_d1;

  // The replica and the negative tones multiply by the conjugate
  always_ff @(posedge clk) begin
    if (slot_end) begin
      conjugate_d1 <= (kind == LOAD) | ((kind == EXTRACT) & tone_negative);
      conjugate_d2 <= conjugate_d1;
    end
  end

  // The pipeline advances only while busy, so nothing changes in a cycle
  // without active.
  fft_butterfly u_butterfly (
    .clk             (clk),
    .advance         (busy),
    .read_data       (fft0_rdata),
    .history_data    (history_word),
    .capture_first   (capture_first),
    .capture_second  (capture_second),
    .pair_difference (kind_d1 == BUTTERFLY),
    .pair_history    (loading_d1),
    .coefficient     (coefficient),
    .product         (phase - 2'd1),
    .conjugate       ((phase == 2'd0) ? conjugate_d2 : conjugate_d1),
    .square          (operand_kind == SCAN),
    .accumulate      (!phase[0]),
    .capture_real    (busy & (phase == 2'd1)),
    .scale_replica   (loading_d2),
    .scale_extract   (kind_d2 == EXTRACT),
    .sum_word        (sum_word),
    .product_word    (product_word),
    .power           (power)
  );

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------
  // Powers leave the accumulator in bin order, so a strict compare keeps
  // the first of equal maxima.
  assign compare = busy & phase[0] & (kind_d2 == SCAN);
  assign scan_bin_next = scan_bin + 8'd1;

  always_ff @(posedge clk) begin
    if (busy && kind == LOAD) begin
      best_power <= 32'd0;
      scan_peak  <= 8'd0;
      scan_bin   <= 8'd0;
    end else if (compare) begin
      scan_bin <= scan_bin_next;
      if (power > best_power) begin
        best_power <= power;
        scan_peak  <= scan_bin;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start decision
  // --------------------------------------------------------------------------
  // Bin 255 is compared at the edge that starts PEAK, so the decision is
  // taken in phase 0 of PEAK and not at the end of DRAIN. A start is held
  // only on a larger sum of the peak powers of F - 1 and F, so ties keep
  // the start tried first.
  assign decide      = busy & (phase == 2'd0) & (kind == PEAK);
  assign power_sum   = {1'b0, previous_power} + {1'b0, best_power};
  assign better_next = trial[0] & ((trial[3:1] == 3'd0) | (power_sum > held_sum));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      better       <= 1'b0;
      held_sum     <= 33'd0;
      start_offset <= 3'd0;
    end else if (f256_start && !busy) begin
      better       <= 1'b0;
      held_sum     <= 33'd0;
      start_offset <= 3'd0;
    end else if (decide) begin
      better <= better_next;
      if (better_next) begin
        held_sum     <= power_sum;
        start_offset <= trial_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && !trial[0]) begin
      previous_power <= best_power;
    end
    if (decide && better_next) begin
      peak_bin <= scan_peak;
    end
  end

  // X[b - 1] lands in phase 3 of PEAK, X[b] and X[b + 1] in phases 0 and 1
  // of the next slot
  always_ff @(posedge clk) begin
    if (busy && phase == 2'd3 && kind == PEAK && better) begin
      x_m <= fft0_rdata;
    end
    if (busy && phase == 2'd0 && kind_d1 == PEAK && better) begin
      x_0 <= fft0_rdata;
    end
    if (busy && phase == 2'd1 && kind_d1 == PEAK && better) begin
      x_p <= fft0_rdata;
    end
  end

endmodule
