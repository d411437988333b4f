// ============================================================================
// rate_estimator_tb.sv   Unit testbench of the rate estimator
// ============================================================================

`timescale 1ns / 1ps

module rate_estimator_tb;

  localparam int MAX_CAPTURES = 256;
  localparam int WORDS        = 244;

  logic clk = 1'b0;
  logic rst_n;
  logic gated_clk;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unit, clock gate and history banks
  // ---------------------------------------------------------------------------
  logic        prod_start;
  logic        prod_bank;
  logic        prod_use_prev;
  logic        prod_done;
  logic [15:0] a_p;
  logic [15:0] a_q;
  logic        rd_en;
  logic [1:0]  rd_mask;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic        comb_start;
  logic [7:0]  peak_bin;
  logic [31:0] x_m;
  logic [31:0] x_0;
  logic [31:0] x_p;
  logic        comb_done;
  logic [39:0] freq40;
  logic [19:0] rate20;
  logic        active;

  logic        load_en;
  logic [1:0]  load_bank;
  logic [7:0]  load_addr;
  logic [31:0] load_data;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  rate_estimator dut (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .prod_start    (prod_start),
    .prod_bank     (prod_bank),
    .prod_use_prev (prod_use_prev),
    .prod_done     (prod_done),
    .a_p           (a_p),
    .a_q           (a_q),
    .rd_en         (rd_en),
    .rd_mask       (rd_mask),
    .rd_addr       (rd_addr),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .comb_start    (comb_start),
    .peak_bin      (peak_bin),
    .x_m           (x_m),
    .x_0           (x_0),
    .x_p           (x_p),
    .comb_done     (comb_done),
    .freq40        (freq40),
    .rate20        (rate20),
    .active        (active)
  );

  // The history read path is the bare memory bundle, as npss_history drives it
  sram_256x32 u_hist0 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (load_en ? load_bank[0] : rd_en & rd_mask[0]),
    .we    (load_en),
    .addr  (load_en ? load_addr : rd_addr),
    .wdata (load_data),
    .rdata (rd_data0)
  );

  sram_256x32 u_hist1 (
    .clk   (clk),
    .rst_n (rst_n),
    .cs    (load_en ? load_bank[1] : rd_en & rd_mask[1]),
    .we    (load_en),
    .addr  (load_en ? load_addr : rd_addr),
    .wdata (load_data),
    .rdata (rd_data1)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [31:0] captures [MAX_CAPTURES * WORDS];
  logic [31:0] shadow0  [WORDS];
  logic [31:0] shadow1  [WORDS];
  string       vectors;
  int          errors;
  int          seed;
  int          product_cycles;
  int          combination_cycles;

  // ---------------------------------------------------------------------------
  // History read latency
  // ---------------------------------------------------------------------------
  // A read is measured when the data of its address differs from the data
  // still at the interface, so its arrival can be seen.
  longint      edge_count;
  logic        read_open;
  longint      read_edge;
  logic [7:0]  read_addr;
  int          latency_max;
  int          latency_min;
  int          reads_measured;

  initial begin
    edge_count     = 0;
    read_open      = 1'b0;
    latency_max    = -1;
    latency_min    = 1000;
    reads_measured = 0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rd_en && !load_en) begin
      read_edge <= edge_count;
      read_addr <= rd_addr;
      read_open <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (read_open) begin
      if (rd_data0 === shadow0[read_addr] && rd_data1 === shadow1[read_addr]) begin
        if (edge_count - read_edge > 1) begin
          if (edge_count - 1 - read_edge > latency_max) begin
            latency_max = int'(edge_count - 1 - read_edge);
          end
          if (edge_count - 1 - read_edge < latency_min) begin
            latency_min = int'(edge_count - 1 - read_edge);
          end
          reads_measured = reads_measured + 1;
        end
        read_open = 1'b0;
      end else if (edge_count - read_edge > 6) begin
        $display("ERROR read of address %0d never returned its data", read_addr);
        errors    = errors + 1;
        read_open = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  task automatic load_capture(input int bank, input int index);
    for (int n = 0; n < WORDS; n++) begin
      @(negedge clk);
      load_en   = 1'b1;
      load_bank = bank == 0 ? 2'b01 : 2'b10;
      load_addr = 8'(n);
      load_data = captures[index * WORDS + n];
      if (bank == 0) begin
        shadow0[n] = load_data;
      end else begin
        shadow1[n] = load_data;
      end
    end
    @(negedge clk);
    load_en = 1'b0;
  endtask

  // F40 depends on Tc only through the rounding of k, so Tc is checked at the
  // round step of the unit to see every bit of delta
  logic [27:0] tc_seen;

  always @(posedge clk) begin
    if (dut.state == dut.ST_ROUND) begin
      tc_seen <= dut.tc;
    end
  end

  task automatic run_product(input int bank, input int use_prev,
                             input logic [15:0] expect_p, input logic [15:0] expect_q,
                             input logic [14:0] expect_re, input logic [14:0] expect_im);
    int cycles;
    @(negedge clk);
    prod_start    = 1'b1;
    prod_bank     = 1'(bank);
    prod_use_prev = 1'(use_prev);
    @(negedge clk);
    prod_start    = 1'b0;
    prod_bank     = 1'($random(seed));
    prod_use_prev = 1'($random(seed));
    cycles        = 1;
    while (!prod_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!prod_done) begin
      $display("ERROR product timed out");
      errors++;
    end else if (a_p !== expect_p || (use_prev != 0 && a_q !== expect_q)) begin
      $display("ERROR product bank %0d use_prev %0d: a_p %h a_q %h, expected %h %h",
               bank, use_prev, a_p, a_q, expect_p, expect_q);
      errors++;
    end else if (dut.prev_re !== expect_re || dut.prev_im !== expect_im) begin
      // The angle hardly changes with the scale, so norm(P) is checked in
      // the stored pair
      $display("ERROR product bank %0d: norm(P) %h %h, expected %h %h",
               bank, dut.prev_re, dut.prev_im, expect_re, expect_im);
      errors++;
    end
    @(negedge clk);
    if (prod_done !== 1'b0) begin
      $display("ERROR prod_done longer than one cycle");
      errors++;
    end
    product_cycles = cycles;
  endtask

  task automatic run_combination(input logic [7:0] bin, input logic [31:0] minus,
                                 input logic [31:0] centre, input logic [31:0] plus,
                                 input logic [27:0] expect_tc, input logic [39:0] expect_freq,
                                 input logic [19:0] expect_rate);
    int cycles;
    @(negedge clk);
    comb_start = 1'b1;
    peak_bin   = bin;
    x_m        = minus;
    x_0        = centre;
    x_p        = plus;
    @(negedge clk);
    // Inputs are only valid with the start pulse
    comb_start = 1'b0;
    peak_bin   = 8'($random(seed));
    x_m        = $random(seed);
    x_0        = $random(seed);
    x_p        = $random(seed);
    cycles     = 1;
    while (!comb_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!comb_done) begin
      $display("ERROR combination timed out");
      errors++;
    end else if (freq40 !== expect_freq || rate20 !== expect_rate || tc_seen !== expect_tc) begin
      $display("ERROR combination bin %h: Tc %h freq40 %h rate20 %h, expected %h %h %h",
               bin, tc_seen, freq40, rate20, expect_tc, expect_freq, expect_rate);
      errors++;
    end
    // A done pulse lasts one cycle, also with the clock gate closing behind it
    @(negedge clk);
    if (comb_done !== 1'b0) begin
      $display("ERROR comb_done longer than one cycle");
      errors++;
    end
    combination_cycles = cycles;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------
  initial begin
    int          fd;
    int          command;
    int          count;
    int          bank;
    int          index;
    int          use_prev;
    int          products;
    int          combinations;
    int          expect_products;
    int          expect_combinations;
    logic [15:0] expect_p;
    logic [15:0] expect_q;
    logic [14:0] expect_re;
    logic [14:0] expect_im;
    logic [7:0]  bin;
    logic [31:0] minus;
    logic [31:0] centre;
    logic [31:0] plus;
    logic [27:0] expect_tc;
    logic [39:0] expect_freq;
    logic [19:0] expect_rate;

    errors        = 0;
    seed          = 11;
    products            = 0;
    combinations        = 0;
    expect_products     = -1;
    expect_combinations = -1;
    rst_n         = 1'b0;
    prod_start    = 1'b0;
    prod_bank     = 1'b0;
    prod_use_prev = 1'b0;
    comb_start    = 1'b0;
    peak_bin      = '0;
    x_m           = '0;
    x_0           = '0;
    x_p           = '0;
    load_en       = 1'b0;
    load_bank     = 2'b00;
    load_addr     = '0;
    load_data     = '0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_rate";
    end
    fd = $fopen({vectors, "/rate_captures.hex"}, "r");
    count = 0;
    while (count < MAX_CAPTURES * WORDS && $fscanf(fd, "%h", captures[count]) == 1) begin
      count++;
    end
    if (fd != 0) begin
      $fclose(fd);
    end
    fd = $fopen({vectors, "/rate_script.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL rate_estimator: no script in %s", vectors);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    command = 1;
    while (command != 0) begin
      count = $fscanf(fd, "%d", command);
      if (count != 1) begin
        command = 0;
      end
      case (command)
        1 : begin
          count = $fscanf(fd, "%d %d", bank, index);
          load_capture(bank, index);
        end
        2 : begin
          count = $fscanf(fd, "%d %d %h %h %h %h", bank, use_prev, expect_p, expect_q,
                          expect_re, expect_im);
          run_product(bank, use_prev, expect_p, expect_q, expect_re, expect_im);
          products++;
        end
        3 : begin
          count = $fscanf(fd, "%h %h %h %h %h %h %h", bin, minus, centre, plus, expect_tc,
                          expect_freq, expect_rate);
          run_combination(bin, minus, centre, plus, expect_tc, expect_freq, expect_rate);
          combinations++;
        end
        default : begin
          count = $fscanf(fd, "%d %d", expect_products, expect_combinations);
        end
      endcase
      // Idle cycles between steps with the clock gate closed
      repeat (2 + ($random(seed) & 3)) @(negedge clk);
      if (active) begin
        $display("ERROR active while idle");
        errors++;
      end
    end
    $fclose(fd);

    $display("products %0d (%0d cycles each), combinations %0d (%0d cycles each)",
             products, product_cycles, combinations, combination_cycles);
    $display("LATENCY hist %0d", latency_max);
    if (latency_max != 1 || latency_min != 1 || reads_measured < 1000) begin
      $display("ERROR history read latency %0d to %0d over %0d reads, expected 1",
               latency_min, latency_max, reads_measured);
      errors++;
    end
    if (products != expect_products || combinations != expect_combinations) begin
      $display("ERROR script incomplete: %0d products, %0d combinations", products, combinations);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rate_estimator");
    end else begin
      $display("FAIL rate_estimator: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL rate_estimator: simulation time-out");
    $finish;
  end

endmodule
