// ============================================================================
// nsss_lane.sv           NSSS correlator lane for one hypothesis
// ============================================================================

module nsss_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grp_start,
  input  logic        re_valid,
  input  logic        re_last,
  input  logic [31:0] re_data,
  input  logic [8:0]  lane_cell,
  input  logic [1:0]  lane_rho,
  input  logic [4:0]  lane_scale,
  input  logic        lane_en,

  output logic        eng_valid,
  output logic [11:0] eng
);

  function automatic logic [7:0] mod131_add(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = 9'(a) + 9'(b);
    return (sum >= 9'd131) ? 8'(sum - 9'd131) : sum[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Group setup
  // --------------------------------------------------------------------------
  logic [1:0] row_code;
  logic [7:0] root;

  // q = c / 126 selects the Hadamard row, u = (c mod 126) + 3 the root
  always_comb begin
    if (lane_cell >= 9'd378) begin
      row_code = 2'd3;
    end else if (lane_cell >= 9'd252) begin
      row_code = 2'd2;
    end else if (lane_cell >= 9'd126) begin
      row_code = 2'd1;
    end else begin
      row_code = 2'd0;
    end
  end

  assign root = 8'(lane_cell - 9'(row_code * 7'd126) + 9'd3);

  logic [7:0] grp_root;
  logic [1:0] grp_row;
  logic [1:0] grp_rho;
  logic       grp_en;

  always_ff @(posedge clk) begin
    if (grp_start) begin
      grp_root <= root;
      grp_row  <= row_code;
      grp_rho  <= lane_rho;
      grp_en   <= lane_en;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: resource element and sequence index
  // --------------------------------------------------------------------------
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [31:0] s1_re;
  logic [7:0]  s1_index;
  logic [7:0]  s1_phase;
  logic [7:0]  s1_step;

  // A group's enable rides with its last element, because the energy of a
  // group is formed while the next group already owns the grp_* registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= re_valid;
      s1_first <= grp_start;
      s1_last  <= re_last & grp_en;
    end
  end

  always_ff @(posedge clk) begin
    s1_re <= re_data;
  end

  // Phase g and its step u (n' + 1) by recurrence, both mod 131. No wrap
  // is needed at n = 131, because g(130) = g(131) = 0 for every root.
  always_ff @(posedge clk) begin
    if (grp_start) begin
      s1_index <= 8'd0;
      s1_phase <= 8'd0;
      s1_step  <= root;
    end else if (s1_valid) begin
      s1_index <= s1_index + 8'd1;
      s1_phase <= mod131_add(s1_phase, s1_step);
      s1_step  <= mod131_add(s1_step, grp_root);
    end
  end

  // Sequence value
  logic signed [7:0] zc_re;
  logic signed [7:0] zc_im;

  zc_rom u_zc_rom (
    .index (s1_phase),
    .zc_re (zc_re),
    .zc_im (zc_im)
  );

  // Hadamard sign and quarter turn, applied to the sequence value
  logic [6:0] hadamard_row;
  logic       hadamard_odd;
  logic [1:0] quarter;
  logic [1:0] turn;

  always_comb begin
    case (grp_row)
      2'd0:    hadamard_row = 7'd0;
      2'd1:    hadamard_row = 7'd31;
      2'd2:    hadamard_row = 7'd63;
      default: hadamard_row = 7'd127;
    endcase
  end

  assign hadamard_odd = ^(hadamard_row & s1_index[6:0]);
  assign quarter = 2'(grp_rho * s1_index[1:0]);
  assign turn    = {quarter[1] ^ hadamard_odd, quarter[0]};

  logic signed [7:0] seq_re;
  logic signed [7:0] seq_im;

  // The table never holds -128, so the negations stay within 8 bits
  always_comb begin
    case (turn)
      2'd0: begin
        seq_re = zc_re;
        seq_im = zc_im;
      end
      2'd1: begin
        seq_re = -zc_im;
        seq_im = zc_re;
      end
      2'd2: begin
        seq_re = -zc_re;
        seq_im = -zc_im;
      end
      default: begin
        seq_re = zc_im;
        seq_im = -zc_re;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 2: three-multiplier complex product
  // --------------------------------------------------------------------------
  // With RE = a + jb and the sequence value c + jd:
  //   k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  //   re = k1 - k3,   im = k1 + k2
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic signed [15:0] s2_a;
  logic signed [15:0] s2_b;
  logic signed [16:0] s2_a_plus_b;
  logic signed [7:0]  s2_c;
  logic signed [8:0]  s2_d_minus_c;
  logic signed [8:0]  s2_c_plus_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_a         <= s1_re[31:16];
    s2_b         <= s1_re[15:0];
    s2_a_plus_b  <= 17'(signed'(s1_re[31:16])) + 17'(signed'(s1_re[15:0]));
    s2_c         <= seq_re;
    s2_d_minus_c <= 9'(seq_im) - 9'(seq_re);
    s2_c_plus_d  <= 9'(seq_re) + 9'(seq_im);
  end

  // Each product is below 2^23 in magnitude
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic signed [23:0] s3_k1;
  logic signed [23:0] s3_k2;
  logic signed [23:0] s3_k3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_k1 <= 24'(s2_a_plus_b * s2_c);
    s3_k2 <= 24'(s2_a * s2_d_minus_c);
    s3_k3 <= 24'(s2_b * s2_c_plus_d);
  end

  // --------------------------------------------------------------------------
  // Stage 3: accumulation
  // --------------------------------------------------------------------------
  logic signed [32:0] acc_re;
  logic signed [32:0] acc_im;
  logic               acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= s3_valid & s3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      acc_re <= (s3_first ? 33'sd0 : acc_re) + 33'(s3_k1) - 33'(s3_k3);
      acc_im <= (s3_first ? 33'sd0 : acc_im) + 33'(s3_k1) + 33'(s3_k2);
    end
  end

  // --------------------------------------------------------------------------
  // Energy
  // --------------------------------------------------------------------------
  // The finished sum is scaled, saturated and held as two magnitudes while
  // the next group accumulates. The energy is then formed by a 16-step
  // shift-and-add over both squares, because a group leaves 132 cycles for
  // it and two parallel squarers would make the lane half as large again.
  function automatic logic [15:0] magnitude(input logic signed [32:0] value, input logic [4:0] shift);
    logic signed [32:0] scaled;
    logic signed [15:0] clamped;
    scaled = value >>> shift;
    if (scaled > 33'sd32767) begin
      clamped = 16'sh7fff;
    end else if (scaled < -33'sd32768) begin
      clamped = 16'sh8000;
    end else begin
      clamped = scaled[15:0];
    end
    return clamped[15] ? 16'(-clamped) : 16'(clamped);
  endfunction

  logic [15:0] mag_re;
  logic [15:0] mag_im;
  logic        square_busy;
  logic [3:0]  square_bit;
  logic [16:0] square_sum;
  logic [16:0] square_next;
  logic [16:0] addend_re;
  logic [16:0] addend_im;

  // LSB-first product: square_sum ends at floor((re^2 + im^2) / 2^16)
  assign addend_re   = mag_re[square_bit] ? 17'(mag_re) : 17'd0;
  assign addend_im   = mag_im[square_bit] ? 17'(mag_im) : 17'd0;
  assign square_next = 17'((18'(square_sum) + 18'(addend_re) + 18'(addend_im)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_busy <= 1'b0;
      square_bit  <= 4'd0;
      eng_valid   <= 1'b0;
    end else begin
      if (acc_done) begin
        square_busy <= 1'b1;
      end else if (square_bit == 4'd15) begin
        square_busy <= 1'b0;
      end
      if (square_busy) begin
        square_bit <= square_bit + 4'd1;
      end
      eng_valid <= square_busy & (square_bit == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      mag_re     <= magnitude(acc_re, lane_scale);
      mag_im     <= magnitude(acc_im, lane_scale);
      square_sum <= 17'd0;
    end else if (square_busy) begin
      square_sum <= square_next;
    end
  end

  // E = min(4095, (re^2 + im^2) >> 19); only the full sum 2^31 reaches bit 15
  always_ff @(posedge clk) begin
    if (square_busy & (square_bit == 4'd15)) begin
      eng <= square_next[15] ? 12'd4095 : square_next[14:3];
    end
  end

endmodule
