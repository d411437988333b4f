// ============================================================================
// reset_end_tb.sv        presetn alone as a timeout ends a search
// ============================================================================

`timescale 1ns/1ps

module reset_end_bench #(
  parameter int LANES = 3
) (
  input  logic start,
  output logic finished
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG      = 12'h008;
  localparam logic [11:0] ADDR_RANGE       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_IRQ         = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h018;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h01C;
  localparam real         CLK_NS           = 13.333;
  localparam real         PCLK_NS          = 40.0;
  localparam real         RESET_NS         = 160.0;
  localparam logic [31:0] CONFIG_TIMEOUT_1 = 32'h0001_0000;
  localparam logic [31:0] RANGE_FULL       = 32'h01F7_0000;
  localparam int          FRAME_LENGTH     = 2400;
  localparam int          FIRST_OFFSET     = -14;
  localparam int          LAST_OFFSET      = 17;
  localparam int          LEAD_CYCLES      = 40;
  localparam int          POLL_READS       = 60;

  // BUSY must read 0 within BUSY_BOUND pclk cycles of the fall of the core's
  // busy, or of the first read after the reset if the busy fell earlier. The
  // busy synchronizer takes at most 2 cycles, and a polling read samples every
  // 3 cycles and returns half a cycle later.
  localparam int          BUSY_BOUND       = 6;

  // A START+STOP must be over within STOP_BOUND pclk cycles of the return of
  // its write. It takes at most 4 cycles up to the command's request, 9 clk
  // cycles (3 pclk) in the core up to the end's request, 5 through the status
  // crossing into STATUS and 3.5 for a polling read.
  localparam int          STOP_BOUND       = 16;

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

  // Both clocks stand still until this bench is started and after it ends,
  // so that the other bench simulates alone.
  bit  running   = 1'b0;
  real pclk_slip = 0.0;

  always begin
    wait (running);
    #(CLK_NS / 2.0) clk = ~clk;
  end

  // A slip stretches one low phase of pclk to give the next trial a new
  // phase between the two clocks.
  initial begin
    wait (running);
    #5.3;
    while (running) begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      if (pclk_slip > 0.0) begin
        #(pclk_slip);
        pclk_slip = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int    errors    = 0;
  int    reported  = 0;
  int    lost      = 0;
  int    failed    = 0;
  string pattern   = "";
  string stuck     = "";
  real   busy_most = 0.0;
  real   stop_most = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL LANES %0d: %s (at %0.3f ns)", LANES, message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // Core monitors
  // --------------------------------------------------------------------------
  bit      watch_core = 1'b0;
  realtime end_made   = -1.0;
  realtime busy_fell  = -1.0;

  always @(posedge dut.sts_valid) if (watch_core && end_made < 0.0) end_made = $realtime;
  always @(negedge dut.busy)      if (watch_core && busy_fell < 0.0) busy_fell = $realtime;

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  realtime sample_edge;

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
    sample_edge = $realtime - PCLK_NS / 2.0;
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

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  task automatic send_samples(input int count);
    int taken = 0;
    @(negedge clk);
    smp_valid = 1'b1;
    while (taken < count) begin
      @(posedge clk);
      if (smp_ready === 1'b1) taken++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One trial
  // --------------------------------------------------------------------------
  // t0 is the rise of presetn and e0 the first clk edge after it. The last
  // sample of the timeout's frame is accepted at e0 + offset clk cycles.
  task automatic trial(input int offset);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] enable;
    logic [31:0] cycles;
    realtime     edge_before;
    realtime     edge_ref;
    realtime     period;
    realtime     phase;
    realtime     last_edge;
    realtime     t0;
    realtime     first_return;
    realtime     zero_return;
    realtime     written;
    real         delay;
    bit          enable_again;
    bit          last_taken;
    bit          busy_zero;
    int          errors_before;
    string       name;
    string       outcome;

    name          = $sformatf("offset %0d", offset);
    errors_before = errors;
    enable_again  = 1'($urandom_range(0, 1));

    // New phase of the clocks
    pclk_slip = real'($urandom_range(1, 39_999)) / 1000.0;
    wait_pclk(2);

    // Search that only its timeout can end
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b0 && status[3] === 1'b0, $sformatf("%s: STATUS %h before the START", name, status));
    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_CONFIG, CONFIG_TIMEOUT_1);
    apb_write(ADDR_RANGE, RANGE_FULL);
    apb_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 100 && dut.busy !== 1'b1; i++) @(posedge clk);
    check(dut.busy === 1'b1, $sformatf("%s: the core did not start", name));
    send_samples(FRAME_LENGTH - 1);

    // presetn alone around the last sample
    @(posedge clk);
    edge_before = $realtime;
    @(posedge clk);
    edge_ref    = $realtime;
    period      = edge_ref - edge_before;
    phase       = period * real'($urandom_range(1, 999)) / 1000.0;
    last_edge   = edge_ref + real'(LEAD_CYCLES) * period;
    t0          = last_edge - real'(offset) * period - phase;
    end_made    = -1.0;
    busy_fell   = -1.0;
    watch_core  = 1'b1;
    check(dut.busy === 1'b1, $sformatf("%s: the search ended before its last sample", name));

    first_return = -1.0;
    zero_return  = -1.0;
    busy_zero    = 1'b0;
    fork
      begin
        #(t0 - RESET_NS - edge_ref);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
      begin
        repeat (LEAD_CYCLES - 1) @(posedge clk);
        @(negedge clk);
        smp_valid = 1'b1;
        @(posedge clk);
        last_taken = (smp_ready === 1'b1);
        check($realtime - last_edge < 0.01 && last_edge - $realtime < 0.01,
              $sformatf("%s: last sample offered at %0.3f ns, planned %0.3f ns", name, $realtime, last_edge));
        @(negedge clk);
        smp_valid = 1'b0;
      end
      begin
        @(posedge presetn);
        if (enable_again) apb_write(ADDR_IRQ_EN, 32'h1);
        for (int i = 0; i < POLL_READS && !busy_zero; i++) begin
          apb_read(ADDR_STATUS, status);
          if (first_return < 0.0) first_return = $realtime;
          if (status[0] === 1'b0) begin
            busy_zero   = 1'b1;
            zero_return = $realtime;
            check(end_made >= 0.0 && sample_edge > end_made,
                  $sformatf("%s: BUSY read 0 while the search ran", name));
          end
        end
      end
    join
    for (int i = 0; i < 100 && busy_fell < 0.0; i++) @(posedge clk);
    watch_core = 1'b0;

    check(last_taken, $sformatf("%s: the last sample was not accepted", name));
    check(end_made > last_edge && end_made < last_edge + 20.0 * period,
          $sformatf("%s: the core made its end at %0.3f ns, last sample at %0.3f ns", name, end_made, last_edge));
    check(busy_fell >= 0.0, $sformatf("%s: the core's busy never fell", name));

    // BUSY after the end, reported or lost
    if (!busy_zero) begin
      fail($sformatf("%s: BUSY still 1 %0.1f pclk cycles after the core's busy fell", name,
                     ($realtime - busy_fell) / PCLK_NS));
      stuck = {stuck, $sformatf(" %0d", offset)};
    end else begin
      delay = (zero_return - (busy_fell > first_return ? busy_fell : first_return)) / PCLK_NS;
      if (delay > busy_most) busy_most = delay;
      check(delay <= real'(BUSY_BOUND), $sformatf("%s: BUSY read 0 %0.2f pclk cycles late", name, delay));
    end
    apb_read(ADDR_IRQ, done);
    apb_read(ADDR_IRQ_EN, enable);
    apb_read(ADDR_PASS_CYCLES, cycles);
    check(enable[0] === enable_again, $sformatf("%s: IRQ_ENABLE %h", name, enable));
    check(irq === (done[0] & enable[0]), $sformatf("%s: irq %b with DONE %b", name, irq, done[0]));
    check(cycles === 32'd0, $sformatf("%s: PASS_CYCLES %h", name, cycles));
    if (busy_zero && status[8:1] === 8'h02 && done[0] === 1'b1) begin
      outcome = "R";
    end else if (busy_zero && status[8:1] === 8'h00 && done[0] === 1'b0) begin
      outcome = "L";
    end else begin
      outcome = busy_zero ? "F" : "S";
      fail($sformatf("%s: STATUS %h DONE %b after the end", name, status, done[0]));
    end

    // START and STOP together
    if (done[0] === 1'b1) apb_write(ADDR_IRQ, 32'h1);
    apb_write(ADDR_CTRL, 32'h3);
    written   = $realtime;
    busy_zero = 1'b0;
    for (int i = 0; i < POLL_READS && !busy_zero; i++) begin
      apb_read(ADDR_STATUS, status);
      busy_zero   = (status[0] === 1'b0);
      zero_return = $realtime;
    end
    apb_read(ADDR_IRQ, done);
    delay = (zero_return - written) / PCLK_NS;
    if (busy_zero && delay > stop_most) stop_most = delay;
    check(busy_zero && delay <= real'(STOP_BOUND),
          $sformatf("%s: START+STOP not over %0.2f pclk cycles after its write", name, delay));
    check(status[8:0] === 9'h002 && done[0] === 1'b1,
          $sformatf("%s: STATUS %h DONE %b after START+STOP", name, status, done[0]));
    check(irq === enable[0], $sformatf("%s: irq %b after START+STOP with IRQ_ENABLE %b", name, irq, enable[0]));
    apb_write(ADDR_IRQ, 32'h1);

    if (errors != errors_before) begin
      if (outcome != "S") outcome = "F";
      failed++;
      reset_both();
    end else if (outcome == "R") begin
      reported++;
    end else begin
      lost++;
    end
    pattern = {pattern, outcome};
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    finished = 1'b0;
    wait (start);
    running = 1'b1;
    #1.0;
    reset_both();
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) trial(offset);
    $display("outcome LANES %0d, offsets %0d to %0d: %s (R reported, L lost, S BUSY stuck, F other failure)",
             LANES, FIRST_OFFSET, LAST_OFFSET, pattern);
    $display("delays LANES %0d: BUSY 0 read after %0.2f pclk cycles at most (bound %0d), START+STOP over after %0.2f (bound %0d)",
             LANES, busy_most, BUSY_BOUND, stop_most, STOP_BOUND);
    running  = 1'b0;
    finished = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// LANES 3, then LANES 6
// ----------------------------------------------------------------------------
module reset_end_tb;

  localparam int TRIALS = 32;

  logic start_3 = 1'b0;
  logic start_6 = 1'b0;
  logic finished_3;
  logic finished_6;

  reset_end_bench #(.LANES(3)) lanes_3 (.start(start_3), .finished(finished_3));
  reset_end_bench #(.LANES(6)) lanes_6 (.start(start_6), .finished(finished_6));

  int unsigned seed = 1;
  string       stuck;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    $display("seed %0d", seed);
    void'($urandom(seed));

    start_3 = 1'b1;
    wait (finished_3);
    start_6 = 1'b1;
    wait (finished_6);

    stuck = "";
    if (lanes_3.stuck != "") stuck = {stuck, " LANES 3 offsets", lanes_3.stuck};
    if (lanes_6.stuck != "") stuck = {stuck, stuck == "" ? "" : ",", " LANES 6 offsets", lanes_6.stuck};
    if (stuck == "") stuck = " none";
    $display("summary: LANES 3 %0d reported %0d lost %0d failed, LANES 6 %0d reported %0d lost %0d failed, BUSY stuck at%s",
             lanes_3.reported, lanes_3.lost, lanes_3.failed, lanes_6.reported, lanes_6.lost, lanes_6.failed,
             stuck);
    if (lanes_3.errors == 0 && lanes_6.errors == 0 && lanes_3.reported + lanes_3.lost == TRIALS &&
        lanes_6.reported + lanes_6.lost == TRIALS) $display("PASS reset_end_tb");
    else $display("FAIL reset_end_tb");
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL reset_end_tb: time-out");
    $finish;
  end

endmodule
