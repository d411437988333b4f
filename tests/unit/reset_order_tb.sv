// ============================================================================
// reset_order_tb.sv      rst_n alone during a search, after presetn
// ============================================================================

`timescale 1ns/1ps

module reset_order_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CONFIG     = 12'h008;
  localparam logic [11:0] ADDR_RANGE      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ        = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h018;
  localparam real         CLK_NS          = 13.333;
  localparam real         PCLK_NS         = 40.0;
  localparam real         RESET_NS        = 160.0;
  localparam logic [31:0] CONFIG_LONG     = 32'h00FF_0000;
  localparam logic [31:0] CONFIG_RESET    = 32'h0040_0000;
  localparam logic [31:0] RANGE_FULL      = 32'h01F7_0000;
  localparam int          TRIALS          = 64;
  localparam int          GAP_MIN         = 10;
  localparam int          GAP_MAX         = 200;
  localparam int          POLL_READS      = 60;
  localparam int          SHOWN_FAILURES  = 10;

  // Words expected in STATUS[8:0] (PASSES, CORE_RESET, END_CODE, BUSY)
  localparam logic [8:0]  STATUS_CORE_END = 9'h006;
  localparam logic [8:0]  STATUS_STOPPED  = 9'h002;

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

  cell_searcher #(.LANES(3)) dut (.*);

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
  int    errors = 0;
  string label  = "";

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
  task automatic reset_both();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #400.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
  endtask

  // Each pulse starts at a random point of the pclk period.
  task automatic pulse_presetn();
    #(real'($urandom_range(0, 39_999)) / 1000.0);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  task automatic pulse_rst_n();
    #(real'($urandom_range(0, 39_999)) / 1000.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Results per variant
  // --------------------------------------------------------------------------
  // Variant 0 is rst_n alone, variant 1 presetn followed by rst_n.
  int trials   [2] = '{0, 0};
  int failures [2] = '{0, 0};
  int gap_least[2] = '{GAP_MAX, GAP_MAX};
  int gap_most [2] = '{0, 0};

  // Distinct readings of a failed end and how often each was seen
  localparam int READINGS = 8;

  string reading_text [2][READINGS];
  int    reading_count[2][READINGS];
  int    reading_kinds[2] = '{0, 0};

  task automatic note_reading(input bit variant, input string text);
    for (int i = 0; i < reading_kinds[variant]; i++) begin
      if (reading_text[variant][i] == text) begin
        reading_count[variant][i]++;
        return;
      end
    end
    if (reading_kinds[variant] < READINGS) begin
      reading_text[variant][reading_kinds[variant]]  = text;
      reading_count[variant][reading_kinds[variant]] = 1;
      reading_kinds[variant]++;
    end
  endtask

  function automatic string variant_name(input bit apb_first);
    return apb_first ? "presetn then rst_n" : "rst_n alone";
  endfunction

  // --------------------------------------------------------------------------
  // One trial
  // --------------------------------------------------------------------------
  task automatic trial(input int number, input bit apb_first);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] value;
    int          gap;
    int          errors_before;
    bit          core_clear;
    bit          busy_zero;
    bit          end_seen;
    string       after_reset;

    label         = $sformatf("%s trial %0d", variant_name(apb_first), number);
    errors_before = errors;
    gap           = $urandom_range(GAP_MIN, GAP_MAX);

    // New phase of the clocks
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
      check(status[0] === 1'b1, $sformatf("STATUS %h after presetn while the search ran", status));
      apb_read(ADDR_CONFIG, value);
      check(value === CONFIG_RESET, $sformatf("CONFIG %h after presetn", value));
      apb_read(ADDR_IRQ_EN, value);
      check(value === 32'h0, $sformatf("IRQ_ENABLE %h after presetn", value));
      apb_write(ADDR_IRQ_EN, 32'h1);
    end

    // rst_n alone
    wait_pclk(gap);
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b1, $sformatf("STATUS %h just before rst_n", status));
    check(dut.busy === 1'b1, "the search ended before rst_n");
    pulse_rst_n();

    // End made by the APB side
    core_clear = 1'b0;
    for (int i = 0; i < POLL_READS && !core_clear; i++) begin
      apb_read(ADDR_STATUS, status);
      core_clear = (status[3] === 1'b0);
    end
    check(core_clear, $sformatf("CORE_RESET still 1, STATUS %h", status));
    apb_read(ADDR_IRQ, done);
    after_reset = $sformatf("STATUS %h IRQ_STATUS %h irq %b", status, done, irq);
    end_seen    = (status[8:0] === STATUS_CORE_END && done[0] === 1'b1 && irq === 1'b1);
    check(end_seen, $sformatf("%s after rst_n, expected BUSY 0, END_CODE 3, DONE 1, irq 1", after_reset));
    if (!end_seen) note_reading(apb_first, after_reset);

    // START and STOP together
    apb_write(ADDR_IRQ, 32'h1);
    check(irq === 1'b0, "irq still 1 after DONE was cleared");
    apb_write(ADDR_CTRL, 32'h3);
    busy_zero = 1'b0;
    for (int i = 0; i < POLL_READS && !busy_zero; i++) begin
      apb_read(ADDR_STATUS, status);
      busy_zero = (status[0] === 1'b0);
    end
    apb_read(ADDR_IRQ, done);
    check(status[8:0] === STATUS_STOPPED && done[0] === 1'b1 && irq === 1'b1,
          $sformatf("STATUS %h IRQ_STATUS %h irq %b after START+STOP", status, done, irq));
    apb_write(ADDR_IRQ, 32'h1);

    trials[apb_first]++;
    if (gap < gap_least[apb_first]) gap_least[apb_first] = gap;
    if (gap > gap_most[apb_first]) gap_most[apb_first] = gap;
    if (errors != errors_before) begin
      failures[apb_first]++;
      reset_both();
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  int unsigned seed = 1;

  initial begin
    string readings;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    $display("seed %0d", seed);
    void'($urandom(seed));
    feed_seed = int'(seed);

    #1.0;
    reset_both();

    // Variants alternate so that both meet the same spread of phases.
    for (int number = 0; number < 2 * TRIALS; number++) trial(number / 2, 1'(number % 2));

    for (int variant = 0; variant < 2; variant++) begin
      readings = "";
      for (int i = 0; i < reading_kinds[variant]; i++)
        readings = {readings, i == 0 ? "" : ", ",
                    $sformatf("%s in %0d", reading_text[variant][i], reading_count[variant][i])};
      if (readings == "") readings = "none";
      $display("summary: %s, %0d trials, %0d failed, gaps %0d to %0d pclk cycles, failed readings: %s",
               variant_name(1'(variant)), trials[variant], failures[variant], gap_least[variant],
               gap_most[variant], readings);
    end

    if (errors == 0 && trials[0] == TRIALS && trials[1] == TRIALS) $display("PASS reset_order_tb");
    else $display("FAIL reset_order_tb");
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL reset_order_tb: time-out");
    $finish;
  end

endmodule
