// ============================================================================
// reset_cross_tb.sv      Either reset alone against a command or an end
// ============================================================================
// Runs the top level in the functional mode. presetn alone and rst_n alone
// are pulsed at random phases across every cycle of a START, of a STOP and
// of the end that follows. Monitors require that no signal that the crossings
// or the reset flags give to the registers of one side changes between edges
// of that side's clock, except while that side's own reset clears them. A
// command must reach the core with the settings that it was started with,
// and STATUS must settle to agree with the core after each reset.

`timescale 1ns/1ps

module reset_cross_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_RANGE  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ    = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h018;
  localparam real         CLK_NS      = 13.333;
  localparam real         PCLK_NS     = 40.0;
  localparam real         RESET_NS    = 160.0;
  localparam logic [23:0] CONFIG_RESET = 24'h40_0000;
  localparam logic [24:0] RANGE_RESET  = 25'h1F7_0000;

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

  cell_searcher #(.LANES(4)) dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #5.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int errors   = 0;
  int changes  = 0;
  int clk_between  = 0;
  int pclk_between = 0;
  int outcomes [0:1][0:1][0:1][0:1][0:3];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s (at %0.3f ns)", message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // The time of the last rising edge of each clock is taken in the active
  // region, before the flip-flops of that edge update.
  realtime clk_edge  = -1.0;
  realtime pclk_edge = -1.0;
  bit      monitors_on = 1'b0;

  always @(posedge clk)  clk_edge  = $realtime;
  always @(posedge pclk) pclk_edge = $realtime;

  // Inputs of the clk registers, cleared only by core_rst_n
  wire [54:0] clk_side = {dut.core_cmd_valid, dut.sts_ready, dut.core_cmd_start, dut.core_cmd_stop,
                          dut.core_cmd_config, dut.core_cmd_cell_range};
  // Inputs of the pclk registers, cleared only by apb_rst_n
  wire [42:0] pclk_side = {dut.apb_sts_valid, dut.cmd_ready, dut.busy_sync, dut.u_apb_regs.core_in_reset,
                           dut.apb_sts_end_code, dut.apb_sts_passes, dut.apb_sts_pass_cycles};

  always @(clk_side) begin
    if (monitors_on && test_mode === 1'b0 && dut.core_rst_n === 1'b1) begin
      changes++;
      if ($realtime != clk_edge) clk_between++;
      if ($realtime != clk_edge)
        fail($sformatf("an input of the clk registers changed between clk edges to %h (core_rst_n high, presetn %b)",
                       clk_side, presetn));
    end
  end

  always @(pclk_side) begin
    if (monitors_on && test_mode === 1'b0 && dut.apb_rst_n === 1'b1) begin
      changes++;
      if ($realtime != pclk_edge) pclk_between++;
      if ($realtime != pclk_edge)
        fail($sformatf("an input of the pclk registers changed between pclk edges to %h (apb_rst_n high, rst_n %b)",
                       pclk_side, rst_n));
    end
  end

  // A command reaches the core whole, with the settings of its START
  logic [23:0] sent_config;
  logic [24:0] sent_range;
  int          starts_taken = 0;
  bit          reset_settings = 1'b0;

  always @(posedge clk) begin
    if (monitors_on && dut.core_cmd_valid === 1'b1 && dut.core_cmd_start === 1'b1) begin
      starts_taken++;
      check((dut.core_cmd_config === sent_config && dut.core_cmd_cell_range === sent_range) ||
            (reset_settings && dut.core_cmd_config === CONFIG_RESET && dut.core_cmd_cell_range === RANGE_RESET),
            $sformatf("START reached the core with %h %h, started with %h %h", dut.core_cmd_config,
                      dut.core_cmd_cell_range, sent_config, sent_range));
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // A transfer that presetn meets is dropped, as the master's own reset would.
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
    rdata = apb_prdata;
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
  // One trial
  // --------------------------------------------------------------------------
  // kind 0 pulses presetn alone, kind 1 rst_n alone. target 0 writes START,
  // target 1 writes STOP to a running search. The reset falls delay_ns after
  // the rising pclk edge of the access phase of that write.
  task automatic pulse_reset(input int kind, input real low_ns);
    if (kind == 0) presetn = 1'b0;
    else           rst_n   = 1'b0;
    #(low_ns);
    if (kind == 0) presetn = 1'b1;
    else           rst_n   = 1'b1;
  endtask

  task automatic trial(input int kind, input int target, input real delay_ns);
    logic [31:0] config_value;
    logic [31:0] range_value;
    logic [31:0] status;
    logic [31:0] done;
    real         low_ns;
    string       name;

    name         = $sformatf("%s %s %0.2f ns", kind == 0 ? "presetn" : "rst_n", target == 0 ? "START" : "STOP",
                             delay_ns);
    config_value = {8'd0, 8'($urandom_range(1, 255)), 6'd0, 10'($urandom)};
    range_value  = {7'd0, 9'($urandom_range(200, 503)), 7'd0, 9'($urandom_range(0, 100))};
    low_ns       = RESET_NS + real'($urandom_range(0, 400)) / 10.0;

    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_CONFIG, config_value);
    apb_write(ADDR_RANGE, range_value);
    sent_config = config_value[23:0];
    sent_range  = range_value[24:0];
    // A write that presetn meets completes after the reset, on the reset
    // values of the settings
    reset_settings = (kind == 0);
    if (target == 1) begin
      apb_write(ADDR_CTRL, 32'h1);
      wait_pclk(12);
    end
    fork
      apb_write(ADDR_CTRL, target == 0 ? 32'h1 : 32'h2);
      begin
        @(posedge pclk);
        while (!(apb_psel && apb_penable)) @(posedge pclk);
        #(delay_ns);
        pulse_reset(kind, low_ns);
      end
    join

    // Settle, then STATUS must agree with the core
    wait_pclk(24);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ, done);
    check(status[3] === 1'b0, $sformatf("%s: CORE_RESET %h", name, status));
    check(status[0] === dut.busy, $sformatf("%s: BUSY %b with the core's busy %b", name, status[0], dut.busy));
    if (kind == 1 && target == 0) begin
      check(done[0] === 1'b1 && status[2:1] === 2'd3,
            $sformatf("%s: STATUS %h DONE %b after a core reset that met a START", name, status, done[0]));
    end
    if (kind == 1 && target == 1) begin
      check(done[0] === 1'b1 && (status[2:1] === 2'd3 || status[2:1] === 2'd1),
            $sformatf("%s: STATUS %h DONE %b after a core reset that met a STOP", name, status, done[0]));
    end
    outcomes[kind][target][status[0]][done[0]][status[2:1]]++;

    // A search left running is stopped, and the block is idle again
    if (status[0] === 1'b1) begin
      apb_write(ADDR_CTRL, 32'h2);
      for (int i = 0; i < 40 && status[0] === 1'b1; i++) apb_read(ADDR_STATUS, status);
      check(status[0] === 1'b0, $sformatf("%s: the search left running did not stop", name));
    end
    apb_write(ADDR_IRQ, 32'h1);
    apb_read(ADDR_STATUS, status);
    check(status[0] === 1'b0 && status[3] === 1'b0, $sformatf("%s: STATUS %h before the next trial", name, status));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  int unsigned seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #400.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(8);
    monitors_on = 1'b1;

    // Steps of half a clk period with a random phase inside each step, over
    // 8 pclk cycles after a START and 14 after a STOP
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 48; step++) begin
        trial(kind, 0, (real'(step) + real'($urandom_range(0, 999)) / 1000.0) * CLK_NS / 2.0);
      end
      for (int step = 0; step < 84; step++) begin
        trial(kind, 1, (real'(step) + real'($urandom_range(0, 999)) / 1000.0) * CLK_NS / 2.0);
      end
    end

    for (int kind = 0; kind < 2; kind++)
      for (int target = 0; target < 2; target++)
        for (int busy = 0; busy < 2; busy++)
          for (int done = 0; done < 2; done++)
            for (int code = 0; code < 4; code++)
              if (outcomes[kind][target][busy][done][code] > 0)
                $display("outcome %s meets %s: BUSY %0d, DONE %0d, END_CODE %0d in %0d trials",
                         kind == 0 ? "presetn" : "rst_n", target == 0 ? "START" : "STOP", busy, done, code,
                         outcomes[kind][target][busy][done][code]);
    $display("%0d monitored changes, %0d between clk edges, %0d between pclk edges", changes, clk_between,
             pclk_between);
    $display("%0d STARTs taken by the core, %0d errors", starts_taken, errors);
    check(changes > 0, "the monitors saw no change");
    if (errors == 0) $display("PASS reset_cross_tb");
    else             $display("FAIL reset_cross_tb");
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL reset_cross_tb: time-out");
    $finish;
  end

endmodule
