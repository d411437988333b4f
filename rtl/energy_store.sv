// ============================================================================
// energy_store.sv        Energy sum update pipeline over four banks
// ============================================================================

module energy_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        upd_valid,
  input  logic [1:0]  upd_shift,
  input  logic [8:0]  upd_cell,
  input  logic [11:0] upd_energy,
  input  logic        upd_first,
  input  logic        upd_peak,

  output logic        sum_valid,
  output logic [1:0]  sum_shift,
  output logic [8:0]  sum_cell,
  output logic [15:0] sum_value,
  output logic        sum_peak,
  output logic        idle,

  output logic        eng0_cs,
  output logic        eng0_we,
  output logic [7:0]  eng0_addr,
  output logic [31:0] eng0_wdata,
  input  logic [31:0] eng0_rdata,

  output logic        eng1_cs,
  output logic        eng1_we,
  output logic [7:0]  eng1_addr,
  output logic [31:0] eng1_wdata,
  input  logic [31:0] eng1_rdata,

  output logic        eng2_cs,
  output logic        eng2_we,
  output logic [7:0]  eng2_addr,
  output logic [31:0] eng2_wdata,
  input  logic [31:0] eng2_rdata,

  output logic        eng3_cs,
  output logic        eng3_we,
  output logic [7:0]  eng3_addr,
  output logic [31:0] eng3_wdata,
  input  logic [31:0] eng3_rdata
);

  // --------------------------------------------------------------------------
  // EU0: update registered, entry decoded, read issued
  // --------------------------------------------------------------------------
  logic        eu0_valid;
  logic [1:0]  eu0_shift;
  logic [8:0]  eu0_cell;
  logic [11:0] eu0_energy;
  logic        eu0_first;
  logic        eu0_peak;
  logic        eu0_half;
  logic [1:0]  eu0_bank;
  logic [7:0]  eu0_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eu0_valid <= 1'b0;
    end else begin
      eu0_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    eu0_shift  <= upd_shift;
    eu0_cell   <= upd_cell;
    eu0_energy <= upd_energy;
    eu0_first  <= upd_first;
    eu0_peak   <= upd_peak;
  end

  // Entry e = 504 s + c and word e >> 1. Because 504 s is a multiple of 8,
  // the half and the bank come from the cell bits alone and only the row
  // needs an adder: row = 63 s + c[8:3].
  assign eu0_half = eu0_cell[0];
  assign eu0_bank = eu0_cell[2:1];
  assign eu0_row  = 8'(eu0_shift * 6'd63) + 8'(eu0_cell[8:3]);

  // --------------------------------------------------------------------------
  // EU1: bank read in progress
  // --------------------------------------------------------------------------
  logic        eu1_valid;
  logic [1:0]  eu1_shift;
  logic [8:0]  eu1_cell;
  logic [11:0] eu1_energy;
  logic        eu1_first;
  logic        eu1_peak;
  logic        eu1_half;
  logic [1:0]  eu1_bank;
  logic [7:0]  eu1_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eu1_valid <= 1'b0;
    end else begin
      eu1_valid <= eu0_valid;
    end
  end

  always_ff @(posedge clk) begin
    eu1_shift  <= eu0_shift;
    eu1_cell   <= eu0_cell;
    eu1_energy <= eu0_energy;
    eu1_first  <= eu0_first;
    eu1_peak   <= eu0_peak;
    eu1_half   <= eu0_half;
    eu1_bank   <= eu0_bank;
    eu1_row    <= eu0_row;
  end

  // --------------------------------------------------------------------------
  // EU2: bank mux, forwarding, saturating add, merge
  // --------------------------------------------------------------------------
  logic        eu2_valid;
  logic [1:0]  eu2_shift;
  logic [8:0]  eu2_cell;
  logic [11:0] eu2_energy;
  logic        eu2_first;
  logic        eu2_peak;
  logic        eu2_half;
  logic [1:0]  eu2_bank;
  logic [7:0]  eu2_row;
  logic        eu2_forward;

  logic        eu3_valid;
  logic [1:0]  eu3_bank;
  logic [7:0]  eu3_row;
  logic [31:0] eu3_word;

  // The word compare for forwarding is made one stage early, between the
  // update in EU1 and the one in EU2 that will be in the write register
  // next, so EU2 holds only the data path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eu2_valid   <= 1'b0;
      eu2_forward <= 1'b0;
    end else begin
      eu2_valid   <= eu1_valid;
      eu2_forward <= eu1_valid & eu2_valid & (eu1_bank == eu2_bank) & (eu1_row == eu2_row);
    end
  end

  always_ff @(posedge clk) begin
    eu2_shift  <= eu1_shift;
    eu2_cell   <= eu1_cell;
    eu2_energy <= eu1_energy;
    eu2_first  <= eu1_first;
    eu2_peak   <= eu1_peak;
    eu2_half   <= eu1_half;
    eu2_bank   <= eu1_bank;
    eu2_row    <= eu1_row;
  end

  logic [31:0] read_word;
  logic [31:0] old_word;
  logic [15:0] old_sum;
  logic [16:0] raw_sum;
  logic [15:0] new_sum;
  logic [31:0] new_word;

  always_comb begin
    case (eu2_bank)
      2'd0:    read_word = eng0_rdata;
      2'd1:    read_word = eng1_rdata;
      2'd2:    read_word = eng2_rdata;
      default: read_word = eng3_rdata;
    endcase
  end

  assign old_word = eu2_forward ? eu3_word : read_word;
  assign old_sum  = eu2_first ? 16'd0 : (eu2_half ? old_word[31:16] : old_word[15:0]);
  assign raw_sum  = 17'(old_sum) + 17'(eu2_energy);
  assign new_sum  = raw_sum[16] ? 16'hffff : raw_sum[15:0];
  assign new_word = eu2_half ? {new_sum, old_word[15:0]} : {old_word[31:16], new_sum};

  // --------------------------------------------------------------------------
  // EU3: write register drives the bank
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eu3_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      eu3_valid <= eu2_valid;
      sum_valid <= eu2_valid;
    end
  end

  always_ff @(posedge clk) begin
    eu3_bank  <= eu2_bank;
    eu3_row   <= eu2_row;
    eu3_word  <= new_word;
    sum_shift <= eu2_shift;
    sum_cell  <= eu2_cell;
    sum_value <= new_sum;
    sum_peak  <= eu2_peak;
  end

  assign idle = ~(eu0_valid | eu1_valid | eu2_valid | eu3_valid);

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]  = eu0_valid & (eu0_bank == 2'(bank));
      bank_write[bank] = eu3_valid & (eu3_bank == 2'(bank));
    end
  end

  assign eng0_cs    = bank_read[0] | bank_write[0];
  assign eng0_we    = bank_write[0];
  assign eng0_addr  = bank_write[0] ? eu3_row : eu0_row;
  assign eng0_wdata = eu3_word;

  assign eng1_cs    = bank_read[1] | bank_write[1];
  assign eng1_we    = bank_write[1];
  assign eng1_addr  = bank_write[1] ? eu3_row : eu0_row;
  assign eng1_wdata = eu3_word;

  assign eng2_cs    = bank_read[2] | bank_write[2];
  assign eng2_we    = bank_write[2];
  assign eng2_addr  = bank_write[2] ? eu3_row : eu0_row;
  assign eng2_wdata = eu3_word;

  assign eng3_cs    = bank_read[3] | bank_write[3];
  assign eng3_we    = bank_write[3];
  assign eng3_addr  = bank_write[3] ? eu3_row : eu0_row;
  assign eng3_wdata = eu3_word;

  // A read that met a write on one bank would be dropped by the port mux.
  // The check is kept out of synthesis, where it would leave an unmapped
  // $check cell.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    bank_port_single : assert ((bank_read & bank_write) == 4'b0000);
  end
`endif

endmodule
