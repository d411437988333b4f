// ============================================================================
// scan_flush_tb.sv       Scan chain flush through a gate-level netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;

  // Shift-mode cycle in ns, with the inputs changed at its start
  localparam real PERIOD = 50.0;
  localparam real SAMPLE = 5.0;
  localparam real RISE   = 10.0;
  localparam real FALL   = 35.0;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         smp_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  cell_searcher dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_ready   (smp_ready),
    .smp_i       (12'd0),
    .smp_q       (12'd0),
    .smp_strobe  (1'b0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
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
  // Chain plan
  // --------------------------------------------------------------------------
  int    planned_length [CHAINS];
  string planned_clock  [CHAINS];
  int    longest;
  int    errors;

  task automatic read_plan;
    int    length;
    string clock;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      clock  = "";
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $display("ERROR chain %0d has no planned length and clock", chain);
        errors++;
      end else if (length < 1) begin
        $display("ERROR chain %0d planned with %0d flops", chain, length);
        errors++;
      end else if (clock != "clk" && clock != "pclk") begin
        $display("ERROR chain %0d planned on unknown clock %s", chain, clock);
        errors++;
      end
      planned_length[chain] = length;
      planned_clock[chain]  = clock;
      if (length > longest) longest = length;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------
  // 0011 repeated until every chain is full, then zeros, a single one and
  // zeros again. The one fixes the length, which the 0011 part only knows
  // modulo 4.
  logic        stream [];
  logic  [7:0] seen [];
  int          one_at;

  task automatic build_stream;
    int fill;
    int quiet;
    fill   = 4 * ((longest + 11) / 4);
    quiet  = longest + 8;
    one_at = fill + quiet;
    stream = new[one_at + 1 + quiet];
    foreach (stream[index]) begin
      if (index < fill) stream[index] = (index % 4) >= 2;
      else              stream[index] = (index == one_at);
    end
    seen = new[stream.size()];
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  task automatic shift(input bit run_clk, input bit run_pclk);
    foreach (stream[index]) begin
      scan_in = {CHAINS{stream[index]}};
      #(SAMPLE);
      seen[index] = scan_out;
      #(RISE - SAMPLE);
      if (run_clk)  clk  = 1'b1;
      if (run_pclk) pclk = 1'b1;
      #(FALL - RISE);
      clk  = 1'b0;
      pclk = 1'b0;
      #(PERIOD - FALL);
    end
  endtask

  // The length of a chain is the cycle at which the single one comes out.
  // From then on every sample must equal the stream that many cycles earlier.
  task automatic measure(input int chain, output int length, output int mismatches,
                         output int unknowns);
    logic [7:0] word;
    length = -1;
    mismatches = 0;
    unknowns = 0;
    for (int index = one_at; index < seen.size() && length < 0; index++) begin
      word = seen[index];
      if (word[chain] === 1'b1) length = index - one_at;
    end
    if (length >= 0) begin
      for (int index = length; index < seen.size(); index++) begin
        word = seen[index];
        if (word[chain] !== 1'b0 && word[chain] !== 1'b1) unknowns++;
        else if (word[chain] !== stream[index - length]) mismatches++;
      end
    end
  endtask

  task automatic judge(input string mode, input string clock);
    int length;
    int mismatches;
    int unknowns;
    string verdict;
    string measured;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock != "" && planned_clock[chain] != clock) continue;
      measure(chain, length, mismatches, unknowns);
      if (length < 0)                           verdict = "not found";
      else if (unknowns > 0)                    verdict = $sformatf("%0d samples X", unknowns);
      else if (mismatches > 0)                  verdict = $sformatf("%0d samples wrong", mismatches);
      else if (length != planned_length[chain]) verdict = "wrong length";
      else                                      verdict = "ok";
      if (verdict != "ok") errors++;
      measured = "-";
      if (length >= 0) measured = $sformatf("%0d", length);
      $display("%-10s %5d  %-5s %7d %9s  %s", mode, chain, planned_clock[chain],
               planned_length[chain], measured, verdict);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both clocks together as in the shift mode, then each clock alone. A
  // chain that holds a flop of the other clock does not pass on its own
  // clock alone.
  initial begin
    errors = 0;
    read_plan;
    if (errors > 0) begin
      $display("FAIL scan_flush: bad chain plan");
      $finish;
    end
    build_stream;
    #(PERIOD);

    $display("%-10s %5s  %-5s %7s %9s  %s", "clocks", "chain", "clock", "report", "measured", "result");
    shift(1'b1, 1'b1);
    judge("clk+pclk", "");
    shift(1'b1, 1'b0);
    judge("clk", "clk");
    shift(1'b0, 1'b1);
    judge("pclk", "pclk");

    if (errors == 0) $display("PASS scan_flush");
    else             $display("FAIL scan_flush: %0d errors", errors);
    $finish;
  end

endmodule
