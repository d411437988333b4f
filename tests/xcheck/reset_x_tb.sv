// ============================================================================
// reset_x_tb.sv          Unknown outputs after reset, four-state
// ============================================================================
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD  = 13.333;
  localparam real PCLK_PERIOD = 40.0;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_strobe = 1'b0;
  logic        res_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire         smp_ready;
  wire         res_valid;
  wire  [63:0] res_data;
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

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  localparam int SIGNALS = 8;

  string   names [SIGNALS] = '{"smp_ready", "res_valid", "apb_pready", "apb_pslverr", "irq",
                               "scan_out", "apb_prdata", "res_data"};
  int      checked [SIGNALS];
  int      unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  bit      checking = 1'b0;
  int      errors = 0;
  logic [7:0] scan_out_unknown = '0;

  task automatic note(input int index, input bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  // Control outputs are checked at every falling edge of either clock.
  // res_data is checked only with a record, because it is X until the first
  // record is loaded.
  task automatic check_outputs;
    note(0, $isunknown(smp_ready));
    note(1, $isunknown(res_valid));
    note(2, $isunknown(apb_pready));
    note(3, $isunknown(apb_pslverr));
    note(4, $isunknown(irq));
    note(5, $isunknown(scan_out));
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) scan_out_unknown[bit_index] = 1'b1;
    end
    if (res_valid === 1'b1) note(7, $isunknown(res_data));
  endtask

  always @(negedge clk)  if (checking) check_outputs;
  always @(negedge pclk) if (checking) check_outputs;

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------
  int unsigned seed = 7;
  bit          streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming) begin
      smp_valid <= $urandom(seed) % 4 != 0;
      smp_i     <= $urandom(seed);
      smp_q     <= $urandom(seed);
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  // apb_prdata is defined at the completion of a read, where it is checked.
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 32);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("ERROR %s 0x%03h: no apb_pready after %0d cycles", write ? "write" : "read",
               address, waits);
      errors++;
    end else if (!write) begin
      note(6, $isunknown(apb_prdata));
    end
    $display("%-5s 0x%03h  %-8h  pslverr %b", write ? "write" : "read", address,
             write ? data : read_data, apb_pslverr);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic read_registers;
    logic [31:0] value;
    for (int address = 0; address < 32; address += 4) begin
      apb_access(1'b0, 12'(address), 32'd0, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets are held for the minimum of four pclk cycles (160 ns) and
  // released between clock edges.
  realtime reset_ns = 160.0;

  initial begin
    logic [31:0] value;
    int          reset_plusarg;

    if ($value$plusargs("reset_ns=%d", reset_plusarg)) reset_ns = reset_plusarg;

    #2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking  = 1'b1;
    streaming = 1'b1;
    $display("reset held %0.1f ns, released at %0.1f ns", reset_ns, $realtime);

    repeat (8) @(posedge pclk);
    read_registers;
    apb_access(1'b1, 12'h018, 32'h1, value);
    apb_access(1'b0, 12'h100, 32'd0, value);
    apb_access(1'b1, 12'h000, 32'h0, value);
    apb_access(1'b1, 12'h004, 32'h1, value);
    repeat (8) @(posedge pclk);
    apb_access(1'b0, 12'h010, 32'd0, value);
    apb_access(1'b1, 12'h004, 32'h2, value);
    repeat (24) @(posedge pclk);
    read_registers;
    repeat (4) @(posedge pclk);

    checking = 1'b0;
    $display("");
    $display("%-12s %8s %8s  %s", "output", "checked", "unknown", "first unknown");
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        $display("%-12s %8d %8d  %0.1f ns", names[index], checked[index], unknown[index],
                 first_unknown[index]);
        errors++;
      end else begin
        $display("%-12s %8d %8d  -", names[index], checked[index], unknown[index]);
      end
    end
    if (scan_out_unknown != 0) begin
      $display("scan_out bits unknown at some edge: %b", scan_out_unknown);
    end
    if (checked[6] == 0) begin
      $display("ERROR no read completed");
      errors++;
    end
    if (checked[7] == 0) begin
      $display("res_data was not checked: no record was loaded in this run, and it may be X until the first record");
    end

    if (errors == 0) $display("PASS reset_x");
    else             $display("FAIL reset_x: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL reset_x: time-out");
    $finish;
  end

endmodule
