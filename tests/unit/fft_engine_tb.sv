// ============================================================================
// fft_engine_tb.sv       FFT engine unit testbench
// ============================================================================

`timescale 1ns / 1ps

module fft_engine_tb;

  localparam int MAX_CAPTURES = 16;
  localparam int MAX_WINDOWS  = 16;
  localparam int CAPTURE_WORDS = 244;
  localparam int F256_WORDS   = 261;
  localparam int NSSS_WORDS   = 372;
  localparam int TIMEOUT      = 80000;
  localparam int ABORT_CYCLES = 20000;
  localparam int MAX_REPORTS  = 20;
  localparam int PORTS        = 4;
  localparam logic [31:0] MARKER = 32'h5a5a_a5a5;

  // --------------------------------------------------------------------------
  // Clock, reset and stimulus
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        gated_clk;
  logic        f256_start = 1'b0;
  logic        f256_bank = 1'b0;
  logic        nw_valid = 1'b0;
  logic [7:0]  nw_addr = 8'd0;
  logic [31:0] nw_data = 32'd0;
  logic        nsss_start = 1'b0;
  logic        re_rd_en = 1'b0;
  logic [7:0]  re_rd_addr = 8'd0;

  always #6.6665 clk = ~clk;

  // --------------------------------------------------------------------------
  // Engine on the gated clock and its memories
  // --------------------------------------------------------------------------
  logic        d_f256_done;
  logic [2:0]  d_start_offset;
  logic [7:0]  d_peak_bin;
  logic [31:0] d_x_m;
  logic [31:0] d_x_0;
  logic [31:0] d_x_p;
  logic        d_rd_en;
  logic [1:0]  d_rd_mask;
  logic [7:0]  d_rd_addr;
  logic        d_nw_ready;
  logic        d_nsss_done;
  logic [31:0] d_re_rd_data;
  logic        d_fft0_cs;
  logic        d_fft0_we;
  logic [7:0]  d_fft0_addr;
  logic [31:0] d_fft0_wdata;
  logic [31:0] d_fft0_rdata;
  logic        d_fft1_cs;
  logic        d_fft1_we;
  logic [7:0]  d_fft1_addr;
  logic [31:0] d_fft1_wdata;
  logic [31:0] d_fft1_rdata;
  logic        d_active;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (d_active),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fft_engine u_dut (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .f256_start   (f256_start),
    .f256_bank    (f256_bank),
    .f256_done    (d_f256_done),
    .start_offset (d_start_offset),
    .peak_bin     (d_peak_bin),
    .x_m          (d_x_m),
    .x_0          (d_x_0),
    .x_p          (d_x_p),
    .rd_en        (d_rd_en),
    .rd_mask      (d_rd_mask),
    .rd_addr      (d_rd_addr),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .nw_valid     (nw_valid),
    .nw_ready     (d_nw_ready),
    .nw_addr      (nw_addr),
    .nw_data      (nw_data),
    .nsss_start   (nsss_start),
    .nsss_done    (d_nsss_done),
    .re_rd_en     (re_rd_en),
    .re_rd_addr   (re_rd_addr),
    .re_rd_data   (d_re_rd_data),
    .fft0_cs      (d_fft0_cs),
    .fft0_we      (d_fft0_we),
    .fft0_addr    (d_fft0_addr),
    .fft0_wdata   (d_fft0_wdata),
    .fft0_rdata   (d_fft0_rdata),
    .fft1_cs      (d_fft1_cs),
    .fft1_we      (d_fft1_we),
    .fft1_addr    (d_fft1_addr),
    .fft1_wdata   (d_fft1_wdata),
    .fft1_rdata   (d_fft1_rdata),
    .active       (d_active)
  );

  sram_256x32 u_fft_ram0 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (d_fft0_cs),
    .we    (d_fft0_we),
    .addr  (d_fft0_addr),
    .wdata (d_fft0_wdata),
    .rdata (d_fft0_rdata)
  );

  sram_256x32 u_fft_ram1 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (d_fft1_cs),
    .we    (d_fft1_we),
    .addr  (d_fft1_addr),
    .wdata (d_fft1_wdata),
    .rdata (d_fft1_rdata)
  );

  // History banks are shared and follow the gated engine's requests
  sram_256x32 u_hist_ram0 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (d_rd_en & d_rd_mask[0]),
    .we    (1'b0),
    .addr  (d_rd_addr),
    .wdata (32'd0),
    .rdata (rd_data0)
  );

  sram_256x32 u_hist_ram1 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (d_rd_en & d_rd_mask[1]),
    .we    (1'b0),
    .addr  (d_rd_addr),
    .wdata (32'd0),
    .rdata (rd_data1)
  );

  // --------------------------------------------------------------------------
  // Reference engine on the free-running clock
  // --------------------------------------------------------------------------
  // Every output must match the gated engine in every cycle, which fails if
  // the engine stops its clock while a register would still change.
  logic        r_f256_done;
  logic [2:0]  r_start_offset;
  logic [7:0]  r_peak_bin;
  logic [31:0] r_x_m;
  logic [31:0] r_x_0;
  logic [31:0] r_x_p;
  logic        r_rd_en;
  logic [1:0]  r_rd_mask;
  logic [7:0]  r_rd_addr;
  logic        r_nw_ready;
  logic        r_nsss_done;
  logic [31:0] r_re_rd_data;
  logic        r_fft0_cs;
  logic        r_fft0_we;
  logic [7:0]  r_fft0_addr;
  logic [31:0] r_fft0_wdata;
  logic [31:0] r_fft0_rdata;
  logic        r_fft1_cs;
  logic        r_fft1_we;
  logic [7:0]  r_fft1_addr;
  logic [31:0] r_fft1_wdata;
  logic [31:0] r_fft1_rdata;
  logic        r_active;

  fft_engine u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .f256_start   (f256_start),
    .f256_bank    (f256_bank),
    .f256_done    (r_f256_done),
    .start_offset (r_start_offset),
    .peak_bin     (r_peak_bin),
    .x_m          (r_x_m),
    .x_0          (r_x_0),
    .x_p          (r_x_p),
    .rd_en        (r_rd_en),
    .rd_mask      (r_rd_mask),
    .rd_addr      (r_rd_addr),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .nw_valid     (nw_valid),
    .nw_ready     (r_nw_ready),
    .nw_addr      (nw_addr),
    .nw_data      (nw_data),
    .nsss_start   (nsss_start),
    .nsss_done    (r_nsss_done),
    .re_rd_en     (re_rd_en),
    .re_rd_addr   (re_rd_addr),
    .re_rd_data   (r_re_rd_data),
    .fft0_cs      (r_fft0_cs),
    .fft0_we      (r_fft0_we),
    .fft0_addr    (r_fft0_addr),
    .fft0_wdata   (r_fft0_wdata),
    .fft0_rdata   (r_fft0_rdata),
    .fft1_cs      (r_fft1_cs),
    .fft1_we      (r_fft1_we),
    .fft1_addr    (r_fft1_addr),
    .fft1_wdata   (r_fft1_wdata),
    .fft1_rdata   (r_fft1_rdata),
    .active       (r_active)
  );

  sram_256x32 u_reference_ram0 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (r_fft0_cs),
    .we    (r_fft0_we),
    .addr  (r_fft0_addr),
    .wdata (r_fft0_wdata),
    .rdata (r_fft0_rdata)
  );

  sram_256x32 u_reference_ram1 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (r_fft1_cs),
    .we    (r_fft1_we),
    .addr  (r_fft1_addr),
    .wdata (r_fft1_wdata),
    .rdata (r_fft1_rdata)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] capture_words [MAX_CAPTURES * 2 * CAPTURE_WORDS];
  logic [31:0] f256_expect   [MAX_CAPTURES * F256_WORDS];
  logic [31:0] window_words  [MAX_WINDOWS * 240];
  logic [31:0] nsss_expect   [MAX_WINDOWS * NSSS_WORDS];
  int          captures;
  int          windows;

  // --------------------------------------------------------------------------
  // Checks and figures
  // --------------------------------------------------------------------------
  int          errors = 0;
  int          cycle = 0;
  int          idle_off_cycles = 0;
  int          fft256_cycles_min = 0;
  int          fft256_cycles_max = 0;
  int          butterfly_cycles_min = 0;
  int          butterfly_cycles_max = 0;
  int          nsss_cycles_min = 0;
  int          nsss_cycles_max = 0;
  bit          compare_enable = 1'b0;
  bit          f256_running = 1'b0;
  int          first_read_cycle = -1;
  int          last_write_cycle = -1;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Gated and free-running engines agree
  logic [301:0] dut_outputs;
  logic [301:0] reference_outputs;

  assign dut_outputs = {d_f256_done, d_start_offset, d_peak_bin, d_x_m, d_x_0, d_x_p, d_rd_en, d_rd_mask, d_rd_addr,
                        d_nw_ready, d_nsss_done, d_re_rd_data, d_fft0_cs, d_fft0_we, d_fft0_addr,
                        d_fft0_wdata, d_fft0_rdata, d_fft1_cs, d_fft1_we, d_fft1_addr, d_fft1_wdata,
                        d_fft1_rdata, d_active};
  assign reference_outputs = {r_f256_done, r_start_offset, r_peak_bin, r_x_m, r_x_0, r_x_p, r_rd_en, r_rd_mask, r_rd_addr,
                              r_nw_ready, r_nsss_done, r_re_rd_data, r_fft0_cs, r_fft0_we, r_fft0_addr,
                              r_fft0_wdata, r_fft0_rdata, r_fft1_cs, r_fft1_we, r_fft1_addr, r_fft1_wdata,
                              r_fft1_rdata, r_active};

  always @(negedge clk) begin
    if (compare_enable && dut_outputs !== reference_outputs) begin
      report($sformatf("gated engine differs from free-running engine: %h / %h", dut_outputs, reference_outputs));
    end
  end

  // Read latency at the memory interfaces. Ports are sampled at the rising
  // edge that takes the request; a read of age k sees the data register as
  // it was after the edge k - 1 edges later. Only reads whose word differs
  // from the data register and from the two reads before them are timed.
  logic [31:0] shadow [PORTS][256];
  bit          pending_valid [PORTS][4];
  bit          pending_resolved [PORTS][4];
  logic [31:0] pending_word [PORTS][4];
  int          latency_count [PORTS][3];
  int          latency_missing [PORTS];

  task automatic watch_port(input int port, input logic cs, input logic we, input logic [7:0] addr,
                            input logic [31:0] wdata, input logic [31:0] rdata);
    logic [31:0] word;
    bit          timed;

    for (int age = 3; age > 0; age--) begin
      pending_valid[port][age] = pending_valid[port][age - 1];
      pending_resolved[port][age] = pending_resolved[port][age - 1];
      pending_word[port][age] = pending_word[port][age - 1];
    end
    for (int age = 1; age < 4; age++) begin
      if (pending_valid[port][age] && !pending_resolved[port][age] && rdata === pending_word[port][age]) begin
        pending_resolved[port][age] = 1'b1;
        latency_count[port][age - 1]++;
      end
    end
    if (pending_valid[port][3] && !pending_resolved[port][3]) begin
      latency_missing[port]++;
      report($sformatf("port %0d: read data never arrived", port));
    end
    pending_valid[port][0] = 1'b0;
    if (cs === 1'b1 && we === 1'b1) begin
      shadow[port][addr] = wdata;
    end else if (cs === 1'b1 && we === 1'b0) begin
      word = shadow[port][addr];
      if (^word === 1'bx) begin
        report($sformatf("port %0d: read of unwritten word %0d", port, addr));
      end
      timed = rdata !== word;
      for (int age = 1; age < 3; age++) begin
        if (pending_valid[port][age] && pending_word[port][age] === word) begin
          timed = 1'b0;
        end
      end
      pending_valid[port][0] = timed;
      pending_resolved[port][0] = 1'b0;
      pending_word[port][0] = word;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      watch_port(0, d_fft0_cs, d_fft0_we, d_fft0_addr, d_fft0_wdata, d_fft0_rdata);
      watch_port(1, d_fft1_cs, d_fft1_we, d_fft1_addr, d_fft1_wdata, d_fft1_rdata);
      watch_port(2, d_rd_en & d_rd_mask[0], 1'b0, d_rd_addr, 32'd0, rd_data0);
      watch_port(3, d_rd_en & d_rd_mask[1], 1'b0, d_rd_addr, 32'd0, rd_data1);
      if (f256_running && d_fft0_cs === 1'b1) begin
        if (d_fft0_we === 1'b0 && first_read_cycle < 0) begin
          first_read_cycle = cycle;
        end
        if (d_fft0_we === 1'b1) begin
          last_write_cycle = cycle;
        end
      end
    end
  end

  function automatic string latency_text(input int port);
    int measured;
    measured = -1;
    for (int age = 0; age < 3; age++) begin
      if (latency_count[port][age] > 0) begin
        measured = (measured < 0) ? age : 99;
      end
    end
    if (measured < 0) begin
      return "none";
    end
    if (measured == 99 || latency_missing[port] > 0) begin
      return "mixed";
    end
    return $sformatf("%0d", measured);
  endfunction

  task automatic record(inout int minimum, inout int maximum, input int value);
    if (minimum == 0 || value < minimum) begin
      minimum = value;
    end
    if (value > maximum) begin
      maximum = value;
    end
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      if (d_active !== 1'b0) begin
        report("active while the engine is idle");
      end
      idle_off_cycles++;
    end
  endtask

  // The capture of F - 1 goes to the other bank
  task automatic load_history(input int index, input bit bank);
    int first;
    logic [31:0] older;
    logic [31:0] newer;
    first = index * 2 * CAPTURE_WORDS;
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      older = capture_words[first + n];
      newer = capture_words[first + CAPTURE_WORDS + n];
      if (bank) begin
        u_hist_ram0.u_macro.mem[n] = older;
        u_hist_ram1.u_macro.mem[n] = newer;
      end else begin
        u_hist_ram0.u_macro.mem[n] = newer;
        u_hist_ram1.u_macro.mem[n] = older;
      end
      shadow[2 + bank][n] = newer;
      shadow[3 - bank][n] = older;
    end
  endtask

  task automatic check_word(input string what, input int index, input logic [31:0] actual,
                            input logic [31:0] expected);
    if (actual !== expected) begin
      report($sformatf("%s %0d: got %h, expected %h", what, index, actual, expected));
    end
  endtask

  // Lane reads of the NSSS store, one request per call and cycle
  int          lane_base = -1;
  bit          lane_pending [2];
  int          lane_address [2];

  task automatic lane_step(input bit enable, input int address);
    if (lane_pending[1]) begin
      check_word("lane read", lane_address[1], d_re_rd_data, nsss_expect[lane_base + 240 + lane_address[1]]);
    end
    lane_pending[1] = lane_pending[0];
    lane_address[1] = lane_address[0];
    lane_pending[0] = enable;
    lane_address[0] = address;
    re_rd_en = enable;
    re_rd_addr = address[7:0];
  endtask

  // --------------------------------------------------------------------------
  // Start trials and peak
  // --------------------------------------------------------------------------
  // A core reset in the middle of the trials, after which the next run must
  // start from the first trial with nothing held.
  task automatic abort_f256(input int index);
    load_history(index, index[0]);
    idle_cycles(3);
    @(negedge clk);
    f256_start = 1'b1;
    f256_bank = index[0];
    @(negedge clk);
    f256_start = 1'b0;
    f256_bank = 1'b0;
    repeat (ABORT_CYCLES) @(negedge clk);
    if (d_f256_done === 1'b1 || d_active !== 1'b1) begin
      report("engine not running when the reset arrives");
    end
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Reads cut off by the reset are not timed
    for (int port = 0; port < PORTS; port++) begin
      for (int age = 0; age < 4; age++) begin
        pending_valid[port][age] = 1'b0;
      end
    end
    if (d_start_offset !== 3'd0) begin
      report("held start not cleared by the reset");
    end
    idle_cycles(3);
  endtask

  task automatic run_f256(input int index);
    int base;
    int start_cycle;
    int accept_cycle;
    int waited;
    bit bank;
    bit hold_write;

    base = index * F256_WORDS;
    bank = index[0];
    hold_write = index == 0;
    accept_cycle = -1;
    load_history(index, bank);
    idle_cycles(3);

    @(negedge clk);
    f256_start = 1'b1;
    f256_bank = bank;
    start_cycle = cycle;
    first_read_cycle = -1;
    last_write_cycle = -1;
    f256_running = 1'b1;
    @(negedge clk);
    f256_start = 1'b0;
    f256_bank = 1'b0;
    if (d_start_offset !== 3'd0) begin
      report($sformatf("held start %0d not cleared at the start of run %0d", d_start_offset, index));
    end

    // A write offered during the run must wait for the end of the run. The
    // lanes keep reading the NSSS store of the last window meanwhile.
    waited = 0;
    while (d_f256_done !== 1'b1) begin
      lane_step(lane_base >= 0 && waited % 3 != 2, waited % 132);
      if (hold_write && waited == 200) begin
        nw_valid = 1'b1;
        nw_addr = 8'd0;
        nw_data = MARKER;
      end
      if (d_nw_ready !== 1'b0) begin
        report("nw_ready during the 256-point run");
      end
      waited++;
      if (waited > TIMEOUT) begin
        report("f256_done timeout");
        return;
      end
      @(negedge clk);
    end
    f256_running = 1'b0;
    record(fft256_cycles_min, fft256_cycles_max, cycle - start_cycle);
    record(butterfly_cycles_min, butterfly_cycles_max, last_write_cycle - first_read_cycle + 1);
    if (hold_write && nw_valid && d_nw_ready) begin
      accept_cycle = cycle;
    end

    check_word("peak_bin", index, {24'd0, d_peak_bin}, f256_expect[base + 256]);
    check_word("x_m", index, d_x_m, f256_expect[base + 257]);
    check_word("x_0", index, d_x_0, f256_expect[base + 258]);
    check_word("x_p", index, d_x_p, f256_expect[base + 259]);
    check_word("start_offset", index, {29'd0, d_start_offset}, f256_expect[base + 260]);
    for (int address = 0; address < 256; address++) begin
      check_word("transform word", address, u_fft_ram0.u_macro.mem[address], f256_expect[base + address]);
    end

    repeat (3) begin
      lane_step(1'b0, 0);
      @(negedge clk);
      nw_valid = 1'b0;
    end
    if (hold_write) begin
      if (accept_cycle < 0) begin
        report("held NSSS write not taken after the run");
      end
      check_word("held NSSS write", 0, u_fft_ram0.u_macro.mem[0], MARKER);
    end

    // Outputs hold after the run
    idle_cycles(3);
    check_word("held peak_bin", index, {24'd0, d_peak_bin}, f256_expect[base + 256]);
    check_word("held x_p", index, d_x_p, f256_expect[base + 259]);
    check_word("held start_offset", index, {29'd0, d_start_offset}, f256_expect[base + 260]);
  endtask

  // --------------------------------------------------------------------------
  // NSSS transforms, extraction and lane reads
  // --------------------------------------------------------------------------
  task automatic run_nsss(input int index);
    int base;
    int start_cycle;
    int waited;
    int gap;
    int order [132];
    int swap;
    int pick;

    base = index * NSSS_WORDS;

    // Window writes with random gaps; the first window starts the run with
    // its last write.
    for (int address = 0; address < 240; address++) begin
      @(negedge clk);
      nw_valid = 1'b1;
      nw_addr = address[7:0];
      nw_data = window_words[index * 240 + address];
      if (index == 0 && address == 239) begin
        nsss_start = 1'b1;
        start_cycle = cycle;
      end
      while (d_nw_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      nw_valid = 1'b0;
      nsss_start = 1'b0;
      gap = $urandom_range(2, 0);
      repeat (gap) @(negedge clk);
    end
    if (index != 0) begin
      idle_cycles(2);
      nsss_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      nsss_start = 1'b0;
    end

    waited = 0;
    while (d_nsss_done !== 1'b1) begin
      if (d_nw_ready !== 1'b0) begin
        report("nw_ready during the NSSS run");
      end
      waited++;
      if (waited > TIMEOUT) begin
        report("nsss_done timeout");
        return;
      end
      @(negedge clk);
    end
    record(nsss_cycles_min, nsss_cycles_max, cycle - start_cycle);

    for (int address = 0; address < 240; address++) begin
      check_word("NSSS buffer word", address, u_fft_ram0.u_macro.mem[address], nsss_expect[base + address]);
    end
    for (int element = 0; element < 132; element++) begin
      check_word("NSSS store word", element, u_fft_ram1.u_macro.mem[element], nsss_expect[base + 240 + element]);
    end

    // Lane reads in random order with the engine clock stopped
    for (int element = 0; element < 132; element++) begin
      order[element] = element;
    end
    for (int element = 131; element > 0; element--) begin
      pick = $urandom_range(element, 0);
      swap = order[element];
      order[element] = order[pick];
      order[pick] = swap;
    end
    @(negedge clk);
    lane_base = base;
    for (int step = 0; step < 135; step++) begin
      lane_step(step < 132, (step < 132) ? order[step] : 0);
      @(negedge clk);
      if (d_active !== 1'b0) begin
        report("active during lane reads");
      end
    end
    idle_cycles(2);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int file;
    int fields;

    file = $fopen("cases.txt", "r");
    if (file == 0) begin
      $display("FAIL fft_engine: cases.txt missing");
      $finish;
    end
    fields = $fscanf(file, "%d %d", captures, windows);
    $fclose(file);
    if (fields != 2 || captures < 1 || windows < 1 || captures > MAX_CAPTURES || windows > MAX_WINDOWS) begin
      $display("FAIL fft_engine: bad cases.txt");
      $finish;
    end
    $readmemh("f256_capture.hex", capture_words, 0, captures * 2 * CAPTURE_WORDS - 1);
    $readmemh("f256_expect.hex", f256_expect, 0, captures * F256_WORDS - 1);
    $readmemh("nsss_window.hex", window_words, 0, windows * 240 - 1);
    $readmemh("nsss_expect.hex", nsss_expect, 0, windows * NSSS_WORDS - 1);

    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    compare_enable = 1'b1;
    idle_cycles(4);

    for (int index = 0; index < captures || index < windows; index++) begin
      if (index < captures) begin
        if (index == 3) begin
          abort_f256(index);
        end
        run_f256(index);
      end
      if (index < windows) begin
        run_nsss(index);
      end
    end

    $display("LATENCY fft_ram0 %s", latency_text(0));
    $display("LATENCY fft_ram1 %s", latency_text(1));
    $display("LATENCY hist_ram %s %s", latency_text(2), latency_text(3));
    $display("FIGURE fft256_cycles %0d", fft256_cycles_max);
    $display("FIGURE fft256_butterfly_cycles %0d", butterfly_cycles_max);
    $display("FIGURE nsss_cycles %0d", nsss_cycles_max);
    if (fft256_cycles_min != fft256_cycles_max || nsss_cycles_min != nsss_cycles_max) begin
      report("run length varies between runs");
    end
    if (latency_text(0) != "1" || latency_text(1) != "1") begin
      report("memory read latency is not one cycle");
    end
    if (idle_off_cycles == 0) begin
      report("engine clock never stopped");
    end
    if (errors == 0) begin
      $display("PASS fft_engine: %0d start decisions, %0d NSSS windows", captures, windows);
    end else begin
      $display("FAIL fft_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
