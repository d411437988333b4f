// ============================================================================
// fft_butterfly.sv       Butterfly, complex multiplier and accumulator
// ============================================================================

module fft_butterfly (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] read_data,
  input  logic [31:0] history_data,
  input  logic        capture_first,
  input  logic        capture_second,
  input  logic        pair_difference,
  input  logic        pair_history,
  input  logic [31:0] coefficient,
  input  logic [1:0]  product,
  input  logic        conjugate,
  input  logic        square,
  input  logic        accumulate,
  input  logic        capture_real,
  input  logic        scale_replica,
  input  logic        scale_extract,
  output logic [31:0] sum_word,
  output logic [31:0] product_word,
  output logic [31:0] power
);

  logic        [31:0] first_word;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;
  logic signed [16:0] pair_sum_re;
  logic signed [16:0] pair_sum_im;
  logic signed [16:0] pair_difference_re;
  logic signed [16:0] pair_difference_im;
  logic        [31:0] source_word;
  logic signed [16:0] source_re;
  logic signed [16:0] source_im;
  logic signed [16:0] first_wide_re;
  logic signed [16:0] first_wide_im;
  logic signed [16:0] term_next_re;
  logic signed [16:0] term_next_im;
  logic signed [16:0] term_re;
  logic signed [16:0] term_im;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic signed [15:0] coefficient_negated;
  logic signed [16:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] coefficient_selected;
  logic signed [16:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [24:0] partial_low_next;
  logic signed [23:0] partial_high_next;
  logic signed [24:0] partial_low;
  logic        [23:0] partial_high;
  logic        [31:0] accumulator_base;
  logic        [31:0] accumulator_next;
  logic        [31:0] accumulator;
  logic        [15:0] result_slice;
  logic        [15:0] result_re;

  // Butterfly sum and difference
  assign first_re = first_word[31:16];
  assign first_im = first_word[15:0];
  assign second_re = read_data[31:16];
  assign second_im = read_data[15:0];
  assign pair_sum_re = first_re + second_re;
  assign pair_sum_im = first_im + second_im;
  assign pair_difference_re = first_re - second_re;
  assign pair_difference_im = first_im - second_im;

  // Multiplier term
  assign source_word = pair_history ? history_data : read_data;
  assign source_re = {source_word[31], source_word[31:16]};
  assign source_im = {source_word[15], source_word[15:0]};

  always_comb begin
    if (pair_difference) begin
      term_next_re = pair_difference_re;
      term_next_im = pair_difference_im;
    end else begin
      term_next_re = source_re;
      term_next_im = source_im;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_first) begin
      first_word <= read_data;
    end
  end

  // The sum is exact in 17 bits, so >>> 1 is a plain bit select.
  always_ff @(posedge clk) begin
    if (capture_second) begin
      sum_word       <= {pair_sum_re[16:1], pair_sum_im[16:1]};
      term_re        <= term_next_re;
      term_im        <= term_next_im;
      coefficient_re <= coefficient[31:16];
      coefficient_im <= coefficient[15:0];
    end
  end

  // Operand select, one real product per cycle
  assign coefficient_negated = -coefficient_im;
  assign first_wide_re = {first_re[15], first_re};
  assign first_wide_im = {first_im[15], first_im};

  always_comb begin
    case (product)
      2'd0: operand_a = square ? first_wide_re : term_re;
      2'd1: operand_a = square ? first_wide_im : term_im;
      2'd2: operand_a = term_re;
      default: operand_a = term_im;
    endcase
  end

  always_comb begin
    case (product)
      2'd1: coefficient_selected = conjugate ? coefficient_im : coefficient_negated;
      2'd2: coefficient_selected = conjugate ? coefficient_negated : coefficient_im;
      default: coefficient_selected = coefficient_re;
    endcase
  end

  assign operand_b = square ? operand_a[15:0] : coefficient_selected;

  // Multiplier split on the low and high byte of the second operand
  assign partial_low_next = multiplicand * $signed({1'b0, multiplier[7:0]});
  assign partial_high_next = multiplicand * $signed(multiplier[15:8]);

  // Sums are kept modulo 2^32. The result slices lie in bits 30:0 and a
  // power is below 2^32, so the dropped carries never reach an output.
  assign accumulator_base = accumulate ? accumulator : 32'd0;
  assign accumulator_next = accumulator_base + {partial_high, 8'd0} + 32'(partial_low);

  always_ff @(posedge clk) begin
    if (advance) begin
      multiplicand <= operand_a;
      multiplier   <= operand_b;
      partial_low  <= partial_low_next;
      partial_high <= partial_high_next;
      accumulator  <= accumulator_next;
    end
  end

  // Output scaling
  assign result_slice = scale_replica ? accumulator[21:6] : scale_extract ? accumulator[29:14] : accumulator[30:15];

  always_ff @(posedge clk) begin
    if (capture_real) begin
      result_re <= result_slice;
    end
  end

  assign product_word = {result_re, result_slice};
  assign power = accumulator;

endmodule
