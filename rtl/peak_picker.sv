// ============================================================================
// peak_picker.sv         Running maximum and result register
// ============================================================================

module peak_picker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        sum_valid,
  input  logic [1:0]  sum_shift,
  input  logic [8:0]  sum_cell,
  input  logic [15:0] sum_value,
  input  logic        sum_peak,

  input  logic        emit,
  input  logic [19:0] freq,
  input  logic [15:0] rate,
  output logic        emit_ready,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // --------------------------------------------------------------------------
  // Running maximum
  // --------------------------------------------------------------------------
  logic        found;
  logic [15:0] best_value;
  logic [8:0]  best_cell;
  logic [1:0]  best_shift;
  logic        take;
  logic        tied;
  logic        tie;

  // The first sum after a clear is always taken, so an all-zero pass still
  // reports its first hypothesis. Later sums need to be strictly larger.
  assign take = sum_valid & sum_peak & (~found | (sum_value > best_value));
  assign tie  = sum_valid & sum_peak & found & (sum_value == best_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (clear) begin
      found <= 1'b0;
    end else if (take) begin
      found <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tied <= 1'b0;
    end else if (clear | take) begin
      tied <= 1'b0;
    end else if (tie) begin
      tied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      best_value <= 16'd0;
      best_cell  <= 9'd0;
      best_shift <= 2'd0;
    end else if (take) begin
      best_value <= sum_value;
      best_cell  <= sum_cell;
      best_shift <= sum_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  assign emit_ready = ~res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (emit & ~res_valid) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit & ~res_valid) begin
      res_data <= {best_cell, best_shift, freq, rate, best_value, tied};
    end
  end

endmodule
