// ============================================================================
// cell_searcher_tb.sv      Self-checking testbench of the cell searcher
// ============================================================================

`timescale 1ns/1ps

module cell_searcher_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          SAMPLE_WORDS  = 1 << 18;
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_CONFIG   = 12'h008;
  localparam logic [11:0] ADDR_RANGE    = 12'h00C;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_IRQ      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h01C;
  localparam logic [31:0] CONFIG_RESET  = 32'h0040_0000;
  localparam logic [31:0] RANGE_RESET   = 32'h01F7_0000;
  localparam logic [31:0] CONFIG_MASK   = 32'h00FF_03FF;
  localparam logic [31:0] RANGE_MASK    = 32'h01FF_01FF;
  localparam real         PCLK_HALF_NS  = 20.0;
  localparam real         RESET_MIN_NS  = 160.0;
  // Longer than the hold of a strobe decision (about 58,000 cycles), shorter
  // than a pass (about 86,000)
  localparam int          PASS_STALL    = 70000;
  localparam int          FRAME_SAMPLES = 2400;
  localparam int          WINDOW_END    = 1200;
  localparam int          NSSS_CYCLES   = 11 * 32 * 4;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        smp_valid   = 1'b0;
  logic [11:0] smp_i       = '0;
  logic [11:0] smp_q       = '0;
  logic        smp_strobe  = 1'b0;
  wire         smp_ready;
  wire         res_valid;
  logic        res_ready   = 1'b0;
  wire  [63:0] res_data;
  logic        pclk        = 1'b0;
  logic        presetn     = 1'b1;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
  wire  [7:0]  scan_out;

  cell_searcher dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_strobe  (smp_strobe),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real period_ns    = 13.333;
  bit  clocks_held  = 1'b0;

  // While clocks_held is set both clocks stop low
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      if (!clocks_held || clk) clk = ~clk;
    end
  end

  // pclk starts off the clk grid so that the two clocks drift against each other
  initial begin
    #5.3;
    forever begin
      #(PCLK_HALF_NS);
      if (!clocks_held || pclk) pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  string       test_name      = "workload";
  string       case_root      = "tests/cases";
  int unsigned seed           = 1;
  int          errors         = 0;
  bit          monitors_on    = 1'b0;
  longint      cycle          = 0;
  longint      watchdog_limit = 64'd4_000_000;
  int          lanes          = 4;

  logic [24:0] samples        [0:SAMPLE_WORDS-1];
  logic [63:0] expect_words   [0:15];
  logic [63:0] expect_first   [0:15];
  logic [63:0] case_words     [0:15];
  logic [63:0] truth_words    [0:3];
  logic [31:0] reg_values     [0:7];
  int          sample_count   = 0;

  // sample stream
  bit          feed_on        = 1'b0;
  bit          feed_wrap      = 1'b0;
  int          feed_index     = 0;
  int          feed_stop      = 0;
  int          gap_per_256    = 0;
  int          gap_max        = 0;
  int          gap_left       = 0;
  bit          presenting     = 1'b0;
  longint      stall_cycles   = 0;
  int          stall_run      = 0;
  bit          rst_n_seen_low = 1'b0;
  int          lead_left      = 0;
  bit          lead_strobe    = 1'b0;

  // result port
  bit          backpressure   = 1'b0;
  bit          hold_records   = 1'b0;
  int          hold_left      = 0;
  bit          res_waiting    = 1'b0;
  logic [63:0] res_held       = '0;
  int          record_count   = 0;
  int          records_taken  = 0;
  logic [63:0] record_data    = '0;
  longint      record_cycle   = 0;
  longint      record_hold    = 0;

  // APB master
  bit          apb_at_edge      = 1'b0;
  bit          apb_strict       = 1'b1;
  bit          apb_aborted      = 1'b0;
  int          apb_waits        = 0;
  bit          presetn_seen_low = 1'b0;

  // search bookkeeping
  longint      search_start_cycle = 0;
  int          search_record_base = 0;
  logic [31:0] last_pass_cycles   = '0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (at %0.1f ns, clk cycle %0d)", message, $realtime, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d clk cycles", test_name, cycle);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  // Driven and sampled at the falling edge. A sample presented here with
  // smp_ready high is accepted at the next rising edge, so feed_index counts
  // samples accepted by the end of the coming cycle.
  always @(negedge clk) begin
    if (presenting && smp_ready === 1'b0 && rst_n === 1'b1) begin
      stall_cycles++;
      stall_run++;
    end else begin
      stall_run = 0;
    end

    if (presenting && smp_ready === 1'b1 && rst_n === 1'b1) begin
      presenting = 1'b0;
      if (lead_left > 0) begin
        lead_left--;
        lead_strobe = 1'b0;
      end else begin
        feed_index++;
        if (feed_wrap && feed_index >= sample_count) feed_index = 0;
      end
    end

    if (!presenting) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (feed_on && lead_left > 0) begin
        presenting = 1'b1;
      end else if (feed_on && feed_index < feed_stop && feed_index < sample_count) begin
        if (gap_per_256 > 0 && ($urandom % 256) < gap_per_256) begin
          gap_left = 1 + ($urandom % gap_max);
        end else begin
          presenting = 1'b1;
        end
      end
    end

    if (!feed_on) presenting = 1'b0;
    smp_valid = presenting;
    if (presenting && lead_left > 0) {smp_strobe, smp_i, smp_q} = {lead_strobe, 24'h0};
    else if (presenting)              {smp_strobe, smp_i, smp_q} = samples[feed_index];
  end

  // --------------------------------------------------------------------------
  // Reset-state checks
  // --------------------------------------------------------------------------
  // Each check waits for a second edge with the reset low, so that a reset
  // edge landing on a check edge is never judged.
  always @(negedge clk) begin
    // Outside test scan_out carries no meaning, and on the stitched netlist it
    // follows the last flip-flop of each chain, so only unknown bits fail.
    if (monitors_on && $isunknown(scan_out)) fail($sformatf("scan_out reads %b", scan_out));
    if (monitors_on && rst_n === 1'b0 && rst_n_seen_low) begin
      if (smp_ready !== 1'b0) fail("smp_ready high while rst_n is low");
      if (res_valid !== 1'b0) fail("res_valid high while rst_n is low");
    end
    rst_n_seen_low = (rst_n === 1'b0);
  end

  always @(negedge pclk) begin
    if (monitors_on && presetn === 1'b0 && presetn_seen_low) begin
      if (apb_pready !== 1'b0)  fail("apb_pready high while presetn is low");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr high while presetn is low");
      if (irq !== 1'b0)         fail("irq high while presetn is low");
    end
    presetn_seen_low = (presetn === 1'b0);
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!monitors_on || rst_n !== 1'b1) begin
      res_waiting = 1'b0;
      hold_left   = 0;
    end else begin
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
        fail($sformatf("record not held until taken: res_valid %b res_data %h, held %h",
                       res_valid, res_data, res_held));

      if (res_valid === 1'b1 && !res_waiting) begin
        record_count++;
        record_data  = res_data;
        record_cycle = cycle;
        hold_left = backpressure ? 2000 + int'($urandom % 4000) : 0;
      end

      if (res_valid === 1'b1) begin
        res_ready = (hold_left == 0) && !hold_records;
        if (hold_left > 0) hold_left--;
        res_waiting = !res_ready;
        res_held    = res_data;
        if (res_ready) begin
          records_taken++;
          record_hold = cycle - record_cycle;
        end
      end else begin
        res_ready   = backpressure ? 1'($urandom % 2) : 1'b1;
        res_waiting = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // Signals change at the falling edge of pclk. A transfer is dropped when
  // presetn falls under it, as the reset of the master's own domain would.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;

    if (!apb_at_edge) @(negedge pclk);
    apb_at_edge = 1'b0;
    apb_aborted = 1'b0;
    rdata       = '0;
    error       = 1'b0;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    @(negedge pclk);
    if (apb_strict && presetn === 1'b1 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high in the setup phase of address %h", addr));
    apb_penable = 1'b1;

    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      if (presetn !== 1'b1 && apb_strict) begin
        apb_aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("no apb_pready for address %h after %0d wait states", addr, waits));
        break;
      end
      @(negedge pclk);
    end
    apb_waits = waits;
    if (apb_pready === 1'b1) begin
      if (apb_strict && waits != 0)
        fail($sformatf("%0d wait states instead of one for address %h", waits + 1, addr));
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
    end

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("apb_pslverr on write of %h to %h", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("apb_pslverr on read of %h", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, value, mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic reset_pulse(input bit core, input bit apb, input real low_ns);
    if (core) rst_n = 1'b0;
    if (apb)  presetn = 1'b0;
    #(low_ns);
    if (core) rst_n = 1'b1;
    if (apb)  presetn = 1'b1;
  endtask

  // Both clocks stop low, so that a reset can be judged before any edge
  task automatic hold_clocks();
    clocks_held = 1'b1;
    wait (clk === 1'b0 && pclk === 1'b0);
    #1.0;
  endtask

  task automatic expect_reset_outputs(input string label, input bit core, input bit apb);
    if (core && smp_ready !== 1'b0)   fail($sformatf("%s: smp_ready reads %b", label, smp_ready));
    if (core && res_valid !== 1'b0)   fail($sformatf("%s: res_valid reads %b", label, res_valid));
    if (apb && apb_pready !== 1'b0)   fail($sformatf("%s: apb_pready reads %b", label, apb_pready));
    if (apb && apb_pslverr !== 1'b0)  fail($sformatf("%s: apb_pslverr reads %b", label, apb_pslverr));
    if (apb && irq !== 1'b0)          fail($sformatf("%s: irq reads %b", label, irq));
  endtask

  task automatic power_on_reset();
    #2.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #1.0;
    monitors_on = 1'b1;
    #400.0;
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    lanes = id[7:0];
    if (id[31:8] !== 24'h4353_01 || lanes < 3 || lanes > 6) begin
      fail($sformatf("ID reads %h", id));
      if (lanes < 3 || lanes > 6) lanes = 4;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test cases
  // --------------------------------------------------------------------------
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_expect(input string name, input string file, input bit first);
    string path;
    for (int i = 0; i < 16; i++) case_words[i] = '0;
    path = {case_root, "/", name, "/", file};
    if (readable(path)) $readmemh(path, case_words, 0, 8);
    else                fail($sformatf("cannot read %s", path));
    for (int i = 0; i < 16; i++) begin
      if (first) expect_first[i] = case_words[i];
      else       expect_words[i] = case_words[i];
    end
  endtask

  task automatic load_variant(input string name, input string variant);
    load_expect(name, {"expect_", variant, ".hex"}, 1'b0);
    use_expect(1'b0);
  endtask

  task automatic use_expect(input bit first);
    for (int i = 0; i < 16; i++) case_words[i] = first ? expect_first[i] : expect_words[i];
  endtask

  task automatic load_samples(input string name, input int count);
    string path;
    feed_on = 1'b0;
    path = {case_root, "/", name, "/samples.hex"};
    if (count <= 0 || count > SAMPLE_WORDS) begin
      fail($sformatf("%s: sample count %0d out of range", path, count));
      count = 0;
    end
    if (!readable(path)) begin
      fail($sformatf("cannot read %s", path));
      count = 0;
    end
    if (count > 0) $readmemh(path, samples, 0, count - 1);
    sample_count = count;
    feed_index   = 0;
    feed_stop    = 0;
    gap_left     = 0;
    presenting   = 1'b0;
    feed_on      = 1'b1;
  endtask

  task automatic load_case(input string name);
    load_expect(name, "expect.hex", 1'b0);
    load_samples(name, int'(expect_words[2]));
  endtask

  // --------------------------------------------------------------------------
  // Search control
  // --------------------------------------------------------------------------
  task automatic wait_feed(input int index, input longint limit);
    longint start = cycle;
    while (lead_left > 0 || feed_index < index) begin
      if (cycle - start > limit) begin
        fail($sformatf("sample stream stuck at %0d of %0d (smp_ready %b)", feed_index, index, smp_ready));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic poll_busy(input bit level, input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === level) return;
    end
    fail($sformatf("STATUS.BUSY did not read %0d (STATUS %h)", level, status));
  endtask

  // BUSY reads 1 from the START write on, before the command has crossed to
  // clk, so the stream is held for eight more pclk cycles after it.
  task automatic start_search(input logic [31:0] config_value, input logic [31:0] range_value,
                              input int start_index, input int resume_to);
    feed_stop = start_index;
    wait_feed(start_index, 64'd2_000_000);
    wait_clk(4);
    if (feed_index != start_index)
      fail($sformatf("sample stream at %0d, past the start index %0d", feed_index, start_index));
    apb_write(ADDR_CONFIG, config_value);
    apb_write(ADDR_RANGE, range_value);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    search_record_base = record_count;
    search_start_cycle = cycle;
    feed_stop          = resume_to;
  endtask

  task automatic wait_irq(input longint limit);
    longint start = cycle;
    while (irq !== 1'b1) begin
      if (cycle - start > limit) begin
        fail($sformatf("no interrupt within %0d clk cycles (sample %0d of %0d)", limit, feed_index, sample_count));
        return;
      end
      @(negedge pclk);
    end
  endtask

  task automatic clear_irq();
    apb_write(ADDR_IRQ, 32'h1);
    apb_expect(ADDR_IRQ, 32'h1, 32'h0, "IRQ_STATUS after write-one-to-clear");
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS.DONE was cleared");
  endtask

  function automatic real freq_hz(input logic [63:0] record);
    return real'($signed(record[52:33])) * 240000.0 / 1048576.0;
  endfunction

  function automatic real rate_hz(input logic [63:0] record);
    return real'($signed(record[32:17])) * 0.838;
  endfunction

  task automatic print_record(input string label, input logic [63:0] record);
    $display("%s record %h: cell %0d timing %0d freq %0d (%0.1f Hz, scenario %0d Hz) rate %0d (%0.1f Hz/s, scenario %0d Hz/s) metric %0d sat %0d",
             label, record, record[63:55], record[54:53], $signed(record[52:33]), freq_hz(record),
             $signed(case_words[7]), $signed(record[32:17]), rate_hz(record), $signed(case_words[8]),
             record[16:1], record[0]);
  endtask

  task automatic compare_record(input string label, input logic [63:0] got, input logic [63:0] want);
    if (got === want) return;
    fail($sformatf("%s record %h, expected %h", label, got, want));
    if (got[63:55] !== want[63:55]) $display("  cell   %0d, expected %0d", got[63:55], want[63:55]);
    if (got[54:53] !== want[54:53]) $display("  timing %0d, expected %0d", got[54:53], want[54:53]);
    if (got[52:33] !== want[52:33]) $display("  freq   %0d, expected %0d", $signed(got[52:33]), $signed(want[52:33]));
    if (got[32:17] !== want[32:17]) $display("  rate   %0d, expected %0d", $signed(got[32:17]), $signed(want[32:17]));
    if (got[16:1]  !== want[16:1])  $display("  metric %0d, expected %0d", got[16:1], want[16:1]);
    if (got[0]     !== want[0])     $display("  sat    %0d, expected %0d", got[0], want[0]);
  endtask

  // Wait for the end of the running search and check it against case_words.
  task automatic end_search(input string label, input longint limit, input bit keep_irq);
    logic [31:0] status;
    logic [31:0] range_value;
    int          first;
    int          last;
    longint      base;

    range_value = case_words[1][31:0];
    first       = range_value[8:0];
    last        = range_value[24:16] > 503 ? 503 : range_value[24:16];

    wait_irq(limit);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_PASS_CYCLES, last_pass_cycles);
    $display("%s end: STATUS %h (end code %0d, passes %0d), PASS_CYCLES %0d, %0d clk cycles, %0d stalled",
             label, status, status[2:1], status[8:4], last_pass_cycles, cycle - search_start_cycle, stall_cycles);
    if (status[0] !== 1'b0) fail($sformatf("%s: STATUS.BUSY still 1 after the interrupt", label));
    if (status[2:1] !== case_words[4][1:0])
      fail($sformatf("%s: end code %0d, expected %0d", label, status[2:1], case_words[4][1:0]));
    if (status[8:4] !== case_words[5][4:0])
      fail($sformatf("%s: %0d passes, expected %0d", label, status[8:4], case_words[5][4:0]));

    wait_clk(4);
    if (case_words[4][1:0] == 2'd0) begin
      if (record_count != search_record_base + 1) begin
        fail($sformatf("%s: %0d records on res_data, expected 1", label, record_count - search_record_base));
      end else begin
        print_record(label, record_data);
        compare_record(label, record_data, case_words[3]);
      end
      if (first <= last && status[8:4] != 0) begin
        base = longint'((last - first + lanes) / lanes) * 4 * 132;
        if (last_pass_cycles < base || last_pass_cycles > base + 512)
          fail($sformatf("%s: PASS_CYCLES %0d outside %0d to %0d", label, last_pass_cycles, base, base + 512));
      end
    end else if (record_count != search_record_base) begin
      fail($sformatf("%s: a record appeared on res_data for end code %0d", label, case_words[4][1:0]));
    end

    if (!keep_irq) clear_irq();
  endtask

  task automatic run_case(input string label, input longint limit);
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    end_search(label, limit, 1'b0);
  endtask

  task automatic read_registers();
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      apb_read(12'(4 * i), data);
      reg_values[i] = data;
    end
  endtask

  // --------------------------------------------------------------------------
  // Case runs
  // --------------------------------------------------------------------------
  task automatic test_workload();
    load_case("workload");
    watchdog_limit = 64'd600_000 + sample_count;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    run_case("workload", 64'd500_000);
    $display("FIGURE pass_cycles %0d", last_pass_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (record_count > search_record_base) $display("FIGURE search_cycles %0d", record_cycle - search_start_cycle);
    $display("workload: %0d cycles with smp_valid and not smp_ready", stall_cycles);
  endtask

  // A search is started and stopped while the stream is held before the first
  // strobe. It must leave nothing behind for the search of the case.
  task automatic stopped_search(input string label);
    apb_write(ADDR_CONFIG, case_words[0][31:0]);
    apb_write(ADDR_RANGE, case_words[1][31:0]);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd20_000);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, {label, ": STATUS after a search stopped before any sample"});
    apb_expect(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0, {label, ": PASS_CYCLES after a search without a pass"});
    if (feed_index != 0) fail($sformatf("%s: %0d samples accepted before the start", label, feed_index));
    wait_clk(4);
    if (record_count != 0) fail({label, ": a record appeared for a stopped search"});
    clear_irq();
  endtask

  task automatic test_single(input string name, input longint limit);
    load_case(name);
    watchdog_limit = limit + 64'd100_000 + sample_count;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    stopped_search(name);
    run_case(name, limit);
  endtask

  task automatic test_stalls();
    load_case("shift2");
    watchdog_limit = 64'd1_000_000 + 2 * sample_count;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    backpressure = 1'b1;
    gap_per_256  = 6;
    gap_max      = 40;
    run_case("stalls", 64'd800_000);
    while (res_waiting) @(negedge clk);
    if (records_taken != 1) fail($sformatf("stalls: %0d records taken, expected 1", records_taken));
    $display("stalls: record held for %0d clk cycles before it was taken", record_hold);
    $display("stalls: %0d cycles with smp_valid and not smp_ready", stall_cycles);
  endtask

  task automatic test_freq_rate();
    logic [31:0] saved [0:7];
    logic [31:0] status;

    load_case("freq1000");
    watchdog_limit = 64'd1_200_000;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    end_search("freq1000", 64'd500_000, 1'b1);

    // core reset alone with IRQ_STATUS.DONE left set
    feed_on = 1'b0;
    read_registers();
    for (int i = 0; i < 8; i++) saved[i] = reg_values[i];
    @(negedge pclk);
    rst_n = 1'b0;
    wait_pclk(2);
    apb_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS.CORE_RESET reads 0 during the core reset (STATUS %h)", status));
    rst_n = 1'b1;
    wait_pclk(8);
    read_registers();
    for (int i = 0; i < 8; i++) begin
      if (reg_values[i] !== saved[i])
        fail($sformatf("register %h changed across the core reset: %h, was %h", 4 * i, reg_values[i], saved[i]));
    end
    if (irq !== 1'b1) fail("irq dropped across the core reset");
    clear_irq();

    // a timeout of 0 never ends the search
    load_case("rate_first");
    start_search({case_words[0][31:24], 8'h00, case_words[0][15:0]}, case_words[1][31:0],
                 int'(case_words[6]), sample_count);
    end_search("rate_first without timeout", 64'd500_000, 1'b0);

    // true cells on the third lane
    core_reset_between();
    load_case("lane2_row0");
    run_case("lane2_row0", 64'd500_000);

    // 62 frames of zeros ahead of the stream, so that its captures have the
    // frame numbers 62 to 64
    core_reset_between();
    load_case("lane2_row2");
    lead_frames(62);
    run_case("lane2_row2 from frame 62", 64'd500_000);
  endtask

  // Zero samples ahead of the loaded stream, the first with the strobe, so
  // that the first strobe of the stream comes at position 0 of frame number
  // count.
  task automatic lead_frames(input int count);
    lead_strobe = 1'b1;
    lead_left   = count * FRAME_SAMPLES - first_strobe();
  endtask

  task automatic test_parity();
    int window_end;
    load_expect("parity", "expect_first.hex", 1'b1);
    load_case("parity");
    if (expect_first[2] > expect_words[2]) load_samples("parity", int'(expect_first[2]));
    watchdog_limit = 64'd1_500_000 + sample_count;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    use_expect(1'b1);
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), int'(expect_words[6]));
    end_search("parity first", 64'd600_000, 1'b0);
    use_expect(1'b0);
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    end_search("parity second", 64'd600_000, 1'b0);

    // Noise over the full range, one repetition. Its pass starts after the
    // window of frame 3 and its transforms, and runs for about 88,700 cycles,
    // so a STOP 20,000 cycles after the window comes in the last pass.
    core_reset_between();
    load_samples("parity", sample_count);
    load_variant("parity", "noise");
    window_end = first_strobe() + 3 * FRAME_SAMPLES + WINDOW_END + 2;
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    wait_feed(window_end, 64'd300_000);
    wait_clk(20000);
    if (record_count != search_record_base) fail("parity noise: record before CTRL.STOP");
    apb_write(ADDR_CTRL, 32'h2);
    end_search("parity noise, stopped in the last pass", 64'd600_000, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Strobe error
  // --------------------------------------------------------------------------
  // The record must match the model, and within the strobe range of the
  // specification it must also give the true cell and timing of truth.hex.
  task automatic test_strobe(input string name, input bit first);
    string       path;
    string       where;
    string       need;
    int          offset;
    logic [63:0] record;

    load_case(name);
    path = {case_root, "/", name, "/truth.hex"};
    for (int i = 0; i < 4; i++) truth_words[i] = '1;
    if (readable(path)) $readmemh(path, truth_words, 0, 3);
    else                fail($sformatf("cannot read %s", path));
    offset = int'($signed(truth_words[2]));

    if (first) begin
      watchdog_limit = 64'd900_000 + sample_count;
      power_on_reset();
      read_lanes();
      apb_write(ADDR_IRQ_ENABLE, 32'h1);
    end else begin
      watchdog_limit = cycle + 64'd900_000 + sample_count;
      core_reset_between();
      feed_index = 0;
      feed_on    = 1'b1;
    end
    run_case(name, 64'd800_000);

    record = record_data;
    if (offset == 0)     where = "on the NPSS start";
    else if (offset < 0) where = $sformatf("%0d early", -offset);
    else                 where = $sformatf("%0d late", offset);
    if (truth_words[3][0]) need = "true cell required";
    else                   need = "outside the strobe range";
    $display("%s: strobe %s, record cell %0d timing %0d, true cell %0d timing %0d, %s",
             name, where, record[63:55], record[54:53], truth_words[0][8:0], truth_words[1][1:0], need);
    if (truth_words[3][0] && record_count == search_record_base + 1
        && (record[63:55] !== truth_words[0][8:0] || record[54:53] !== truth_words[1][1:0]))
      fail($sformatf("%s: record gives cell %0d timing %0d, the true cell is %0d timing %0d",
                     name, record[63:55], record[54:53], truth_words[0][8:0], truth_words[1][1:0]));
  endtask

  // --------------------------------------------------------------------------
  // Ends of a search
  // --------------------------------------------------------------------------
  // Sixteen repetitions over the whole range on the reps4 stream. The window
  // two taken frames after a pass waits for that pass, and with a full pass
  // this stall lasts longer than PASS_STALL, which no decision reaches.
  task automatic start_long_search();
    feed_on = 1'b0;
    load_case("reps4");
    start_search({case_words[0][31:4], 4'hF}, RANGE_RESET, int'(case_words[6]), sample_count);
  endtask

  task automatic wait_pass(input string label, input longint limit);
    longint start = cycle;
    while (stall_run < PASS_STALL) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no pass seen within %0d clk cycles", label, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  function automatic int first_strobe();
    for (int i = 0; i < sample_count; i++) begin
      if (samples[i][24]) return i;
    end
    return -1;
  endfunction

  task automatic core_reset_between();
    feed_on = 1'b0;
    @(negedge pclk);
    reset_pulse(1'b1, 1'b0, 200.0);
    wait_pclk(8);
  endtask

  task automatic test_timeout_stop();
    logic [31:0] status;
    longint      stop_cycle;

    // timeout
    load_case("timeout");
    watchdog_limit = 64'd2_500_000 + sample_count;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    run_case("timeout", 64'd1_000_000);

    // CTRL.STOP in mid-pass
    core_reset_between();
    start_long_search();
    wait_pass("stop", 64'd300_000);
    $display("stop: CTRL.STOP at sample %0d, %0d clk cycles after the start, stream stalled for %0d",
             feed_index, cycle - search_start_cycle, stall_run);
    apb_write(ADDR_CTRL, 32'h2);
    stop_cycle = cycle;
    wait_irq(64'd200_000);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_PASS_CYCLES, last_pass_cycles);
    $display("stop end: STATUS %h (end code %0d, passes %0d), PASS_CYCLES %0d, %0d clk cycles after CTRL.STOP",
             status, status[2:1], status[8:4], last_pass_cycles, cycle - stop_cycle);
    if (status[0] !== 1'b0 || status[2:1] !== 2'd1)
      fail($sformatf("stop: STATUS %h, expected end code 1 and BUSY 0", status));
    if (status[8:4] < 1 || status[8:4] > 2)
      fail($sformatf("stop: %0d passes, expected 1 or 2", status[8:4]));
    if (last_pass_cycles < ((504 + lanes - 1) / lanes) * 528 ||
        last_pass_cycles > ((504 + lanes - 1) / lanes) * 528 + 512)
      fail($sformatf("stop: PASS_CYCLES %0d for the whole range", last_pass_cycles));
    wait_clk(4);
    if (record_count != search_record_base) fail("stop: a record appeared on res_data");
    clear_irq();

    // rst_n in mid-search
    core_reset_between();
    start_long_search();
    wait_pass("core reset", 64'd300_000);
    @(negedge pclk);
    rst_n = 1'b0;
    wait_pclk(2);
    apb_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS.CORE_RESET reads 0 during the core reset (STATUS %h)", status));
    rst_n = 1'b1;
    wait_pclk(8);
    apb_read(ADDR_STATUS, status);
    $display("core reset end: STATUS %h (end code %0d)", status, status[2:1]);
    if (status[0] !== 1'b0 || status[2:1] !== 2'd3 || status[3] !== 1'b0)
      fail($sformatf("core reset: STATUS %h, expected end code 3, BUSY 0, CORE_RESET 0", status));
    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ_STATUS after the core reset in mid-search");
    if (irq !== 1'b1) fail("no interrupt for the core reset in mid-search");
    if (record_count != search_record_base) fail("core reset: a record appeared on res_data");
    clear_irq();

    // START while busy is ignored, and so are new settings
    core_reset_between();
    load_case("reps4");
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    wait_feed(int'(case_words[6]) + 3000, 64'd100_000);
    apb_write(ADDR_CONFIG, 32'h0000_0010);
    apb_write(ADDR_RANGE, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CONFIG, CONFIG_MASK, 32'h0000_0010, "CONFIG written during the search");
    end_search("start while busy", 64'd600_000, 1'b0);

    // CTRL.STOP while the NSSS transforms run
    core_reset_between();
    stop_in_transforms();
  endtask

  // STOP follows the window of frame 2, the first NSSS taken, while the FFT
  // engine runs its eleven 16-point transforms. Each of their butterflies needs
  // two reads and two writes on the one port of the FFT buffer, so the search
  // cannot end sooner than NSSS_CYCLES after the window.
  task automatic stop_in_transforms();
    logic [31:0] status;
    int          window_end;
    longint      window_cycle;
    longint      elapsed;

    load_case("reps4");
    window_end = first_strobe() + 2 * FRAME_SAMPLES + WINDOW_END;
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), window_end);
    wait_feed(window_end, 64'd100_000);
    window_cycle = cycle;
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd100_000);
    elapsed = cycle - window_cycle;
    apb_read(ADDR_STATUS, status);
    $display("stop in transforms: STATUS %h (end code %0d, passes %0d), %0d clk cycles after the window",
             status, status[2:1], status[8:4], elapsed);
    if (status[8:0] !== 9'h002)
      fail($sformatf("stop in transforms: STATUS %h, expected end code 1, no pass and BUSY 0", status));
    if (elapsed < NSSS_CYCLES)
      fail($sformatf("stop in transforms: search ended %0d clk cycles after the window, before the %0d of the transforms",
                     elapsed, NSSS_CYCLES));
    wait_clk(4);
    if (record_count != search_record_base) fail("stop in transforms: a record appeared on res_data");
    clear_irq();
  endtask

  // --------------------------------------------------------------------------
  // APB and resets
  // --------------------------------------------------------------------------
  // The first access after a reset has its setup phase driven at the release.
  task automatic first_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    bit error;
    apb_at_edge = 1'b1;
    apb_strict  = 1'b0;
    apb_transfer(write, addr, wdata, rdata, error);
    apb_strict  = 1'b1;
    if (error) fail($sformatf("apb_pslverr on the first access after a reset (address %h)", addr));
  endtask

  task automatic reset_then_access(input bit core, input bit apb, input bit write,
                                   input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
    @(negedge pclk);
    if (core) rst_n = 1'b0;
    if (apb)  presetn = 1'b0;
    repeat (4) @(negedge pclk);
    if (core) rst_n = 1'b1;
    if (apb)  presetn = 1'b1;
    first_access(write, addr, wdata, rdata);

    // The slave leaves reset two pclk edges after presetn rises, or at once in
    // test mode, and only then takes the access.
    if (apb_waits != ((apb && !test_mode) ? 1 : 0))
      fail($sformatf("%0d wait states in the first access after a reset (presetn %0d, test_mode %b)",
                     apb_waits + 1, apb, test_mode));
  endtask

  // A search that the timeout ends, with no command after its START
  task automatic timeout_search(input string label);
    apb_write(ADDR_CONFIG, 32'h0001_0000);
    apb_write(ADDR_RANGE, 32'h0003_0000);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    feed_stop   = 0;
    lead_strobe = 1'b0;
    lead_left   = FRAME_SAMPLES + 100;
    feed_on     = 1'b1;
    wait_irq(64'd20_000);
    feed_on     = 1'b0;
    lead_left   = 0;
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h4, {label, ": STATUS after a timeout without a pass"});
    clear_irq();
  endtask

  // presetn alone during a search, then rst_n alone while it still runs.
  // After presetn only the core's busy flag holds BUSY, and rst_n clears that
  // flag at about the edge at which the core reset's flag rises. rst_n falls
  // gap pclk cycles and phase_ns after the STATUS read that follows presetn.
  task automatic presetn_then_core_reset(input string label, input int gap, input real phase_ns,
                                         input bit enable, input bit clocks_stopped);
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_RANGE, 32'h0003_0000);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);

    // presetn alone
    if (clocks_stopped) begin
      hold_clocks();
      presetn = 1'b0;
      #5.0;
      presetn = 1'b1;
      #5.0;
      clocks_held = 1'b0;
    end else begin
      @(negedge pclk);
      reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    end
    wait_pclk(4);
    if (enable) apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, {label, ": STATUS after presetn"});

    // rst_n alone
    wait_pclk(gap);
    #(phase_ns);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    wait_pclk(8);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h6, {label, ": STATUS after rst_n"});
    apb_expect(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0, {label, ": PASS_CYCLES after rst_n"});
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, {label, ": IRQ_STATUS after rst_n"});
    if (irq !== enable)
      fail($sformatf("%s: irq reads %b after rst_n with IRQ_ENABLE %b", label, irq, enable));

    // one end only
    if (!enable) apb_write(ADDR_IRQ_ENABLE, 32'h1);
    clear_irq();
    wait_pclk(30);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h6, {label, ": STATUS 30 pclk cycles after DONE was cleared"});
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, {label, ": IRQ_STATUS 30 pclk cycles after DONE was cleared"});

    // next search
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd20_000);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, {label, ": STATUS after the next START and STOP"});
    clear_irq();
  endtask

  // Power-up in test mode with both clocks stopped before their first edge.
  // Both resets are pulsed while no search runs (specification 2.3), and the
  // block must then start as after a reset of the minimum length, whatever
  // state its flip-flops powered up in.
  task automatic test_mode_power_up();
    logic [31:0] status;
    logic [31:0] done;

    clocks_held = 1'b1;
    test_mode   = 1'b1;
    #2.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #1.0;
    expect_reset_outputs("test mode, power-up, clocks stopped", 1'b1, 1'b1);
    monitors_on = 1'b1;
    #100.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #20.0;
    clocks_held = 1'b0;

    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ, done);
    if (status !== 32'h0 || done !== 32'h0)
      fail($sformatf("test mode, power-up: first reads STATUS %h IRQ_STATUS %h, expected 0 and 0", status, done));
    wait_pclk(2000);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "test mode, power-up: STATUS 2,000 pclk cycles later");
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, "test mode, power-up: IRQ_STATUS 2,000 pclk cycles later");
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h1, "test mode, power-up: STATUS after START");
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 100 && done[0] !== 1'b1; i++) apb_read(ADDR_IRQ, done);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h2, "test mode, power-up: STATUS after STOP");
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, "test mode, power-up: IRQ_STATUS after STOP");
    apb_write(ADDR_IRQ, 32'h1);
    test_mode = 1'b0;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit          error;
    string       kinds [0:2];
    kinds[0] = "presetn alone";
    kinds[1] = "rst_n alone";
    kinds[2] = "both resets";

    load_case("freq1000");
    watchdog_limit = 64'd1_000_000 + sample_count;
    feed_on = 1'b0;
    test_mode_power_up();
    power_on_reset();
    read_lanes();

    // reset values
    read_registers();
    if (reg_values[0][31:8] !== 24'h4353_01) fail($sformatf("ID reset value %h", reg_values[0]));
    if (reg_values[1] !== 32'h0)        fail($sformatf("CTRL reads %h", reg_values[1]));
    if (reg_values[2] !== CONFIG_RESET) fail($sformatf("CONFIG reset value %h", reg_values[2]));
    if (reg_values[3] !== RANGE_RESET)  fail($sformatf("CELL_RANGE reset value %h", reg_values[3]));
    if (reg_values[4] !== 32'h0)        fail($sformatf("STATUS reset value %h", reg_values[4]));
    if (reg_values[5] !== 32'h0)        fail($sformatf("IRQ_STATUS reset value %h", reg_values[5]));
    if (reg_values[6] !== 32'h0)        fail($sformatf("IRQ_ENABLE reset value %h", reg_values[6]));
    if (reg_values[7] !== 32'h0)        fail($sformatf("PASS_CYCLES reset value %h", reg_values[7]));
    if (irq !== 1'b0)                   fail("irq high after reset");

    // field widths and address bits 1:0
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONFIG, CONFIG_MASK, 32'hFFFF_FFFF, "CONFIG all ones");
    apb_write(ADDR_CONFIG | 12'h3, 32'h0000_0000);
    apb_expect(ADDR_CONFIG | 12'h1, CONFIG_MASK, 32'h0, "CONFIG all zeros");
    apb_write(ADDR_RANGE, 32'hFFFF_FFFF);
    apb_expect(ADDR_RANGE, RANGE_MASK, 32'hFFFF_FFFF, "CELL_RANGE all ones");
    apb_write(ADDR_RANGE, 32'h0123_0045);
    apb_expect(ADDR_RANGE | 12'h2, RANGE_MASK, 32'h0123_0045, "CELL_RANGE pattern");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE set");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE clear");

    // slave errors
    apb_transfer(1'b0, 12'h020, '0, data, error);
    if (!error) fail("no apb_pslverr on a read of unmapped address 020");
    apb_transfer(1'b0, 12'hFFC, '0, data, error);
    if (!error) fail("no apb_pslverr on a read of unmapped address FFC");
    apb_transfer(1'b1, 12'h800, 32'h1, data, error);
    if (!error) fail("no apb_pslverr on a write to unmapped address 800");
    apb_transfer(1'b1, ADDR_ID, 32'h0, data, error);
    if (!error) fail("no apb_pslverr on a write to ID");
    apb_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data, error);
    if (!error) fail("no apb_pslverr on a write to STATUS");
    apb_transfer(1'b1, ADDR_PASS_CYCLES, 32'hFFFF_FFFF, data, error);
    if (!error) fail("no apb_pslverr on a write to PASS_CYCLES");
    apb_expect(ADDR_ID, 32'hFFFF_FF00, 32'h4353_0100, "ID after a write");
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    apb_expect(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0, "PASS_CYCLES after a write");

    // IRQ_STATUS write-one-to-clear, set by a stopped search
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_RANGE, 32'h0007_0000);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    poll_busy(1'b0, 32);
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after a stopped search");
    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ_STATUS after a stopped search");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    apb_write(ADDR_IRQ, 32'h0);
    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ_STATUS after writing 0");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.DONE and IRQ_ENABLE.DONE set");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_pclk(2);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    clear_irq();

    // Three commands and two ends have crossed now, so a crossing end that a
    // reset missed would replay the START or an end.
    timeout_search("before the resets");

    // an access in the first pclk cycle after each reset
    for (int kind = 0; kind < 3; kind++) begin
      bit          core;
      bit          apb;
      logic [31:0] expected;
      core     = (kind != 0);
      apb      = (kind != 1);
      expected = apb ? CONFIG_RESET : 32'h0012_0035;

      apb_write(ADDR_CONFIG, 32'h0012_0035);
      reset_then_access(core, apb, 1'b0, ADDR_CONFIG, '0, data);
      if ((data & CONFIG_MASK) !== expected)
        fail($sformatf("%s: first read of CONFIG gave %h, expected %h", kinds[kind], data, expected));

      reset_then_access(core, apb, 1'b1, ADDR_CONFIG, 32'h0034_0021, data);
      apb_expect(ADDR_CONFIG, CONFIG_MASK, 32'h0034_0021, {kinds[kind], ": CONFIG written in the first cycle"});
      wait_pclk(4);
      apb_expect(ADDR_STATUS, 32'h1FF, 32'h0, {kinds[kind], ": STATUS after the reset"});
      wait_pclk(30);
      apb_expect(ADDR_STATUS, 32'h1FF, 32'h0, {kinds[kind], ": STATUS 30 pclk cycles after the reset"});
      apb_expect(ADDR_IRQ, 32'h1, 32'h0, {kinds[kind], ": IRQ_STATUS after the reset"});
    end

    // test mode: the reset synchronizers pass the port resets through
    test_mode = 1'b1;
    reset_then_access(1'b1, 1'b1, 1'b0, ADDR_CONFIG, '0, data);
    if ((data & CONFIG_MASK) !== CONFIG_RESET)
      fail($sformatf("test mode: first read of CONFIG gave %h after both resets", data));
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h0, "test mode: STATUS after both resets");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd20_000);
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h2, "test mode: STATUS after START and STOP");
    clear_irq();

    // test mode: rst_n alone ends a running search
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    @(negedge pclk);
    rst_n = 1'b0;
    wait_pclk(2);
    apb_expect(ADDR_STATUS, 32'h8, 32'h8, "test mode: STATUS.CORE_RESET during rst_n");
    @(negedge pclk);
    rst_n = 1'b1;
    wait_pclk(8);
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h6, "test mode: STATUS after rst_n in mid-search");
    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "test mode: IRQ_STATUS after rst_n in mid-search");
    clear_irq();

    // test mode: presetn alone in a search, then rst_n alone
    for (int gap = 0; gap < 4; gap++)
      presetn_then_core_reset($sformatf("test mode: presetn, then rst_n %0d pclk cycles after STATUS", gap),
                              gap, 1.0 + 6.0 * gap, gap[0], gap[1]);

    // test mode: both resets asserted and released with the clocks stopped
    timeout_search("test mode");
    hold_clocks();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #2.0;
    expect_reset_outputs("test mode, clocks stopped", 1'b1, 1'b1);
    #20.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #20.0;
    clocks_held = 1'b0;
    wait_pclk(30);
    if (smp_ready !== 1'b1) fail("test mode: smp_ready low after a reset with the clocks stopped");
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h0, "test mode: STATUS after a reset with the clocks stopped");
    apb_expect(ADDR_IRQ, 32'h1, 32'h0, "test mode: IRQ_STATUS after a reset with the clocks stopped");

    // test mode: both resets asserted and released with the clocks stopped
    // while a search runs
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    hold_clocks();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #2.0;
    expect_reset_outputs("test mode, clocks stopped, search running", 1'b1, 1'b1);
    #20.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #20.0;
    clocks_held = 1'b0;
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "test mode: first STATUS after both resets in a search");
    apb_expect(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, "test mode: first IRQ_STATUS after both resets in a search");
    wait_pclk(30);
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "test mode: STATUS 30 pclk cycles after both resets in a search");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd20_000);
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h2, "test mode: STATUS after START and STOP behind both resets in a search");
    clear_irq();

    // test mode: presetn alone with the clocks stopped, swept over the START
    // crossing and the return of BUSY. Whenever STATUS.BUSY reads 0 after it,
    // no search may be left to end.
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] status;
      logic [31:0] done;
      apb_write(ADDR_CONFIG, 32'h0001_0000);
      apb_write(ADDR_RANGE, 32'h0003_0000);
      apb_write(ADDR_CTRL, 32'h1);
      #(8.0 * offset);
      hold_clocks();
      presetn = 1'b0;
      #5.0;
      presetn = 1'b1;
      #5.0;
      clocks_held = 1'b0;
      wait_pclk(6);
      apb_read(ADDR_STATUS, status);
      feed_stop   = 0;
      lead_strobe = 1'b0;
      lead_left   = FRAME_SAMPLES + 200;
      feed_on     = 1'b1;
      wait_feed(0, 64'd10_000);
      wait_pclk(20);
      feed_on = 1'b0;
      apb_read(ADDR_IRQ, done);
      $display("test mode: presetn %0.0f ns after START, STATUS.BUSY %b, then IRQ_STATUS.DONE %b",
               8.0 * offset, status[0], done[0]);
      if (done[0] !== status[0])
        fail($sformatf("test mode: presetn %0.0f ns after START: STATUS.BUSY read %b, then IRQ_STATUS.DONE %b",
                       8.0 * offset, status[0], done[0]));
      if (status[0] === 1'b1) apb_expect(ADDR_STATUS, 32'h7, 32'h4, "test mode: STATUS after the timeout");
      apb_write(ADDR_IRQ, 32'h1);
    end

    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    test_mode = 1'b0;
    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    wait_pclk(8);

    // presetn alone in each half clk cycle after a STOP, over the STOP's
    // crossing and that of the end it makes. An end in flight when presetn
    // falls is lost (specification 2.2), so once BUSY reads 0 after the
    // reset, STATUS and IRQ_STATUS read 0. A STOP that the reset met may be
    // lost, and the search then runs on until the next STOP.
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] status;
      logic [31:0] done;
      apb_write(ADDR_CONFIG, CONFIG_RESET);
      apb_write(ADDR_RANGE, 32'h0003_0000);
      apb_write(ADDR_CTRL, 32'h1);
      poll_busy(1'b1, 4);
      wait_pclk(8);
      fork
        apb_write(ADDR_CTRL, 32'h2);
        begin
          @(posedge pclk);
          while (!(apb_psel && apb_penable)) @(posedge pclk);
          #(3.0 + 6.667 * offset);
          reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      wait_pclk(30);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_IRQ, done);
      if (status[0] === 1'b0 && (status !== 32'h0 || done !== 32'h0))
        fail($sformatf("presetn %0.1f ns into a STOP: STATUS %h IRQ_STATUS %h, an end in flight was delivered",
                       3.0 + 6.667 * offset, status, done));
      if (status[0] === 1'b1) begin
        apb_write(ADDR_CTRL, 32'h2);
        poll_busy(1'b0, 40);
        apb_expect(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after the STOP that followed a lost one");
        apb_write(ADDR_IRQ, 32'h1);
      end
    end

    // presetn alone in a search, then rst_n alone
    for (int trial = 0; trial < 10; trial++) begin
      int  gap;
      real phase_ns;
      gap      = (trial < 8) ? trial % 4 : 7 + 13 * (trial - 8);
      phase_ns = (trial < 4) ? 1.0 : 18.5;
      presetn_then_core_reset($sformatf("presetn, then rst_n %0d pclk cycles and %0.1f ns after STATUS",
                                        gap, phase_ns), gap, phase_ns, trial[0] ^ trial[2], 1'b0);
    end

    // presetn alone in mid-search: the search goes on with its own settings
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    feed_index = 0;
    feed_on  = 1'b1;
    start_search(case_words[0][31:0], case_words[1][31:0], int'(case_words[6]), sample_count);
    wait_feed(int'(case_words[6]) + 2400, 64'd100_000);
    @(negedge pclk);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    first_access(1'b0, ADDR_STATUS, '0, data);
    if (data !== 32'h1)
      fail($sformatf("first read of STATUS after presetn in mid-search: %h, expected BUSY alone", data));
    wait_pclk(4);
    read_registers();
    if (reg_values[2] !== CONFIG_RESET) fail($sformatf("CONFIG after presetn in mid-search: %h", reg_values[2]));
    if (reg_values[3] !== RANGE_RESET)  fail($sformatf("CELL_RANGE after presetn in mid-search: %h", reg_values[3]));
    if (reg_values[4] !== 32'h1)        fail($sformatf("STATUS after presetn in mid-search: %h, expected BUSY alone", reg_values[4]));
    if (reg_values[5] !== 32'h0)        fail($sformatf("IRQ_STATUS after presetn in mid-search: %h", reg_values[5]));
    if (reg_values[6] !== 32'h0)        fail($sformatf("IRQ_ENABLE after presetn in mid-search: %h", reg_values[6]));
    if (reg_values[7] !== 32'h0)        fail($sformatf("PASS_CYCLES after presetn in mid-search: %h", reg_values[7]));
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    hold_records = 1'b1;
    end_search("presetn in mid-search", 64'd500_000, 1'b1);

    // Both resets asserted with the clocks stopped, while a record is held,
    // the interrupt is high and smp_ready is 1. They are then held with the
    // clocks running for the minimum length.
    if (res_valid !== 1'b1 || irq !== 1'b1 || smp_ready !== 1'b1)
      fail($sformatf("before the reset with the clocks stopped: res_valid %b irq %b smp_ready %b",
                     res_valid, irq, smp_ready));
    hold_clocks();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #2.0;
    expect_reset_outputs("reset with the clocks stopped", 1'b1, 1'b1);
    clocks_held = 1'b0;
    hold_records = 1'b0;
    #(RESET_MIN_NS + 40.0);
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    expect_reset_outputs("release after the clocks stopped", 1'b1, 1'b1);
    first_access(1'b0, ADDR_STATUS, '0, data);
    wait_pclk(8);
    apb_expect(ADDR_STATUS, 32'h1FF, 32'h0, "STATUS after the reset with the clocks stopped");
    apb_expect(ADDR_IRQ, 32'h1, 32'h0, "IRQ_STATUS after the reset with the clocks stopped");
    wait_clk(4);
    if (res_valid !== 1'b0) fail("res_valid high after the reset with the clocks stopped");
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length resets
  // --------------------------------------------------------------------------
  // After any reset the block must answer at once and end up idle, or run one
  // search that a STOP ends. A fresh START and STOP must then work.
  task automatic recover_after_reset(input string label, input bit core, input bit check_end_code);
    logic [31:0] status;
    logic [31:0] data;

    first_access(1'b0, ADDR_STATUS, '0, data);
    wait_pclk(6);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (status[3] !== 1'b0) fail($sformatf("%s: STATUS.CORE_RESET still 1 after the reset", label));
    if (core && status[0] !== 1'b0) fail($sformatf("%s: STATUS.BUSY still 1 after a core reset", label));
    if (check_end_code && status[2:1] !== 2'd3)
      fail($sformatf("%s: end code %0d after a core reset with a START in flight, expected 3", label, status[2:1]));

    if (status[0] === 1'b1) begin
      apb_write(ADDR_CTRL, 32'h2);
      poll_busy(1'b0, 4000);
    end
    apb_write(ADDR_IRQ, 32'h1);

    // one search at most: BUSY stays low
    wait_pclk(30);
    apb_expect(ADDR_STATUS, 32'h1, 32'h0, {label, ": STATUS.BUSY after the search ended"});
    apb_expect(ADDR_IRQ, 32'h1, 32'h0, {label, ": IRQ_STATUS.DONE after the search ended"});

    // the command path still works
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_RANGE, 32'h0003_0000);
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 4);
    wait_pclk(8);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(64'd200_000);
    apb_expect(ADDR_STATUS, 32'h7, 32'h2, {label, ": STATUS after START and STOP"});
    clear_irq();
  endtask

  task automatic restart_stream();
    feed_index   = 0;
    presenting = 1'b0;
    feed_stop  = SAMPLE_WORDS;
    feed_wrap  = 1'b1;
    feed_on    = 1'b1;
  endtask

  task automatic test_reset_min();
    string kinds [0:2];
    kinds[0] = "presetn alone";
    kinds[1] = "rst_n alone";
    kinds[2] = "both resets";

    load_case("reps4");
    watchdog_limit = 64'd2_000_000;
    power_on_reset();
    read_lanes();
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    restart_stream();

    // random traffic, then a reset at a random instant
    for (int round = 0; round < 6; round++) begin
      int     kind;
      bit     core;
      bit     apb;
      longint finish;
      logic [31:0] data;
      int     first;
      kind   = round % 3;
      core   = (kind != 0);
      apb    = (kind != 1);
      finish = cycle + 2000 + ($urandom % 6000);

      while (cycle < finish) begin
        case ($urandom % 8)
          0: apb_write(ADDR_CONFIG, {8'h0, 8'(1 + $urandom % 3), 11'h0, 1'($urandom % 2), 4'($urandom % 2)});
          1: begin
               first = $urandom % 500;
               apb_write(ADDR_RANGE, {7'h0, 9'(first + $urandom % 12), 7'h0, 9'(first)});
             end
          2, 3: apb_write(ADDR_CTRL, 32'h1);
          4: apb_write(ADDR_CTRL, 32'h2);
          5: apb_write(ADDR_IRQ, 32'h1);
          default: apb_read(ADDR_STATUS, data);
        endcase
        wait_pclk($urandom % 200);
      end

      $display("reset_min: %s after random traffic, round %0d", kinds[kind], round);
      @(negedge pclk);
      #(1.0 + real'($urandom % 380) / 10.0);
      if (core) rst_n = 1'b0;
      if (apb)  presetn = 1'b0;
      #(RESET_MIN_NS);
      if (core) rst_n = 1'b1;
      if (apb)  presetn = 1'b1;
      if (core) restart_stream();
      recover_after_reset($sformatf("%s after random traffic", kinds[kind]), core, 1'b0);
    end

    // a reset in each pclk cycle of the START crossing
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = (kind != 0);
      apb  = (kind != 1);
      $display("reset_min: %s swept over the START crossing", kinds[kind]);
      for (int offset = 0; offset < 8; offset++) begin
        apb_write(ADDR_CONFIG, CONFIG_RESET);
        apb_write(ADDR_RANGE, 32'h0003_0000);
        fork
          apb_write(ADDR_CTRL, 32'h1);
          begin
            @(posedge pclk);
            while (!(apb_psel && apb_penable)) @(posedge pclk);
            #(7.0 + 40.0 * offset);
            if (core) rst_n = 1'b0;
            if (apb)  presetn = 1'b0;
            #(RESET_MIN_NS);
            if (core) rst_n = 1'b1;
            if (apb)  presetn = 1'b1;
          end
        join
        if (core) restart_stream();
        recover_after_reset($sformatf("%s %0d pclk cycles after START", kinds[kind], offset),
                            core, core && !apb);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    string then_name;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));

    if      (test_name == "workload")      test_workload();
    else if (test_name == "reps4")         test_single("reps4", 64'd800_000);
    else if (test_name == "stalls")        test_stalls();
    else if (test_name == "reps16")        test_single("reps16", 64'd3_000_000);
    else if (test_name == "freq_rate")     test_freq_rate();
    else if (test_name == "missed_strobe") test_single("missed_strobe", 64'd800_000);
    else if (test_name == "parity")        test_parity();
    else if (test_name == "timeout_stop")  test_timeout_stop();
    else if (test_name == "apb_reset")     test_apb_reset();
    else if (test_name == "reset_min")     test_reset_min();
    else if (test_name.len() > 7 && test_name.substr(0, 6) == "strobe_") begin
      test_strobe(test_name, 1'b1);
      if ($value$plusargs("then=%s", then_name)) test_strobe(then_name, 1'b0);
    end
    else fail({"unknown test ", test_name});

    finish_bench();
  end

endmodule
