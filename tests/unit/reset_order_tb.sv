// ============================================================================
// reset_order_tb.sv      rst_n alone during a search, after presetn
// ============================================================================

`timescale 1ns/1ps

module reset_order_tb #(
  parameter int LANES = 3
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG      = 12'h008;
  localparam logic [11:0] ADDR_RANGE       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_IRQ         = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h018;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h01C;
  localparam real         CLK_NS           = 13.333;
  localparam real         PCLK_NS          = 40.0;
  localparam int          PULSE_MIN_PS     = 160_000;
  localparam int          PULSE_MAX_PS     = 210_000;
  localparam real         EDGE_GUARD_NS    = 0.5;
  localparam logic [31:0] CONFIG_LONG      = 32'h00FF_0000;
  localparam logic [31:0] CONFIG_RESET     = 32'h0040_0000;
  localparam logic [31:0] RANGE_FULL       = 32'h01F7_0000;
  localparam int          TRIALS           = 48;
  localparam int          SHORT_GAP_MAX    = 40;
  localparam int          GAP_MAX          = 200;
  localparam int          QUIET_PCLK       = 100;
  localparam int          POLL_READS       = 60;
  localparam int          SHOWN_FAILURES   = 10;

  // Words expected in STATUS (PASSES, CORE_RESET, END_CODE, BUSY)
  localparam logic [31:0] STATUS_RUNNING   = 32'h001;
  localparam logic [31:0] STATUS_CORE_END  = 32'h006;
  localparam logic [31:0] STATUS_STOPPED   = 32'h002;

  // --------------------------------------------------------------------------
  // Ports and clocks
  // --------------------------------------------------------------------------
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        smp_valid   = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i       = '0;
  logic [11:0] smp_q       = '0;
  logic        smp_strobe  = 1'b0;
  logic        res_valid;
  logic        res_ready   = 1'b1;
  logic [63:0] res_data;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

  cell_searcher #(.LANES(LANES)) dut (.*);

  real pclk_slip = 0.0;

  always #(CLK_NS / 2.0) clk = ~clk;

  // A slip stretches one low phase of pclk to give the next trial a new
  // phase between the two clocks.
  initial begin
    #5.3;
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      if (pclk_slip > 0.0) begin
        #(pclk_slip);
        pclk_slip = 0.0;
      end
    end
  end

  realtime clk_edge  = 0.0;
  realtime pclk_edge = 0.0;

  always @(clk) clk_edge = $realtime;
  always @(pclk) pclk_edge = $realtime;

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  // Noise without a strobe keeps the search busy until its timeout of 255
  // frames, far beyond the length of a trial.
  int feed_seed;

  always @(negedge clk) begin
    smp_valid = ($random(feed_seed) & 3) != 0;
    smp_i     = 12'($random(feed_seed));
    smp_q     = 12'($random(feed_seed));
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int    errors    = 0;
  int    irq_rises = 0;
  string label     = "";

  always @(posedge irq) irq_rises++;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_FAILURES) $display("FAIL %s: %s (at %0.3f ns)", label, message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 50) begin
      waits++;
      @(negedge pclk);
    end
    check(apb_pready === 1'b1, $sformatf("no apb_pready for %h", addr));
    check(apb_pslverr === 1'b0, $sformatf("apb_pslverr for %h", addr));
    rdata       = apb_prdata;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // In test mode a reset edge reaches the registers through the synchronizer
  // bypass, where the tester keeps it clear of the clock edges. A slipped
  // pclk edge comes later than predicted, so the wait only grows.
  function automatic bit near_clock_edge();
    realtime now = $realtime;
    return (now - clk_edge < EDGE_GUARD_NS) || (clk_edge + CLK_NS / 2.0 - now < EDGE_GUARD_NS) ||
           (now - pclk_edge < EDGE_GUARD_NS) || (pclk_edge + PCLK_NS / 2.0 - now < EDGE_GUARD_NS);
  endfunction

  task automatic clear_of_edges();
    while (test_mode && near_clock_edge()) #0.1;
  endtask

  // The point stays short of the next pclk fall in test mode, so that the
  // guard cannot carry a reset edge into the next cycle.
  task automatic random_point();
    #(real'($urandom_range(0, test_mode ? 38_499 : 39_999)) / 1000.0);
    clear_of_edges();
  endtask

  task automatic pulse_length();
    #(real'($urandom_range(PULSE_MIN_PS, PULSE_MAX_PS)) / 1000.0);
    clear_of_edges();
  endtask

  // test_mode changes only while both resets are held.
  task automatic reset_both(input bit mode);
    random_point();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200.0;
    test_mode = mode;
    #200.0;
    random_point();
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
  endtask

  task automatic pulse_presetn();
    random_point();
    presetn = 1'b0;
    pulse_length();
    presetn = 1'b1;
  endtask

  task automatic pulse_rst_n();
    random_point();
    rst_n = 1'b0;
    pulse_length();
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Results per mode and variant
  // --------------------------------------------------------------------------
  // Mode 0 is the functional mode, mode 1 the capture mode. Variant 0 is
  // rst_n alone, variant 1 presetn followed by rst_n.
  localparam int READINGS = 8;

  int    trials       [2][2];
  int    failures     [2][2];
  int    gap_least    [2][2];
  int    gap_most     [2][2];
  int    short_gaps   [2][2][4];
  string reading_text [2][2][READINGS];
  int    reading_count[2][2][READINGS];
  int    reading_kinds[2][2];

  task automatic note_reading(input bit mode, input bit variant, input string text);
    for (int i = 0; i < reading_kinds[mode][variant]; i++) begin
      if (reading_text[mode][variant][i] == text) begin
        reading_count[mode][variant][i]++;
        return;
      end
    end
    if (reading_kinds[mode][variant] < READINGS) begin
      reading_text[mode][variant][reading_kinds[mode][variant]]  = text;
      reading_count[mode][variant][reading_kinds[mode][variant]] = 1;
      reading_kinds[mode][variant]++;
    end
  endtask

  function automatic string mode_name(input bit mode);
    return mode ? "capture mode" : "functional mode";
  endfunction

  function automatic string variant_name(input bit apb_first);
    return apb_first ? "presetn then rst_n" : "rst_n alone";
  endfunction

  // The first trials of each variant take gaps 0 to 3 in turn, the others
  // mostly short gaps and some long ones.
  function automatic int pick_gap(input int index, input bit apb_first);
    if (index < (apb_first ? 8 : 4)) return index % 4;
    if ($urandom_range(0, 3) != 0) return $urandom_range(0, SHORT_GAP_MAX);
    return $urandom_range(SHORT_GAP_MAX + 1, GAP_MAX);
  endfunction

  // --------------------------------------------------------------------------
  // One trial
  // --------------------------------------------------------------------------
  task automatic trial(input int number, input bit mode, input bit apb_first, input int gap);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] cycles;
    logic [31:0] value;
    int          errors_before;
    bit          core_clear;
    bit          busy_zero;
    string       reading;

    label         = $sformatf("LANES %0d %s %s trial %0d gap %0d", LANES, mode_name(mode),
                              variant_name(apb_first), number, gap);
    errors_before = errors;

    pclk_slip = real'($urandom_range(1, 39_999)) / 1000.0;
    wait_pclk(2);

    // Long search
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b0 && status[3] === 1'b0, $sformatf("STATUS %h before the START", status));
    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_CONFIG, CONFIG_LONG);
    apb_write(ADDR_RANGE, RANGE_FULL);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b1, $sformatf("STATUS %h after the START", status));
    for (int i = 0; i < 100 && dut.busy !== 1'b1; i++) @(posedge clk);
    check(dut.busy === 1'b1, "the core did not start");
    wait_pclk($urandom_range(0, 20));

    // presetn alone
    if (apb_first) begin
      pulse_presetn();
      apb_read(ADDR_STATUS, status);
      check(status === STATUS_RUNNING, $sformatf("STATUS %h after presetn while the search ran", status));
      apb_read(ADDR_CONFIG, value);
      check(value === CONFIG_RESET, $sformatf("CONFIG %h after presetn", value));
      apb_read(ADDR_IRQ_EN, value);
      check(value === 32'h0, $sformatf("IRQ_ENABLE %h after presetn", value));
      apb_read(ADDR_IRQ, done);
      check(done === 32'h0 && irq === 1'b0, $sformatf("IRQ_STATUS %h irq %b after presetn", done, irq));
      apb_write(ADDR_IRQ_EN, 32'h1);
    end

    // BUSY read, then rst_n alone after the gap
    irq_rises = 0;
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b1 && status[3] === 1'b0, $sformatf("STATUS %h just before rst_n", status));
    wait_pclk(gap);
    check(dut.busy === 1'b1, "the search ended before rst_n");
    pulse_rst_n();

    // One end with code 3
    core_clear = 1'b0;
    for (int i = 0; i < POLL_READS && !core_clear; i++) begin
      apb_read(ADDR_STATUS, status);
      core_clear = (status[3] === 1'b0);
    end
    check(core_clear, $sformatf("CORE_RESET still 1, STATUS %h", status));
    apb_read(ADDR_IRQ, done);
    apb_read(ADDR_PASS_CYCLES, cycles);
    reading = $sformatf("STATUS %h IRQ_STATUS %h PASS_CYCLES %h irq %b irq rises %0d",
                        status, done, cycles, irq, irq_rises);
    if (status !== STATUS_CORE_END || done !== 32'h1 || cycles !== 32'h0 || irq !== 1'b1 || irq_rises != 1) begin
      fail($sformatf("%s after rst_n, expected STATUS 006, DONE 1, PASS_CYCLES 0, irq 1 and one rise", reading));
      note_reading(mode, apb_first, reading);
    end

    // No second end
    apb_write(ADDR_IRQ, 32'h1);
    check(irq === 1'b0, "irq still 1 after DONE was cleared");
    wait_pclk(QUIET_PCLK);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ, done);
    check(status === STATUS_CORE_END && done === 32'h0 && irq === 1'b0 && irq_rises == 1,
          $sformatf("STATUS %h IRQ_STATUS %h irq %b irq rises %0d %0d pclk cycles after DONE was cleared",
                    status, done, irq, irq_rises, QUIET_PCLK));

    // START and STOP together
    irq_rises = 0;
    apb_write(ADDR_CTRL, 32'h3);
    busy_zero = 1'b0;
    for (int i = 0; i < POLL_READS && !busy_zero; i++) begin
      apb_read(ADDR_STATUS, status);
      busy_zero = (status[0] === 1'b0);
    end
    apb_read(ADDR_IRQ, done);
    apb_read(ADDR_PASS_CYCLES, cycles);
    check(status === STATUS_STOPPED && done === 32'h1 && cycles === 32'h0 && irq === 1'b1 && irq_rises == 1,
          $sformatf("STATUS %h IRQ_STATUS %h PASS_CYCLES %h irq %b irq rises %0d after START+STOP",
                    status, done, cycles, irq, irq_rises));
    apb_write(ADDR_IRQ, 32'h1);
    wait_pclk(QUIET_PCLK);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ, done);
    check(status === STATUS_STOPPED && done === 32'h0 && irq === 1'b0 && irq_rises == 1,
          $sformatf("STATUS %h IRQ_STATUS %h irq %b irq rises %0d after the START+STOP end was cleared",
                    status, done, irq, irq_rises));

    trials[mode][apb_first]++;
    if (gap < gap_least[mode][apb_first]) gap_least[mode][apb_first] = gap;
    if (gap > gap_most[mode][apb_first]) gap_most[mode][apb_first] = gap;
    if (gap < 4) short_gaps[mode][apb_first][gap]++;
    if (errors != errors_before) begin
      failures[mode][apb_first]++;
      reset_both(mode);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  int unsigned seed = 1;

  initial begin
    logic [31:0] id;
    string       readings;
    int          index[2];
    bit          apb_first;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    $display("seed %0d, LANES %0d", seed, LANES);
    seed      = seed + 1000 * LANES;
    void'($urandom(seed));
    feed_seed = int'(seed);

    for (int mode = 0; mode < 2; mode++) begin
      for (int variant = 0; variant < 2; variant++) begin
        trials[mode][variant]        = 0;
        failures[mode][variant]      = 0;
        gap_least[mode][variant]     = GAP_MAX;
        gap_most[mode][variant]      = 0;
        reading_kinds[mode][variant] = 0;
        for (int gap = 0; gap < 4; gap++) short_gaps[mode][variant][gap] = 0;
      end
    end

    // Power-up, with both resets asserted ahead of the first clock edge
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    reset_both(1'b0);
    label = "start";
    apb_read(ADDR_ID, id);
    check(id[7:0] === 8'(LANES), $sformatf("ID %h, expected LANES %0d", id, LANES));

    // Each mode is entered under a reset of both. Every fourth trial is the
    // control with rst_n alone.
    for (int mode = 0; mode < 2; mode++) begin
      reset_both(1'(mode));
      index = '{0, 0};
      for (int number = 0; number < TRIALS; number++) begin
        apb_first = (number % 4 != 3);
        trial(number, 1'(mode), apb_first, pick_gap(index[apb_first], apb_first));
        index[apb_first]++;
      end
    end

    for (int mode = 0; mode < 2; mode++) begin
      for (int variant = 0; variant < 2; variant++) begin
        readings = "";
        for (int i = 0; i < reading_kinds[mode][variant]; i++)
          readings = {readings, i == 0 ? "" : ", ", $sformatf("%s in %0d", reading_text[mode][variant][i],
                                                              reading_count[mode][variant][i])};
        if (readings == "") readings = "none";
        $display("summary: LANES %0d, %s, %s, %0d trials, %0d failed, gaps %0d to %0d pclk cycles, gaps 0, 1, 2, 3 in %0d, %0d, %0d, %0d trials, failed readings: %s",
                 LANES, mode_name(1'(mode)), variant_name(1'(variant)), trials[mode][variant],
                 failures[mode][variant], gap_least[mode][variant], gap_most[mode][variant],
                 short_gaps[mode][variant][0], short_gaps[mode][variant][1], short_gaps[mode][variant][2],
                 short_gaps[mode][variant][3], readings);
      end
    end

    if (errors == 0 && trials[0][0] + trials[0][1] == TRIALS && trials[1][0] + trials[1][1] == TRIALS)
      $display("PASS reset_order_tb");
    else
      $display("FAIL reset_order_tb");
    $finish;
  end

  initial begin
    #(10_000_000.0);
    $display("FAIL reset_order_tb: time-out");
    $finish;
  end

endmodule
