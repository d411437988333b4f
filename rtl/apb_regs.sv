// ============================================================================
// apb_regs.sv            APB slave, registers and interrupt
// ============================================================================

module apb_regs #(
  parameter int LANES = 3
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        busy_sync,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic [23:0] cmd_config,
  output logic [24:0] cmd_cell_range,

  input  logic        sts_valid,
  input  logic [1:0]  sts_end_code,
  input  logic [4:0]  sts_passes,
  input  logic [31:0] sts_pass_cycles
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [2:0]  WORD_ID          = 3'd0;
  localparam logic [2:0]  WORD_CTRL        = 3'd1;
  localparam logic [2:0]  WORD_CONFIG      = 3'd2;
  localparam logic [2:0]  WORD_CELL_RANGE  = 3'd3;
  localparam logic [2:0]  WORD_STATUS      = 3'd4;
  localparam logic [2:0]  WORD_IRQ_STATUS  = 3'd5;
  localparam logic [2:0]  WORD_IRQ_ENABLE  = 3'd6;
  localparam logic [2:0]  WORD_PASS_CYCLES = 3'd7;

  localparam logic [15:0] ID_CODE          = 16'h4353;
  localparam logic [7:0]  ID_VERSION       = 8'h01;
  localparam logic [1:0]  END_CORE_RESET   = 2'd3;
  localparam logic [8:0]  LAST_CELL_RESET  = 9'd503;
  localparam logic [7:0]  TIMEOUT_RESET    = 8'd64;

  logic [9:0]  config_low;
  logic [7:0]  config_timeout;
  logic [8:0]  range_first;
  logic [8:0]  range_last;
  logic        irq_enable;
  logic        irq_done;
  logic [1:0]  end_code;
  logic [4:0]  passes;
  logic [31:0] pass_cycles;
  logic        search_live;
  logic        end_hold;
  logic        start_pending;
  logic        stop_pending;
  logic        core_in_reset_q;
  logic        busy_before;

  logic        access;
  logic [2:0]  word;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        write_ok;
  logic [31:0] read_value;
  logic        busy_status;
  logic        start_accept;
  logic        stop_accept;
  logic        core_reset_end;
  logic        search_end;
  logic        irq_done_next;
  logic        irq_enable_next;

  // ------------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------------
  assign access    = apb_psel & apb_penable & ~apb_pready;
  assign word      = apb_paddr[4:2];
  assign mapped    = (apb_paddr[11:5] == 7'd0);
  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_PASS_CYCLES);
  assign error     = ~mapped | (apb_pwrite & read_only);
  assign write_ok  = access & apb_pwrite & ~error;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID          : read_value = {ID_CODE, ID_VERSION, 8'(LANES)};
      WORD_CONFIG      : read_value = {8'd0, config_timeout, 6'd0, config_low};
      WORD_CELL_RANGE  : read_value = {7'd0, range_last, 7'd0, range_first};
      WORD_STATUS      : read_value = {23'd0, passes, core_in_reset, end_code, busy_status};
      WORD_IRQ_STATUS  : read_value = {31'd0, irq_done};
      WORD_IRQ_ENABLE  : read_value = {31'd0, irq_enable};
      WORD_PASS_CYCLES : read_value = pass_cycles;
      default          : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= access;
      apb_pslverr <= access & error;
      if (access) begin
        apb_prdata <= mapped ? read_value : 32'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      config_low     <= 10'd0;
      config_timeout <= TIMEOUT_RESET;
      range_first    <= 9'd0;
      range_last     <= LAST_CELL_RESET;
      irq_enable     <= 1'b0;
    end else if (write_ok) begin
      if (word == WORD_CONFIG) begin
        config_low     <= apb_pwdata[9:0];
        config_timeout <= apb_pwdata[23:16];
      end
      if (word == WORD_CELL_RANGE) begin
        range_first <= apb_pwdata[8:0];
        range_last  <= apb_pwdata[24:16];
      end
      if (word == WORD_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Search state
  // ------------------------------------------------------------------------
  // search_live holds BUSY from an accepted START until its end arrives. A
  // search that runs on through an APB reset shows BUSY by the synchronized
  // busy of the core alone, so BUSY falls with that busy when its end is lost;
  // end_hold masks the synchronized busy after an end until it has fallen.
  assign busy_status    = search_live | (busy_sync & ~end_hold);
  assign start_accept   = write_ok & (word == WORD_CTRL) & apb_pwdata[0] & ~busy_status & ~core_in_reset;
  assign stop_accept    = write_ok & (word == WORD_CTRL) & apb_pwdata[1] & (busy_status | start_accept)
                        & ~core_in_reset;
  // The core reset's flag and the synchronized busy flag both take two pclk
  // edges from rst_n, so the end is judged against BUSY of the cycle before.
  assign core_reset_end = core_in_reset & ~core_in_reset_q & (busy_status | busy_before);
  assign search_end     = sts_valid | core_reset_end;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset_q <= 1'b1;
      busy_before     <= 1'b0;
      search_live     <= 1'b0;
      end_hold        <= 1'b0;
      end_code        <= 2'd0;
      passes          <= 5'd0;
      pass_cycles     <= 32'd0;
    end else begin
      core_in_reset_q <= core_in_reset;
      busy_before     <= busy_status & ~search_end;

      if (search_end) begin
        search_live <= 1'b0;
      end else if (start_accept) begin
        search_live <= 1'b1;
      end

      if (search_end) begin
        end_hold <= 1'b1;
      end else if (!busy_sync) begin
        end_hold <= 1'b0;
      end

      if (core_reset_end) begin
        end_code <= END_CORE_RESET;
      end else if (sts_valid) begin
        end_code    <= sts_end_code;
        passes      <= sts_passes;
        pass_cycles <= sts_pass_cycles;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------
  assign cmd_valid      = (start_pending | stop_pending) & cmd_ready;
  assign cmd_start      = start_pending;
  assign cmd_stop       = stop_pending;
  assign cmd_config     = {config_timeout, 6'd0, config_low};
  assign cmd_cell_range = {range_last, 7'd0, range_first};

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
    end else if (core_in_reset) begin
      start_pending <= 1'b0;
      stop_pending  <= 1'b0;
    end else begin
      start_pending <= (start_pending & ~cmd_valid) | start_accept;
      stop_pending  <= (stop_pending & ~cmd_valid) | stop_accept;
    end
  end

  // ------------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------------
  assign irq_done_next   = search_end | (irq_done & ~(write_ok & (word == WORD_IRQ_STATUS) & apb_pwdata[0]));
  assign irq_enable_next = (write_ok & (word == WORD_IRQ_ENABLE)) ? apb_pwdata[0] : irq_enable;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_done <= 1'b0;
      irq      <= 1'b0;
    end else begin
      irq_done <= irq_done_next;
      irq      <= irq_done_next & irq_enable_next;
    end
  end

endmodule
