// ============================================================================
// trace_tb.sv            Top-level search driver for the trace check
// ============================================================================

`timescale 1ns/1ps

module trace_tb;

  localparam int          SAMPLE_WORDS    = 1 << 18;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CONFIG     = 12'h008;
  localparam logic [11:0] ADDR_RANGE      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam real         CLK_HALF_NS     = 6.6665;
  localparam real         PCLK_HALF_NS    = 20.0;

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
  logic        res_ready   = 1'b1;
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  trace_monitor monitor (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #5.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  string       folder       = "";
  longint      cycle        = 0;
  longint      cycle_limit  = 4_000_000;
  int          errors       = 0;
  logic [24:0] samples  [0:SAMPLE_WORDS-1];
  logic [63:0] settings [0:1][0:8];
  int          searches     = 1;
  int          sample_count = 0;
  int          feed_index   = 0;
  int          feed_stop    = 0;
  bit          taken        = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s (clk cycle %0d)", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("ERROR watchdog: no end after %0d clk cycles, sample %0d of %0d", cycle, feed_index,
               sample_count);
      $display("TRACE FAIL watchdog");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  // A sample is taken at the rising edge that finds smp_valid and smp_ready,
  // and the next one is put on the ports at the falling edge after it.
  always @(posedge clk) taken = smp_valid && smp_ready === 1'b1;

  always @(negedge clk) begin
    if (taken) feed_index++;
    taken = 1'b0;
    smp_valid = rst_n === 1'b1 && feed_index < feed_stop;
    if (smp_valid) {smp_strobe, smp_i, smp_q} = samples[feed_index];
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1) fail($sformatf("no apb_pready for address %h", addr));
    if (apb_pslverr === 1'b1) fail($sformatf("apb_pslverr for address %h", addr));
    rdata       = apb_prdata;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // The parity case holds a first search in expect_first.hex
  task automatic load_case();
    string       files [2] = '{"expect_first.hex", "expect.hex"};
    logic [63:0] words [0:8];
    if (!readable({folder, "/expect.hex"}) || !readable({folder, "/samples.hex"})) begin
      $display("ERROR cannot read expect.hex and samples.hex in '%s'", folder);
      $display("TRACE FAIL case files");
      $finish;
    end
    searches = readable({folder, "/expect_first.hex"}) ? 2 : 1;
    for (int search = 0; search < searches; search++) begin
      $readmemh({folder, "/", files[search + 2 - searches]}, words, 0, 8);
      for (int index = 0; index < 9; index++) settings[search][index] = words[index];
    end
    sample_count = int'(settings[searches - 1][2]);
    if (sample_count <= 0 || sample_count > SAMPLE_WORDS) begin
      $display("ERROR sample count %0d out of range", sample_count);
      $display("TRACE FAIL case files");
      $finish;
    end
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_count - 1);
  endtask

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  // The stream is held at the start index until the command has crossed, and
  // after the start up to resume_to until the search has ended.
  task automatic run_search(input int search, input int resume_to);
    logic [31:0] status;
    int          polls = 0;

    feed_stop = int'(settings[search][6]);
    while (feed_index < feed_stop) @(negedge clk);
    repeat (4) @(negedge clk);
    apb_write(ADDR_CONFIG, settings[search][0][31:0]);
    apb_write(ADDR_RANGE, settings[search][1][31:0]);
    apb_write(ADDR_CTRL, 32'h1);
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 8);
    if (status[0] !== 1'b1) fail("STATUS.BUSY does not read 1 after the start");
    repeat (8) @(negedge pclk);
    feed_stop = resume_to;

    while (irq !== 1'b1) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    $display("search %0d end: end code %0d, passes %0d, sample %0d of %0d, clk cycle %0d", search + 1,
             status[2:1], status[8:4], feed_index, sample_count, cycle);
    if (status[2:1] !== settings[search][4][1:0])
      fail($sformatf("end code %0d, expected %0d", status[2:1], settings[search][4][1:0]));
    if (status[8:4] !== settings[search][5][4:0])
      fail($sformatf("%0d passes, expected %0d", status[8:4], settings[search][5][4:0]));
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) fail("irq still high after IRQ_STATUS.DONE was cleared");
  endtask

  initial begin
    longint wait_start;

    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    if ($value$plusargs("cycles=%d", cycle_limit)) begin
    end
    load_case();

    // Reset
    #2.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #400.0;
    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);

    for (int search = 0; search < searches; search++)
      run_search(search, search + 1 < searches ? int'(settings[search + 1][6]) : sample_count);

    // Let the stream run out, so that a capture after the end would be seen
    wait_start = cycle;
    while (feed_index < sample_count && cycle - wait_start < 64'd1_000_000) @(negedge clk);
    repeat (64) @(negedge clk);

    monitor.report(errors);
    $finish;
  end

endmodule
