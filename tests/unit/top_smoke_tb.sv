// ============================================================================
// top_smoke_tb.sv        Smoke testbench of the cell searcher top level
// ============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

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
  localparam int          LANES            = 4;
  localparam int          FRAME_LENGTH     = 2400;
  localparam int          STROBE_OFFSET    = 100;
  localparam real         TONE_HZ          = 1250.0;
  localparam real         AMPLITUDE        = 400.0;
  localparam real         PI               = 3.14159265358979;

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
  logic        res_ready   = 1'b0;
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

  always #(6.6665) clk = ~clk;

  initial begin
    #5.3;
    forever #(20.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  // A noise-free tone, one sample offered in every cycle, with a strobe on
  // every 2,400th sample while strobes_on is set.
  int     sample_index = 0;
  int     accepted     = 0;
  longint stalls       = 0;
  bit     stream_on    = 1'b0;
  bit     strobes_on   = 1'b1;

  function automatic logic [23:0] tone(input int index);
    real phase;
    phase = 2.0 * PI * TONE_HZ * real'(index) / 240000.0;
    return {12'($rtoi(AMPLITUDE * $cos(phase))), 12'($rtoi(AMPLITUDE * $sin(phase)))};
  endfunction

  always @(posedge clk) begin
    if (smp_valid && smp_ready === 1'b1) begin
      accepted++;
      sample_index++;
    end else if (smp_valid) begin
      stalls++;
    end
  end

  always @(negedge clk) begin
    smp_valid = stream_on;
    {smp_i, smp_q} = tone(sample_index);
    smp_strobe = strobes_on && (sample_index % FRAME_LENGTH == STROBE_OFFSET);
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  // A record is held for a while before it is taken, and must stay unchanged.
  int          records     = 0;
  logic [63:0] record      = '0;
  int          hold_cycles = 0;

  always @(negedge clk) begin
    res_ready = 1'b0;
    if (!rst_n) begin
      hold_cycles = 0;
    end else if (res_valid === 1'b1) begin
      if (hold_cycles == 0) record = res_data;
      else if (res_data !== record) fail("record changed before it was taken");
      hold_cycles++;
      if (hold_cycles == 50) begin
        res_ready   = 1'b1;
        hold_cycles = 0;
        records++;
      end
    end
  end

  // smp_ready and res_valid come from reset flip-flops
  always @(negedge clk) begin
    if (rst_n === 1'b0 && $realtime > 20.0) begin
      if (smp_ready !== 1'b0) fail("smp_ready high in reset");
      if (res_valid !== 1'b0) fail("res_valid high in reset");
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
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
    check(waits == 0, $sformatf("%0d wait states at %h", waits + 1, addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, addr, data, unused, error);
    check(!error, $sformatf("apb_pslverr on a write to %h", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, '0, data, error);
    check(!error, $sformatf("apb_pslverr on a read of %h", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(addr, data);
    check((data & mask) === (value & mask), $sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit          error;
    apb_transfer(write, addr, 32'h5A5A_5A5A, data, error);
    check(error, {"no apb_pslverr on ", what});
  endtask

  task automatic wait_irq(input longint limit_cycles, input string what);
    longint count;
    count = 0;
    while (irq !== 1'b1 && count < limit_cycles) begin
      @(negedge clk);
      count++;
    end
    check(irq === 1'b1, {what, ": no interrupt"});
  endtask

  task automatic clear_irq();
    apb_write(ADDR_IRQ, 32'h1);
    @(negedge pclk);
    check(irq === 1'b0, "irq after IRQ_STATUS was cleared");
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_registers();
    expect_reg(ADDR_ID,          32'hFFFF_FFFF, {16'h4353, 8'h01, 8'(LANES)}, "ID");
    expect_reg(ADDR_CTRL,        32'hFFFF_FFFF, 32'h0,         "CTRL");
    expect_reg(ADDR_CONFIG,      32'hFFFF_FFFF, 32'h0040_0000, "CONFIG reset value");
    expect_reg(ADDR_RANGE,       32'hFFFF_FFFF, 32'h01F7_0000, "CELL_RANGE reset value");
    expect_reg(ADDR_STATUS,      32'hFFFF_FFFF, 32'h0,         "STATUS reset value");
    expect_reg(ADDR_IRQ,         32'hFFFF_FFFF, 32'h0,         "IRQ_STATUS reset value");
    expect_reg(ADDR_IRQ_EN,      32'hFFFF_FFFF, 32'h0,         "IRQ_ENABLE reset value");
    expect_reg(ADDR_PASS_CYCLES, 32'hFFFF_FFFF, 32'h0,         "PASS_CYCLES reset value");

    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_reg(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h00FF_03FF, "CONFIG fields");
    apb_write(ADDR_RANGE, 32'hFFFF_FFFF);
    expect_reg(ADDR_RANGE, 32'hFFFF_FFFF, 32'h01FF_01FF, "CELL_RANGE fields");
    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_EN, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE field");

    expect_error(1'b1, ADDR_ID,          "a write to ID");
    expect_error(1'b1, ADDR_STATUS,      "a write to STATUS");
    expect_error(1'b1, ADDR_PASS_CYCLES, "a write to PASS_CYCLES");
    expect_error(1'b0, 12'h020,          "a read of 020");
    expect_error(1'b1, 12'hF00,          "a write to F00");
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, {16'h4353, 8'h01, 8'(LANES)}, "ID after a write");
  endtask

  // REPS 1 over cells 0 to 3 ends with a record once frame 2 has its pass.
  // A START with other settings in the middle of it is ignored.
  task automatic test_found();
    logic [31:0] data;
    int          first_records;

    first_records = records;
    apb_write(ADDR_CONFIG, 32'h0008_0000);
    apb_write(ADDR_RANGE, 32'h0003_0000);
    apb_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "BUSY after START");
    stream_on = 1'b1;

    repeat (3000) @(negedge clk);
    apb_write(ADDR_CONFIG, 32'h0001_0003);
    apb_write(ADDR_RANGE, 32'h0100_0100);
    apb_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "BUSY after START while busy");

    wait_irq(120_000, "found");
    apb_read(ADDR_STATUS, data);
    check(data === 32'h0000_0010, $sformatf("found: STATUS %h, expected end code 0 with one pass", data));
    apb_read(ADDR_PASS_CYCLES, data);
    check(data >= 32'd528 && data <= 32'd528 + 512, $sformatf("found: PASS_CYCLES %0d", data));
    clear_irq();
    while (records == first_records && res_valid !== 1'b0) @(negedge clk);
    repeat (100) @(negedge clk);
    check(records == first_records + 1, $sformatf("found: %0d records", records - first_records));
    check(record[63:55] <= 9'd3, $sformatf("found: record %h names cell %0d", record, record[63:55]));
    check(record[16:1] != 16'd0, $sformatf("found: record %h has no metric", record));
    check(smp_ready === 1'b1 && stalls > 0, "found: the stream was never held or is still held");
    $display("found: record %h, cell %0d, timing %0d, freq %0d, rate %0d, metric %0d after %0d samples, %0d stalls",
             record, record[63:55], record[54:53], $signed(record[52:33]), $signed(record[32:17]),
             record[16:1], accepted, stalls);

    // the ignored START left no search behind
    repeat (3000) @(negedge clk);
    expect_reg(ADDR_STATUS, 32'h1FF, 32'h10, "STATUS after the ignored START");
    check(records == first_records + 1, "a second record after the ignored START");
  endtask

  task automatic test_stop();
    logic [31:0] data;
    apb_write(ADDR_CONFIG, 32'h0000_000F);
    apb_write(ADDR_RANGE, 32'h0007_0000);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (3000) @(negedge clk);
    apb_write(ADDR_CTRL, 32'h2);
    wait_irq(10_000, "stop");
    apb_read(ADDR_STATUS, data);
    check(data[2:0] === 3'b010, $sformatf("stop: STATUS %h, expected end code 1", data));
    clear_irq();
  endtask

  task automatic test_timeout();
    logic [31:0] data;
    int          begin_count;
    strobes_on = 1'b0;
    apb_write(ADDR_CONFIG, 32'h0001_0000);
    apb_write(ADDR_CTRL, 32'h1);
    begin_count = accepted;
    wait_irq(10_000, "timeout");
    check(accepted - begin_count >= FRAME_LENGTH && accepted - begin_count < FRAME_LENGTH + 200,
          $sformatf("timeout after %0d samples", accepted - begin_count));
    apb_read(ADDR_STATUS, data);
    check(data[8:0] === 9'h004, $sformatf("timeout: STATUS %h, expected end code 2 and no pass", data));
    clear_irq();
    strobes_on = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    apb_write(ADDR_CONFIG, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'h1);
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_irq(1000, "core reset");
    repeat (8) @(negedge pclk);
    apb_read(ADDR_STATUS, data);
    check(data[3:0] === 4'b0110, $sformatf("core reset: STATUS %h, expected end code 3", data));
    clear_irq();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    test_registers();
    test_found();
    test_stop();
    test_timeout();
    test_core_reset();
    check(scan_out === 8'd0, "scan_out not tied to 0");

    if (errors == 0) $display("PASS top_smoke_tb");
    else             $display("FAIL top_smoke_tb");
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL top_smoke_tb: time-out");
    $finish;
  end

endmodule
