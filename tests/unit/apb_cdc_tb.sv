// ============================================================================
// apb_cdc_tb.sv          APB slave, crossings and reset testbench
// ============================================================================

`timescale 1ns/1ps

module apb_cdc_tb;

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
  localparam logic [31:0] ID_VALUE         = 32'h4353_0104;
  localparam logic [31:0] CONFIG_RESET     = 32'h0040_0000;
  localparam logic [31:0] RANGE_RESET      = 32'h01F7_0000;
  localparam logic [31:0] CONFIG_MASK      = 32'h00FF_03FF;
  localparam logic [31:0] RANGE_MASK       = 32'h01FF_01FF;
  localparam real         CLK_HALF_NS      = 6.6665;
  localparam real         PCLK_HALF_NS     = 20.0;
  localparam real         RESET_NS         = 160.0;

  // --------------------------------------------------------------------------
  // Ports and clocks
  // --------------------------------------------------------------------------
  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        test_mode   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #5.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Reset distribution and crossings, wired as in the top
  // --------------------------------------------------------------------------
  logic        core_rst_n;
  logic        core_rst_p_n;
  logic        apb_rst_n;
  logic        apb_rst_c_n;
  logic        core_rst_sync;
  logic        apb_rst_sync;
  logic        core_in_reset;
  logic        apb_in_reset_c;
  logic        core_test_rst_n;
  logic        apb_test_rst_n;
  logic        cross_clk_rst_n;
  logic        cross_pclk_rst_n;

  reset_sync u_core_rst_sync   (.clk(clk),  .rst_in_n(rst_n),   .test_mode(test_mode), .rst_out_n(core_rst_n));
  reset_sync u_core_rst_p_sync (.clk(pclk), .rst_in_n(rst_n),   .test_mode(test_mode), .rst_out_n(core_rst_p_n));
  reset_sync u_apb_rst_sync    (.clk(pclk), .rst_in_n(presetn), .test_mode(test_mode), .rst_out_n(apb_rst_n));
  reset_sync u_apb_rst_c_sync  (.clk(clk),  .rst_in_n(presetn), .test_mode(test_mode), .rst_out_n(apb_rst_c_n));

  sync_2ff u_core_reset_sync (.clk(pclk), .rst_n(1'b1), .d(core_rst_p_n), .q(core_rst_sync));
  sync_2ff u_apb_reset_sync  (.clk(clk),  .rst_n(1'b1), .d(apb_rst_c_n),  .q(apb_rst_sync));

  assign core_in_reset    = test_mode ? ~core_rst_p_n : ~core_rst_sync;
  assign apb_in_reset_c   = test_mode ? ~apb_rst_c_n  : ~apb_rst_sync;
  assign core_test_rst_n  = core_rst_p_n | ~test_mode;
  assign apb_test_rst_n   = apb_rst_c_n | ~test_mode;
  assign cross_clk_rst_n  = core_rst_n & apb_test_rst_n;
  assign cross_pclk_rst_n = apb_rst_n & core_test_rst_n;

  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_start;
  logic        cmd_stop;
  logic [23:0] cmd_config;
  logic [24:0] cmd_cell_range;
  logic        core_cmd_valid;
  logic [50:0] core_cmd;
  logic        sts_valid;
  logic        sts_ready;
  logic [38:0] sts_word;
  logic        apb_sts_valid;
  logic [38:0] apb_sts_word;
  logic        core_busy;
  logic        busy_sync;

  apb_regs #(.LANES(4)) u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .busy_sync       (busy_sync),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_config      (cmd_config),
    .cmd_cell_range  (cmd_cell_range),
    .sts_valid       (apb_sts_valid),
    .sts_end_code    (apb_sts_word[38:37]),
    .sts_passes      (apb_sts_word[36:32]),
    .sts_pass_cycles (apb_sts_word[31:0])
  );

  cdc_handshake #(.WIDTH(51)) u_command_cdc (
    .src_clk   (pclk),
    .src_rst_n (cross_pclk_rst_n),
    .src_clr   (core_in_reset),
    .src_valid (cmd_valid),
    .src_ready (cmd_ready),
    .src_data  ({cmd_start, cmd_stop, cmd_config, cmd_cell_range}),
    .dst_clk   (clk),
    .dst_rst_n (cross_clk_rst_n),
    .dst_clr   (apb_in_reset_c),
    .dst_valid (core_cmd_valid),
    .dst_data  (core_cmd)
  );

  cdc_handshake #(.WIDTH(39)) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (cross_clk_rst_n),
    .src_clr   (apb_in_reset_c),
    .src_valid (sts_valid),
    .src_ready (sts_ready),
    .src_data  (sts_word),
    .dst_clk   (pclk),
    .dst_rst_n (cross_pclk_rst_n),
    .dst_clr   (core_in_reset),
    .dst_valid (apb_sts_valid),
    .dst_data  (apb_sts_word)
  );

  sync_2ff u_busy_sync (
    .clk   (pclk),
    .rst_n (core_test_rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // --------------------------------------------------------------------------
  // Core model
  // --------------------------------------------------------------------------
  // Takes START while idle and ends on request or a few cycles after STOP,
  // with busy held until the end has crossed, as search_control does.
  logic        core_running  = 1'b0;
  int          core_starts   = 0;
  int          core_stops    = 0;
  int          core_commands = 0;
  logic [23:0] core_config   = '0;
  logic [24:0] core_range    = '0;
  int          stop_delay    = -1;
  bit          end_request   = 1'b0;
  logic [1:0]  end_code_req  = 2'd0;
  logic [4:0]  passes_req    = 5'd0;
  logic [31:0] cycles_req    = 32'd0;
  int          core_ends     = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
      sts_valid    <= 1'b0;
      core_busy    <= 1'b0;
      stop_delay   <= -1;
    end else begin
      sts_valid <= 1'b0;
      core_busy <= core_running | sts_valid | ~sts_ready;
      if (core_cmd_valid) begin
        core_commands <= core_commands + 1;
        if (core_cmd[50] && !core_busy && !core_running) begin
          core_running <= 1'b1;
          core_starts  <= core_starts + 1;
          core_config  <= core_cmd[48:25];
          core_range   <= core_cmd[24:0];
        end
        if (core_cmd[49] && (core_running || core_cmd[50])) begin
          core_stops <= core_stops + 1;
          stop_delay <= 3 + $urandom % 20;
        end
      end
      if (stop_delay > 0) stop_delay <= stop_delay - 1;
      if (core_running && (end_request || stop_delay == 0)) begin
        core_running <= 1'b0;
        sts_valid    <= 1'b1;
        sts_word     <= end_request ? {end_code_req, passes_req, cycles_req} : {2'd1, 5'd0, 32'd0};
        core_ends    <= core_ends + 1;
        end_request  <= 1'b0;
        stop_delay   <= -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------
  bit presetn_low_seen = 1'b0;
  bit rst_n_low_seen   = 1'b0;

  always @(negedge pclk) begin
    if (presetn === 1'b0 && presetn_low_seen) begin
      if (apb_pready !== 1'b0)  fail("apb_pready high while presetn is low");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr high while presetn is low");
      if (irq !== 1'b0)         fail("irq high while presetn is low");
    end
    presetn_low_seen = (presetn === 1'b0);
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && rst_n_low_seen && test_mode === 1'b0) begin
      if (core_busy !== 1'b0) fail("core busy while rst_n is low");
    end
    rst_n_low_seen = (rst_n === 1'b0);
  end

  // Every transfer of a crossing must reach the other side intact
  logic [50:0] cmd_sent;
  logic [38:0] sts_sent;

  always @(posedge pclk) begin
    if (cross_pclk_rst_n && cmd_valid && cmd_ready) cmd_sent <= {cmd_start, cmd_stop, cmd_config, cmd_cell_range};
  end

  always @(posedge clk) begin
    if (core_cmd_valid && core_cmd !== cmd_sent) fail($sformatf("command %h crossed as %h", cmd_sent, core_cmd));
    if (cross_clk_rst_n && sts_valid && sts_ready) sts_sent <= sts_word;
  end

  always @(posedge pclk) begin
    if (apb_sts_valid && apb_sts_word !== sts_sent) fail($sformatf("status %h crossed as %h", sts_sent, apb_sts_word));
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // Signals change at the falling edge of pclk. With from_edge the setup phase
  // is driven at once, without first waiting for a falling edge. A transfer
  // is dropped when presetn falls under it, as the master's own reset would.
  int wait_states;
  bit aborted;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit from_edge, output logic [31:0] rdata, output bit error);
    if (!from_edge) @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    @(negedge pclk);
    if (apb_pready !== 1'b0 && presetn === 1'b1) fail($sformatf("apb_pready high in the setup phase of %h", addr));
    apb_penable = 1'b1;
    wait_states = 0;
    aborted     = 1'b0;
    rdata       = '0;
    error       = 1'b0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && wait_states < 200) begin
      if (presetn !== 1'b1 && !from_edge) begin
        aborted = 1'b1;
        break;
      end
      wait_states++;
      @(negedge pclk);
    end
    if (!aborted) begin
      if (apb_pready !== 1'b1) fail($sformatf("no apb_pready for %h", addr));
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready held after the transfer of %h", addr));
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, addr, data, 1'b0, unused, error);
    if (aborted) return;
    check(!error, $sformatf("apb_pslverr on a write of %h to %h", data, addr));
    check(wait_states == 0, $sformatf("%0d wait states on a write to %h", wait_states + 1, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, '0, 1'b0, data, error);
    check(!error, $sformatf("apb_pslverr on a read of %h", addr));
    check(wait_states == 0, $sformatf("%0d wait states on a read of %h", wait_states + 1, addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(addr, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit          error;
    apb_transfer(write, addr, 32'hFFFF_FFFF, 1'b0, data, error);
    check(error, {"no apb_pslverr on ", what});
    check(wait_states == 0, {"wait states on ", what});
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic poll_busy(input bit level, input int limit, input string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, status);
      if (status[0] === level) return;
    end
    fail($sformatf("%s: STATUS.BUSY never read %0d", what, level));
  endtask

  task automatic wait_irq(input int limit, input string what);
    for (int i = 0; i < limit && irq !== 1'b1; i++) @(negedge pclk);
    check(irq === 1'b1, {what, ": no interrupt"});
  endtask

  task automatic clear_done();
    apb_write(ADDR_IRQ, 32'h1);
    expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after clear");
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(ADDR_ID,          32'hFFFF_FFFF, ID_VALUE,     {what, ": ID"});
    expect_reg(ADDR_CTRL,        32'hFFFF_FFFF, 32'h0,        {what, ": CTRL"});
    expect_reg(ADDR_CONFIG,      32'hFFFF_FFFF, CONFIG_RESET, {what, ": CONFIG"});
    expect_reg(ADDR_RANGE,       32'hFFFF_FFFF, RANGE_RESET,  {what, ": CELL_RANGE"});
    expect_reg(ADDR_IRQ,         32'hFFFF_FFFF, 32'h0,        {what, ": IRQ_STATUS"});
    expect_reg(ADDR_IRQ_EN,      32'hFFFF_FFFF, 32'h0,        {what, ": IRQ_ENABLE"});
    expect_reg(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0,        {what, ": PASS_CYCLES"});
    check(irq === 1'b0, {what, ": irq high"});
  endtask

  task automatic pulse_resets(input bit core, input bit apb, input real low_ns);
    if (core) rst_n = 1'b0;
    if (apb)  presetn = 1'b0;
    #(low_ns);
    if (core) rst_n = 1'b1;
    if (apb)  presetn = 1'b1;
  endtask

  // Start a search and end it from the core model with the given values
  task automatic run_search(input logic [1:0] code, input logic [4:0] passes, input logic [31:0] cycles,
                            input string what);
    int ends;
    ends = core_ends;
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 1, {what, " start"});
    wait_pclk(10);
    check(core_running === 1'b1, {what, ": core did not start"});
    end_code_req = code;
    passes_req   = passes;
    cycles_req   = cycles;
    @(negedge clk);
    end_request = 1'b1;
    wait_irq(100, what);
    check(core_ends == ends + 1, {what, ": no end from the core"});
    expect_reg(ADDR_STATUS, 32'hFFFF_FFFF, {23'd0, passes, 1'b0, code, 1'b0}, {what, ": STATUS"});
    expect_reg(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, cycles, {what, ": PASS_CYCLES"});
    clear_done();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] data;
    bit          error;

    check_reset_values("power-on");
    expect_reg(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "power-on: STATUS");

    // fields and address bits 1:0
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_MASK, "CONFIG all ones");
    apb_write(ADDR_CONFIG | 12'h3, 32'h0000_0000);
    expect_reg(ADDR_CONFIG | 12'h2, 32'hFFFF_FFFF, 32'h0, "CONFIG all zeros");
    apb_write(ADDR_RANGE, 32'hFFFF_FFFF);
    expect_reg(ADDR_RANGE, 32'hFFFF_FFFF, RANGE_MASK, "CELL_RANGE all ones");
    apb_write(ADDR_RANGE | 12'h1, 32'h0123_0045);
    expect_reg(ADDR_RANGE, 32'hFFFF_FFFF, 32'h0123_0045, "CELL_RANGE pattern");
    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_EN, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE set");
    apb_write(ADDR_IRQ_EN, 32'h0);
    expect_reg(ADDR_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE clear");
    apb_write(ADDR_IRQ, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS written while clear");
    expect_reg(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read");

    // slave errors, with no effect
    expect_error(1'b0, 12'h020, "a read of 020");
    expect_error(1'b0, 12'hFFC, "a read of FFC");
    expect_error(1'b1, 12'h800, "a write to 800");
    expect_error(1'b1, 12'h024, "a write to 024");
    expect_error(1'b1, ADDR_ID, "a write to ID");
    expect_error(1'b1, ADDR_STATUS, "a write to STATUS");
    expect_error(1'b1, ADDR_PASS_CYCLES | 12'h2, "a write to PASS_CYCLES");
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_reg(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    expect_reg(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0, "PASS_CYCLES after a write");
    apb_transfer(1'b1, 12'h808, 32'h0000_1234, 1'b0, data, error);
    check(error, "no apb_pslverr on a write to 808");
    expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after a write to an alias");
    apb_transfer(1'b0, ADDR_IRQ_EN, '0, 1'b0, data, error);
    check(!error && data === 32'h0, "read after an error");

    // a back-to-back access keeps the one wait state
    apb_write(ADDR_CONFIG, 32'h0012_0035);
    apb_transfer(1'b0, ADDR_CONFIG, '0, 1'b1, data, error);
    check(!error && data === 32'h0012_0035 && wait_states == 0, "back-to-back read");
  endtask

  task automatic test_search_ends();
    int          starts;
    logic [31:0] data;

    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_write(ADDR_CONFIG, 32'h00A5_0213);
    apb_write(ADDR_RANGE, 32'h0155_0042);

    // the settings cross with START
    run_search(2'd0, 5'd3, 32'hCAFE_0123, "found");
    check(core_config === 24'hA5_0213 && core_range === 25'h155_0042,
          $sformatf("settings crossed as %h %h", core_config, core_range));
    run_search(2'd2, 5'd16, 32'd66_812, "timeout");

    // STOP
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(100, "stop");
    expect_reg(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after STOP");
    check(irq === 1'b1, "irq after STOP");
    apb_write(ADDR_IRQ, 32'h0);
    expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after a write of 0");
    apb_write(ADDR_IRQ_EN, 32'h0);
    wait_pclk(1);
    check(irq === 1'b0, "irq with IRQ_ENABLE clear");
    apb_write(ADDR_IRQ_EN, 32'h1);
    wait_pclk(1);
    check(irq === 1'b1, "irq with IRQ_ENABLE set again");
    clear_done();
    wait_pclk(1);
    check(irq === 1'b0, "irq after clear");

    // START and STOP in one write
    starts = core_starts;
    apb_write(ADDR_CTRL, 32'h3);
    wait_irq(100, "start and stop");
    expect_reg(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after START and STOP");
    check(core_starts == starts + 1, "START and STOP: no start");
    clear_done();

    // START while busy, and a STOP or a START right behind START
    starts = core_starts;
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(12);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CONFIG, 32'h0);
    wait_pclk(12);
    check(core_starts == starts + 1, $sformatf("%0d starts for three START writes while busy", core_starts - starts));
    check(core_config === 24'hA5_0213, "settings changed by a write during the search");
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(100, "stop after START while busy");
    clear_done();
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(100, "stop right behind START");
    expect_reg(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after a STOP right behind START");
    clear_done();

    // STOP while idle sends nothing
    starts = core_commands;
    apb_write(ADDR_CTRL, 32'h2);
    wait_pclk(12);
    check(core_commands == starts, "STOP while idle was sent to the core");
    expect_reg(ADDR_STATUS, 32'h1, 32'h0, "BUSY after STOP while idle");
    check(irq === 1'b0, "irq after STOP while idle");

    // a START right after the end is taken, with BUSY low at the interrupt
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    @(negedge clk);
    end_request = 1'b1;
    wait_irq(100, "end before a quick restart");
    apb_read(ADDR_STATUS, data);
    check(data[0] === 1'b0, "BUSY still 1 at the interrupt");
    starts = core_starts;
    apb_write(ADDR_CTRL, 32'h1);
    poll_busy(1'b1, 1, "quick restart");
    wait_pclk(12);
    check(core_starts == starts + 1, "START right after the end was lost");
    apb_write(ADDR_CTRL, 32'h2);
    poll_busy(1'b0, 40, "quick restart stop");
    clear_done();
  endtask

  // An end that arrives at the edge of a write of 1 to IRQ_STATUS.DONE leaves
  // DONE set. The write is slid over the arrival until the two meet.
  task automatic test_clear_race();
    bit met;
    met = 1'b0;
    for (int offset = 0; offset < 8 && !met; offset++) begin
      apb_write(ADDR_CTRL, 32'h1);
      wait_pclk(10);
      apb_write(ADDR_IRQ, 32'h1);
      @(negedge clk);
      end_request = 1'b1;
      @(posedge u_status_cdc.src_req or negedge u_status_cdc.src_req);
      @(negedge pclk);
      wait_pclk(offset);
      fork
        apb_write(ADDR_IRQ, 32'h1);
        begin
          while (apb_pready !== 1'b1) begin
            @(posedge pclk);
            if (apb_psel && apb_penable && !apb_pready && apb_sts_valid) met = 1'b1;
          end
        end
      join
      wait_pclk(2);
      if (met) begin
        expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, "DONE after an end at the edge of its clear");
      end
      clear_done();
    end
    check(met, "the clear never met an end");
  endtask

  // Requests that meet on a register or a search, beside those above
  task automatic test_meets();
    int          starts;
    int          stops;
    int          commands;
    logic [31:0] data;
    bit          met;

    // START while the core is in reset
    apb_write(ADDR_IRQ_EN, 32'h1);
    starts = core_starts;
    @(negedge pclk);
    rst_n = 1'b0;
    wait_pclk(3);
    apb_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, 32'h9, 32'h8, "START while the core is in reset: STATUS");
    rst_n = 1'b1;
    wait_pclk(8);
    check(core_starts == starts, "START while the core is in reset reached the core");
    expect_reg(ADDR_STATUS, 32'h9, 32'h0, "STATUS after START while the core was in reset");
    expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, "DONE after START while the core was in reset");

    // a settings write right behind an accepted START does not reach it
    apb_write(ADDR_CONFIG, 32'h0011_0022);
    apb_write(ADDR_RANGE, 32'h0033_0044);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CONFIG, 32'h0055_0066);
    apb_write(ADDR_RANGE, 32'h0077_0088);
    wait_pclk(10);
    check(core_config === 24'h11_0022 && core_range === 25'h033_0044,
          $sformatf("settings written behind START crossed as %h %h", core_config, core_range));
    @(negedge clk);
    end_request = 1'b1;
    wait_irq(100, "end of the search started before the settings write");
    clear_done();

    // an end while DONE is still set from the one before
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    end_code_req = 2'd0;
    passes_req   = 5'd3;
    cycles_req   = 32'd1111;
    @(negedge clk);
    end_request = 1'b1;
    wait_irq(100, "first end");
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    check(core_running === 1'b1, "second search with DONE set did not start");
    end_code_req = 2'd2;
    passes_req   = 5'd5;
    cycles_req   = 32'd2222;
    @(negedge clk);
    end_request = 1'b1;
    poll_busy(1'b0, 40, "second end");
    expect_reg(ADDR_STATUS, 32'h1FF, {23'd0, 5'd5, 1'b0, 2'd2, 1'b0}, "STATUS after an end with DONE set");
    expect_reg(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'd2222, "PASS_CYCLES after an end with DONE set");
    expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, "DONE after an end with DONE set");
    check(irq === 1'b1, "irq after an end with DONE set");
    clear_done();

    // START and STOP in one write while busy: the STOP alone crosses
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(10);
    starts = core_starts;
    stops  = core_stops;
    apb_write(ADDR_CTRL, 32'h3);
    wait_irq(100, "START and STOP while busy");
    check(core_starts == starts && core_stops == stops + 1, "START and STOP while busy: not a STOP alone");
    expect_reg(ADDR_STATUS, 32'h1FF, 32'h2, "STATUS after START and STOP while busy");
    clear_done();

    // STOP written while the end of the search crosses: BUSY still reads 1,
    // so the STOP crosses, and the core, already idle, ignores it.
    met = 1'b0;
    for (int offset = 0; offset < 4 && !met; offset++) begin
      apb_write(ADDR_CTRL, 32'h1);
      wait_pclk(10);
      commands     = core_commands;
      stops        = core_stops;
      end_code_req = 2'd0;
      passes_req   = 5'd1;
      cycles_req   = 32'd3333;
      @(negedge clk);
      end_request = 1'b1;
      #(10.0 * offset);
      apb_write(ADDR_CTRL, 32'h2);
      wait_irq(100, "STOP while the end crosses");
      wait_pclk(12);
      met = (core_commands == commands + 1);
      if (met) begin
        check(core_stops == stops, "STOP while the end crosses stopped the core");
        expect_reg(ADDR_STATUS, 32'h1FF, {23'd0, 5'd1, 1'b0, 2'd0, 1'b0}, "STATUS after STOP while the end crosses");
      end
      clear_done();
    end
    check(met, "a STOP never crossed behind an end");

    // IRQ_ENABLE written at the edge at which an end arrives
    apb_write(ADDR_IRQ_EN, 32'h0);
    met = 1'b0;
    for (int offset = 0; offset < 8 && !met; offset++) begin
      apb_write(ADDR_CTRL, 32'h1);
      wait_pclk(10);
      @(negedge clk);
      end_request = 1'b1;
      @(posedge u_status_cdc.src_req or negedge u_status_cdc.src_req);
      @(negedge pclk);
      wait_pclk(offset);
      fork
        apb_write(ADDR_IRQ_EN, 32'h1);
        begin
          while (apb_pready !== 1'b1) begin
            @(posedge pclk);
            if (apb_psel && apb_penable && !apb_pready && apb_sts_valid) begin
              met = 1'b1;
              @(negedge pclk);
              check(irq === 1'b1, "irq not set at the edge of the enable and the end");
            end
          end
        end
      join
      apb_write(ADDR_IRQ_EN, 32'h0);
      clear_done();
    end
    check(met, "an IRQ_ENABLE write never met an end");
    apb_write(ADDR_IRQ_EN, 32'h1);
    apb_read(ADDR_STATUS, data);
    check(data[0] === 1'b0, "BUSY after the requests that meet");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          error;
    string       kinds [0:2];
    kinds[0] = "presetn alone";
    kinds[1] = "rst_n alone";
    kinds[2] = "both resets";

    // each reset while idle, then an access in the first pclk cycle after it
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = (kind != 0);
      apb  = (kind != 1);
      apb_write(ADDR_CONFIG, 32'h0012_0035);
      apb_write(ADDR_IRQ_EN, 32'h1);
      for (int write = 0; write < 2; write++) begin
        @(negedge pclk);
        if (core) rst_n = 1'b0;
        if (apb)  presetn = 1'b0;
        wait_pclk(2);
        if (core && !apb) begin
          apb_read(ADDR_STATUS, data);
          check(data[3] === 1'b1, {kinds[kind], ": CORE_RESET low during the reset"});
        end else begin
          wait_pclk(3);
        end
        if (core) rst_n = 1'b1;
        if (apb)  presetn = 1'b1;
        apb_transfer(write[0], ADDR_CONFIG, 32'h0034_0021, 1'b1, data, error);
        check(!error, {kinds[kind], ": apb_pslverr on the first access"});
        if (!write[0]) begin
          check(data === (apb ? CONFIG_RESET : 32'h0012_0035),
                $sformatf("%s: first read of CONFIG gave %h", kinds[kind], data));
          check(apb || wait_states == 0, {kinds[kind], ": wait states without an APB reset"});
        end else begin
          expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0034_0021, {kinds[kind], ": first write"});
        end
        wait_pclk(4);
        expect_reg(ADDR_STATUS, 32'h9, 32'h0, {kinds[kind], ": STATUS after the reset"});
        expect_reg(ADDR_IRQ_EN, 32'hFFFF_FFFF, apb ? 32'h0 : 32'h1, {kinds[kind], ": IRQ_ENABLE after the reset"});
        apb_write(ADDR_CONFIG, 32'h0012_0035);
        apb_write(ADDR_IRQ_EN, 32'h1);
      end
    end

    // each reset in mid-search
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = (kind != 0);
      apb  = (kind != 1);
      apb_write(ADDR_IRQ_EN, 32'h1);
      apb_write(ADDR_CTRL, 32'h1);
      wait_pclk(10);
      @(negedge pclk);
      pulse_resets(core, apb, RESET_NS);
      wait_pclk(6);
      apb_read(ADDR_STATUS, data);
      if (core) begin
        check(data[0] === 1'b0 && data[3] === 1'b0, $sformatf("%s in mid-search: STATUS %h", kinds[kind], data));
        check(core_running === 1'b0, {kinds[kind], ": core still running"});
      end else begin
        check(data === 32'h1, $sformatf("%s in mid-search: STATUS %h, expected BUSY alone", kinds[kind], data));
        check(core_running === 1'b1, {kinds[kind], ": search stopped by an APB reset"});
      end
      if (core && !apb) begin
        check(data[2:1] === 2'd3, $sformatf("%s in mid-search: end code %0d", kinds[kind], data[2:1]));
        expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h1, {kinds[kind], ": DONE after the core reset"});
        check(irq === 1'b1, {kinds[kind], ": no interrupt for the core reset"});
      end else begin
        expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, {kinds[kind], ": DONE after the reset"});
      end
      if (!core) begin
        apb_write(ADDR_IRQ_EN, 32'h1);
        apb_write(ADDR_CTRL, 32'h2);
        wait_irq(100, {kinds[kind], ": stop after the APB reset"});
        expect_reg(ADDR_STATUS, 32'h1FF, 32'h2, {kinds[kind], ": STATUS after the stop"});
      end
      clear_done();
    end

    // each reset in mid-transfer: the slave holds an access until it is out
    // of reset, and a core reset does not disturb it
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = (kind != 0);
      apb  = (kind != 1);
      apb_write(ADDR_CONFIG, 32'h0012_0035);
      if (!apb) begin
        @(negedge pclk);
        rst_n = 1'b0;
        apb_write(ADDR_CONFIG, 32'h0056_0007);
        rst_n = 1'b1;
      end else begin
        @(negedge pclk);
        apb_psel   = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr  = ADDR_CONFIG;
        apb_pwdata = 32'h0056_0007;
        #(4.0);
        if (core) rst_n = 1'b0;
        presetn = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        wait_pclk(3);
        if (core) rst_n = 1'b1;
        presetn = 1'b1;
        wait_states = 0;
        @(negedge pclk);
        while (apb_pready !== 1'b1 && wait_states < 20) begin
          wait_states++;
          @(negedge pclk);
        end
        check(apb_pready === 1'b1 && apb_pslverr === 1'b0, {kinds[kind], ": write held over the reset failed"});
        @(negedge pclk);
        check(apb_pready === 1'b0, {kinds[kind], ": apb_pready held after the write"});
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
      expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0056_0007, {kinds[kind], ": write across the reset"});
    end
  endtask

  // A reset in each pclk cycle of a START crossing and of an end crossing.
  // BUSY after the reset must match the core, and a core reset that meets a
  // START in flight ends it with code 3.
  task automatic test_reset_sweep();
    logic [31:0] data;
    string       kinds [0:2];
    kinds[0] = "presetn alone";
    kinds[1] = "rst_n alone";
    kinds[2] = "both resets";

    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = (kind != 0);
      apb  = (kind != 1);
      for (int offset = 0; offset < 10; offset++) begin
        for (int phase = 0; phase < 2; phase++) begin
          apb_write(ADDR_IRQ_EN, 32'h1);
          if (phase == 0) begin
            fork
              apb_write(ADDR_CTRL, 32'h1);
              begin
                @(posedge pclk);
                while (!(apb_psel && apb_penable)) @(posedge pclk);
                #(3.0 + 40.0 * offset);
                pulse_resets(core, apb, RESET_NS);
              end
            join
          end else begin
            apb_write(ADDR_CTRL, 32'h1);
            wait_pclk(10);
            @(negedge clk);
            end_request = 1'b1;
            #(2.0 + 13.333 * offset);
            pulse_resets(core, apb, RESET_NS);
          end
          wait_pclk(6);
          apb_read(ADDR_STATUS, data);
          check(data[3] === 1'b0, $sformatf("%s sweep %0d.%0d: CORE_RESET %h", kinds[kind], offset, phase, data));
          check(data[0] === core_running,
                $sformatf("%s sweep %0d.%0d: BUSY %0d with the core running %0d", kinds[kind], offset, phase,
                          data[0], core_running));
          if (phase == 0 && core && !apb) begin
            check(data[2:1] === 2'd3 && irq === 1'b1,
                  $sformatf("%s sweep %0d: STATUS %h irq %b after START in flight", kinds[kind], offset, data, irq));
          end
          // An end that the core reset meets is reported as its own or as
          // code 3. One that an APB reset meets is lost.
          if (phase == 1 && core && !apb) begin
            check(irq === 1'b1 && (data[2:1] === 2'd3 || data[2:1] === end_code_req),
                  $sformatf("%s sweep %0d: STATUS %h irq %b after an end in flight", kinds[kind], offset, data, irq));
          end
          if (phase == 1 && apb) begin
            check(data[2:1] === 2'd0 && irq === 1'b0,
                  $sformatf("%s sweep %0d: STATUS %h irq %b after an end in flight", kinds[kind], offset, data, irq));
            expect_reg(ADDR_IRQ, 32'hFFFF_FFFF, 32'h0, $sformatf("%s sweep %0d: DONE after an end in flight",
                                                                 kinds[kind], offset));
          end
          if (data[0] === 1'b1) begin
            apb_write(ADDR_IRQ_EN, 32'h1);
            apb_write(ADDR_CTRL, 32'h2);
            poll_busy(1'b0, 40, "stop after the sweep");
          end
          end_request = 1'b0;
          clear_done();
          wait_pclk(4);
          expect_reg(ADDR_STATUS, 32'h1, 32'h0, "BUSY before the next sweep step");
          check(irq === 1'b0, "irq before the next sweep step");
        end
      end
    end

    // the command path works after the sweep
    apb_write(ADDR_IRQ_EN, 32'h1);
    run_search(2'd0, 5'd1, 32'd1234, "after the sweep");
  endtask

  task automatic test_bypass();
    test_mode = 1'b1;
    #(7.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(1.0);
    check(core_rst_n === 1'b0 && core_rst_p_n === 1'b0 && apb_rst_n === 1'b0 && apb_rst_c_n === 1'b0,
          "test mode: a reset synchronizer output did not follow its port at once");
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(1.0);
    check(core_rst_n === 1'b1 && core_rst_p_n === 1'b1 && apb_rst_n === 1'b1 && apb_rst_c_n === 1'b1,
          "test mode: a reset synchronizer output did not release at once");
    test_mode = 1'b0;
    wait_pclk(4);
    check(core_rst_n === 1'b1 && apb_rst_n === 1'b1, "reset outputs after test mode");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    #(RESET_NS + 3.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);

    test_registers();
    test_search_ends();
    test_clear_race();
    test_meets();
    test_resets();
    test_reset_sweep();
    test_bypass();

    wait_pclk(4);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS apb_cdc_tb");
    else             $display("FAIL apb_cdc_tb");
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("FAIL apb_cdc_tb: time-out");
    $finish;
  end

endmodule
