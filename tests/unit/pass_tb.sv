// ============================================================================
// pass_tb.sv             Pass datapath testbench, scheduler to result
// ============================================================================

`timescale 1ns / 1ps

module pass_tb;

  parameter int LANES = 4;

  localparam int MAX_PASSES = 8;
  localparam int WORDS      = 1008;

  logic clk;
  logic rst_n;
  logic lanes_clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                   pass_start;
  logic [8:0]             first_cell;
  logic [8:0]             last_cell;
  logic [1:0]             rrot;
  logic                   first_pass;
  logic                   last_pass;
  logic [4:0]             scale;
  logic                   pass_done;
  logic [31:0]            pass_cycles;
  logic                   re_rd_en;
  logic [7:0]             re_rd_addr;
  logic [31:0]            re_rd_data;
  logic                   grp_start;
  logic                   re_valid;
  logic                   re_last;
  logic [31:0]            re_data;
  logic [9*LANES-1:0]     lane_cell;
  logic [1:0]             lane_rho;
  logic [LANES-1:0]       lane_en;
  logic [4:0]             lane_scale;
  logic [LANES-1:0]       eng_valid;
  logic [12*LANES-1:0]    eng;
  logic                   upd_valid;
  logic [1:0]             upd_shift;
  logic [8:0]             upd_cell;
  logic [11:0]            upd_energy;
  logic                   upd_first;
  logic                   upd_peak;
  logic                   lanes_active;

  lane_scheduler #(
    .LANES (LANES)
  ) u_lane_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .first_cell   (first_cell),
    .last_cell    (last_cell),
    .rrot         (rrot),
    .first_pass   (first_pass),
    .last_pass    (last_pass),
    .scale        (scale),
    .pass_done    (pass_done),
    .pass_cycles  (pass_cycles),
    .re_rd_en     (re_rd_en),
    .re_rd_addr   (re_rd_addr),
    .re_rd_data   (re_rd_data),
    .grp_start    (grp_start),
    .re_valid     (re_valid),
    .re_last      (re_last),
    .re_data      (re_data),
    .lane_cell    (lane_cell),
    .lane_rho     (lane_rho),
    .lane_en      (lane_en),
    .lane_scale   (lane_scale),
    .eng_valid    (eng_valid),
    .eng          (eng),
    .upd_valid    (upd_valid),
    .upd_shift    (upd_shift),
    .upd_cell     (upd_cell),
    .upd_energy   (upd_energy),
    .upd_first    (upd_first),
    .upd_peak     (upd_peak),
    .lanes_active (lanes_active)
  );

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lanes_active),
    .test_enable (1'b0),
    .gated_clk   (lanes_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nsss_lane u_nsss_lane (
      .clk        (lanes_clk),
      .rst_n      (rst_n),
      .grp_start  (grp_start),
      .re_valid   (re_valid),
      .re_last    (re_last),
      .re_data    (re_data),
      .lane_cell  (lane_cell[9*lane +: 9]),
      .lane_rho   (lane_rho),
      .lane_scale (lane_scale),
      .lane_en    (lane_en[lane]),
      .eng_valid  (eng_valid[lane]),
      .eng        (eng[12*lane +: 12])
    );
  end

  // NSSS store, loaded by the testbench before each pass
  sram_256x32 u_fft_ram1 (
    .clk(clk), .rst_n(rst_n), .cs(re_rd_en), .we(1'b0),
    .addr(re_rd_addr), .wdata(32'h0), .rdata(re_rd_data)
  );

  logic        sum_valid;
  logic [1:0]  sum_shift;
  logic [8:0]  sum_cell;
  logic [15:0] sum_value;
  logic        sum_peak;
  logic        store_idle;
  logic        bank_cs    [4];
  logic        bank_we    [4];
  logic [7:0]  bank_addr  [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  energy_store u_energy_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_shift  (upd_shift),
    .upd_cell   (upd_cell),
    .upd_energy (upd_energy),
    .upd_first  (upd_first),
    .upd_peak   (upd_peak),
    .sum_valid  (sum_valid),
    .sum_shift  (sum_shift),
    .sum_cell   (sum_cell),
    .sum_value  (sum_value),
    .sum_peak   (sum_peak),
    .idle       (store_idle),
    .eng0_cs    (bank_cs[0]),
    .eng0_we    (bank_we[0]),
    .eng0_addr  (bank_addr[0]),
    .eng0_wdata (bank_wdata[0]),
    .eng0_rdata (bank_rdata[0]),
    .eng1_cs    (bank_cs[1]),
    .eng1_we    (bank_we[1]),
    .eng1_addr  (bank_addr[1]),
    .eng1_wdata (bank_wdata[1]),
    .eng1_rdata (bank_rdata[1]),
    .eng2_cs    (bank_cs[2]),
    .eng2_we    (bank_we[2]),
    .eng2_addr  (bank_addr[2]),
    .eng2_wdata (bank_wdata[2]),
    .eng2_rdata (bank_rdata[2]),
    .eng3_cs    (bank_cs[3]),
    .eng3_we    (bank_we[3]),
    .eng3_addr  (bank_addr[3]),
    .eng3_wdata (bank_wdata[3]),
    .eng3_rdata (bank_rdata[3])
  );

  sram_256x32 u_eng_ram0 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[0]), .we(bank_we[0]),
    .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0])
  );
  sram_256x32 u_eng_ram1 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[1]), .we(bank_we[1]),
    .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1])
  );
  sram_256x32 u_eng_ram2 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[2]), .we(bank_we[2]),
    .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2])
  );
  sram_256x32 u_eng_ram3 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[3]), .we(bank_we[3]),
    .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3])
  );

  logic        clear;
  logic        emit;
  logic [19:0] freq;
  logic [15:0] rate;
  logic        emit_ready;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  peak_picker u_peak_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .sum_valid  (sum_valid),
    .sum_shift  (sum_shift),
    .sum_cell   (sum_cell),
    .sum_value  (sum_value),
    .sum_peak   (sum_peak),
    .emit       (emit),
    .freq       (freq),
    .rate       (rate),
    .emit_ready (emit_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------
  function automatic logic [31:0] macro_word(input int bank, input int row);
    case (bank)
      0:       return u_eng_ram0.u_macro.mem[row];
      1:       return u_eng_ram1.u_macro.mem[row];
      2:       return u_eng_ram2.u_macro.mem[row];
      default: return u_eng_ram3.u_macro.mem[row];
    endcase
  endfunction

  task automatic preload(input int bank, input int row, input logic [31:0] value);
    case (bank)
      0:       u_eng_ram0.u_macro.mem[row] = value;
      1:       u_eng_ram1.u_macro.mem[row] = value;
      2:       u_eng_ram2.u_macro.mem[row] = value;
      default: u_eng_ram3.u_macro.mem[row] = value;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Monitors: read sequence, group spacing, last write
  // --------------------------------------------------------------------------
  int cycle;
  int errors;
  int first_read;
  int last_read;
  int reads;
  int last_group;
  int groups_seen;
  int last_write;
  int done_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && re_rd_en) begin
      if (int'(re_rd_addr) != reads % 132) begin
        $display("ERROR read %0d of the pass at address %0d", reads, re_rd_addr);
        errors++;
      end
      if (reads == 0) begin
        first_read = cycle;
      end
      last_read = cycle;
      reads++;
    end
    if (rst_n && grp_start) begin
      if (groups_seen > 0 && cycle - last_group != 132) begin
        $display("ERROR group %0d starts %0d cycles after the one before",
                 groups_seen, cycle - last_group);
        errors++;
      end
      last_group = cycle;
      groups_seen++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && bank_cs[bank] && bank_we[bank]) begin
        last_write = cycle;
      end
    end
    if (rst_n && pass_done) begin
      done_cycle = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------
  logic [31:0] config_word [0:8*MAX_PASSES];
  logic [31:0] element     [0:132*MAX_PASSES-1];
  logic [31:0] mem_init    [0:WORDS-1];
  logic [31:0] mem_expect  [0:WORDS*MAX_PASSES-1];
  logic [63:0] record      [0:MAX_PASSES-1];

  task automatic check_image(input int pass);
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] stored;
      stored = macro_word(w & 3, w >> 2);
      if (stored !== mem_expect[pass * WORDS + w]) begin
        if (mismatches < 10) begin
          $display("ERROR pass %0d word %0d holds %08x, expected %08x",
                   pass, w, stored, mem_expect[pass * WORDS + w]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  task automatic check_record(input int pass);
    logic [63:0] held;
    emit = 1'b0;
    while (!emit_ready) begin
      @(negedge clk);
    end
    emit = 1'b1;
    freq = config_word[1 + 8 * pass + 6][19:0];
    rate = config_word[1 + 8 * pass + 7][15:0];
    @(negedge clk);
    emit = 1'b0;
    freq = 20'bx;
    rate = 16'bx;
    if (!res_valid || emit_ready) begin
      $display("ERROR pass %0d: no record after emit", pass);
      errors++;
    end
    held = res_data;
    $display("record %016x: cell %0d, timing %0d, metric %0d, tie %0d",
             res_data, res_data[63:55], res_data[54:53], res_data[16:1], res_data[0]);
    if (res_data !== record[pass]) begin
      $display("ERROR pass %0d: record %016x, expected %016x", pass, res_data, record[pass]);
      errors++;
    end

    // Held until taken
    repeat (5) @(negedge clk);
    if (!res_valid || res_data !== held) begin
      $display("ERROR pass %0d: record not held", pass);
      errors++;
    end
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
    if (res_valid || !emit_ready) begin
      $display("ERROR pass %0d: record not released", pass);
      errors++;
    end
  endtask

  task automatic run_pass(input int pass);
    int first;
    int last;
    int cells;
    int groups;
    int timeout;
    int start_cycle;
    int measured;

    first = int'(config_word[1 + 8 * pass][8:0]);
    last  = int'(config_word[1 + 8 * pass + 1][8:0]);
    for (int k = 0; k < 132; k++) begin
      u_fft_ram1.u_macro.mem[k] = element[132 * pass + k];
    end
    reads       = 0;
    groups_seen = 0;
    last_write  = -1;
    done_cycle  = -1;

    @(negedge clk);
    pass_start = 1'b1;
    first_cell = 9'(first);
    last_cell  = 9'(last);
    rrot       = config_word[1 + 8 * pass + 2][1:0];
    scale      = config_word[1 + 8 * pass + 3][4:0];
    first_pass = config_word[1 + 8 * pass + 4][0];
    last_pass  = config_word[1 + 8 * pass + 5][0];
    clear      = last_pass;
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    clear      = 1'b0;
    first_cell = 9'bx;
    last_cell  = 9'bx;
    rrot       = 2'bx;
    scale      = 5'bx;
    first_pass = 1'bx;
    last_pass  = 1'bx;

    timeout = 0;
    while (done_cycle < 0 && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);

    cells  = (last >= first) ? last - first + 1 : 0;
    groups = 4 * ((cells + LANES - 1) / LANES);
    if (done_cycle < 0) begin
      $display("ERROR pass %0d: no pass_done", pass);
      errors++;
      return;
    end

    if (cells == 0) begin
      $display("pass %0d: empty range %0d..%0d, pass_done %0d cycles after pass_start, PASS_CYCLES %0d",
               pass, first, last, done_cycle - start_cycle, pass_cycles);
      if (reads != 0 || last_write >= 0 || pass_cycles != 0 || done_cycle - start_cycle != 1) begin
        $display("ERROR pass %0d: empty pass read, wrote or was counted", pass);
        errors++;
      end
    end else begin
      measured = last_write - first_read + 1;
      $display("pass %0d: cells %0d..%0d, %0d groups, PASS_CYCLES %0d",
               pass, first, last, groups, pass_cycles);
      if (reads != 132 * groups || last_read - first_read + 1 != reads || groups_seen != groups) begin
        $display("ERROR pass %0d: %0d reads over %0d cycles and %0d groups, expected %0d groups",
                 pass, reads, last_read - first_read + 1, groups_seen, groups);
        errors++;
      end
      if (pass_cycles != 32'(measured) || done_cycle != last_write + 1) begin
        $display("ERROR pass %0d: PASS_CYCLES %0d, first read to last write %0d, pass_done %0d after it",
                 pass, pass_cycles, measured, done_cycle - last_write);
        errors++;
      end
      if (cells == 504) begin
        $display("PASS_CYCLES %0d", pass_cycles);
        $display("PASS_LANE_CYCLES %0d", pass_cycles * LANES);
        if (pass_cycles * LANES < 266112 || pass_cycles * LANES > 268000) begin
          $display("ERROR lane-cycles outside 266112..268000");
          errors++;
        end
      end
    end

    // The lane clock must stop only after the lanes have settled
    if (lanes_active || eng_valid != '0 || !store_idle) begin
      $display("ERROR pass %0d: lanes or store still busy after pass_done", pass);
      errors++;
    end

    check_image(pass);
    if (config_word[1 + 8 * pass + 5][0]) begin
      check_record(pass);
    end
  endtask

  initial begin
    string folder;
    int passes;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/unit_pass/vectors/small";
    end
    $readmemh({folder, "/config.hex"}, config_word);
    passes = int'(config_word[0]);
    $readmemh({folder, "/re.hex"}, element, 0, 132 * passes - 1);
    $readmemh({folder, "/mem_init.hex"}, mem_init);
    $readmemh({folder, "/mem_expect.hex"}, mem_expect, 0, WORDS * passes - 1);
    $readmemh({folder, "/record.hex"}, record, 0, passes - 1);

    cycle      = 0;
    errors     = 0;
    rst_n      = 1'b0;
    pass_start = 1'b0;
    clear      = 1'b0;
    emit       = 1'b0;
    res_ready  = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      preload(w & 3, w >> 2, mem_init[w]);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int pass = 0; pass < passes; pass++) begin
      run_pass(pass);
      repeat (7) @(negedge clk);
    end

    $display("LANES %0d, %0d passes", LANES, passes);
    if (errors == 0) begin
      $display("PASS pass_tb");
      $finish;
    end else begin
      $display("FAIL pass_tb: %0d errors", errors);
      $fatal(0);
    end
  end

endmodule
