// ============================================================================
// rate_estimator.sv      NPSS products, angles, frequency and rate
// ============================================================================

module rate_estimator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        prod_start,
  input  logic        prod_bank,
  input  logic        prod_use_prev,
  output logic        prod_done,
  output logic [15:0] a_p,
  output logic [15:0] a_q,

  output logic        rd_en,
  output logic [1:0]  rd_mask,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,

  input  logic        comb_start,
  input  logic [7:0]  peak_bin,
  input  logic [31:0] x_m,
  input  logic [31:0] x_0,
  input  logic [31:0] x_p,
  output logic        comb_done,
  output logic [39:0] freq40,
  output logic [19:0] rate20,

  output logic        active
);

  localparam logic [33:0] SIGN_OFFSET = 34'h3_FFAA_B000;
  localparam logic [31:0] BIN_UNITS   = 32'd614400;
  localparam logic [31:0] KAPPA       = 32'd829216;
  localparam logic [31:0] FREQ_SCALE  = 32'd458129845;
  localparam logic [31:0] RATE_SCALE  = 32'd190887;
  localparam logic [10:0] LAST_TERM   = 11'd962;
  localparam logic [10:0] LAST_TICK   = 11'd1030;
  localparam logic [6:0]  MAC_LAST    = 7'd111;

  localparam logic [4:0]  SOURCE_PREV  = 5'b00001;
  localparam logic [4:0]  SOURCE_DEN   = 5'b00010;
  localparam logic [4:0]  SOURCE_KAPPA = 5'b00100;
  localparam logic [4:0]  SOURCE_FREQ  = 5'b01000;
  localparam logic [4:0]  SOURCE_RATE  = 5'b10000;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_ACCUMULATE,
    ST_NORMALIZE,
    ST_ANGLE,
    ST_Q_REAL,
    ST_Q_IMAG,
    ST_Q_STORE,
    ST_BINS,
    ST_NR,
    ST_DD,
    ST_DD_STORE,
    ST_DIVIDE,
    ST_TC,
    ST_ROUND,
    ST_FREQ,
    ST_RATE,
    ST_RATE_STORE
  } state_t;

  state_t      state;
  logic [10:0] tick;
  logic        use_prev;
  logic        bank;
  logic        angle_of_q;

  assign rd_mask = 2'b11;
  assign active  = prod_start | comb_start | (state != ST_IDLE) | prod_done | comb_done;

  // ===========================================================================
  // Product terms
  // ===========================================================================
  // Each history word pair gives four terms in four cycles: phase 0 and 1 add
  // new_re*old_re and new_im*old_im to P re, phase 2 and 3 add new_im*old_re
  // and -new_re*old_im to P im. A word pair is read every fourth cycle.

  logic signed [11:0] new_re;
  logic signed [11:0] new_im;
  logic signed [11:0] old_re;
  logic signed [11:0] old_im;
  logic        [31:0] new_word;
  logic        [31:0] old_word;

  logic        [1:0]  phase;
  logic               term_valid;
  logic               imag_part;
  logic signed [11:0] multiplicand;
  logic        [12:0] multiplier;
  logic               negate;

  assign new_word = bank ? rd_data1 : rd_data0;
  assign old_word = bank ? rd_data0 : rd_data1;

  assign phase        = tick[1:0] + 2'd1;
  assign term_valid   = state == ST_ACCUMULATE && tick >= 11'd3 && tick <= LAST_TERM;
  assign imag_part    = phase[1];
  assign multiplicand = (phase[0] ^ phase[1]) ? new_im : new_re;
  assign multiplier   = {phase[0] ? old_im : old_re, 1'b0};
  assign negate       = phase == 2'd3;

  // Radix-4 Booth digit: returns {neg, row}. The row is the selected multiple
  // with its sign bit inverted, so it is added as an unsigned number and the
  // constant SIGN_OFFSET restores the sign extension of all six rows.
  function automatic logic [13:0] booth_row(input logic signed [11:0] value,
                                            input logic        [2:0]  digit,
                                            input logic               flip);
    logic        one;
    logic        two;
    logic        neg;
    logic [12:0] selected;
    logic [12:0] magnitude;
    one       = digit[1] ^ digit[0];
    two       = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    neg       = digit[2] ^ flip;
    selected  = one ? 13'(value) : (two ? {value, 1'b0} : 13'd0);
    magnitude = selected ^ {13{neg}};
    booth_row = {neg, ~magnitude[12], magnitude[11:0]};
  endfunction

  // Carry-save adder: returns {carry, sum}, carry already shifted
  function automatic logic [67:0] csa(input logic [33:0] a,
                                      input logic [33:0] b,
                                      input logic [33:0] c);
    csa = {34'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  // ===========================================================================
  // Carry-save accumulation
  // ===========================================================================
  // Rows are zero outside the 960 term cycles. The 68 cycles that follow add
  // nothing, and each of them moves every carry of the selected part up by at
  // least one bit, so after 34 such cycles per part the carry vector is zero.

  logic [33:0] sum_re;
  logic [33:0] carry_re;
  logic [33:0] sum_im;
  logic [33:0] carry_im;
  logic        sticky_re;
  logic        sticky_im;

  logic [13:0] booth [6];
  logic [33:0] rows  [6];
  logic [33:0] offset_row;
  logic [33:0] acc_sum;
  logic [33:0] acc_carry;
  logic [67:0] level1_a;
  logic [67:0] level1_b;
  logic [67:0] level1_c;
  logic [67:0] level2_a;
  logic [67:0] level2_b;
  logic [67:0] level3;
  logic [67:0] level4;

  // Each neg bit sits in the free position below the next row
  for (genvar k = 0; k < 6; k++) begin : g_rows
    assign booth[k] = booth_row(multiplicand, multiplier[2*k +: 3], negate);
    if (k == 0) begin : g_first
      assign rows[k] = term_valid ? 34'(booth[k][12:0]) : '0;
    end else begin : g_next
      assign rows[k] = term_valid ? 34'({booth[k][12:0], 1'b0, booth[k-1][13]}) << (2 * k - 2) : '0;
    end
  end

  assign offset_row = term_valid ? SIGN_OFFSET | (34'(booth[5][13]) << 10) : '0;
  assign acc_sum    = imag_part ? sum_im : sum_re;
  assign acc_carry  = imag_part ? carry_im : carry_re;

  assign level1_a = csa(rows[0], rows[1], rows[2]);
  assign level1_b = csa(rows[3], rows[4], rows[5]);
  assign level1_c = csa(offset_row, acc_sum, acc_carry);
  assign level2_a = csa(level1_a[33:0], level1_a[67:34], level1_b[33:0]);
  assign level2_b = csa(level1_b[67:34], level1_c[33:0], level1_c[67:34]);
  assign level3   = csa(level2_a[33:0], level2_a[67:34], level2_b[33:0]);
  assign level4   = csa(level3[33:0], level3[67:34], level2_b[67:34]);

  // ===========================================================================
  // Normalization
  // ===========================================================================
  // sum_* holds v >>> s and sticky_* tells whether a one was shifted out. A
  // negative part fits while v >>> s > -2^14, or equals -2^14 with a nonzero
  // remainder, which is |v| < 2^(14 + s).

  logic fits_re;
  logic fits_im;
  logic normalized;

  assign fits_re    = sum_re[33] ? (&sum_re[33:14] && (|sum_re[13:0] || sticky_re)) : ~|sum_re[33:14];
  assign fits_im    = sum_im[33] ? (&sum_im[33:14] && (|sum_im[13:0] || sticky_im)) : ~|sum_im[33:14];
  assign normalized = state == ST_NORMALIZE && fits_re && fits_im;

  // ===========================================================================
  // Angle
  // ===========================================================================
  logic        cordic_done;
  logic [15:0] cordic_angle_out;

  cordic_angle u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (normalized),
    .x_in  (sum_re[14:0]),
    .y_in  (sum_im[14:0]),
    .done  (cordic_done),
    .angle (cordic_angle_out)
  );

  // ===========================================================================
  // Sequential multiplier
  // ===========================================================================
  // Forms m1*a1 +/- m2*a2 over 28 multiplier bits, LSB first, four cycles per
  // bit: low and high half of the a1 term, then of the a2 term, with the high
  // half one cycle after the low half to keep each adder at 16 bits. The sum
  // is shifted right after the a2 term, and the shifted-out bits fill mac_low
  // from the top as the multiplier bits leave it. The product is
  // {mac_acc, mac_low}.

  logic signed [14:0] cur_re;
  logic signed [14:0] cur_im;
  logic signed [14:0] prev_re;
  logic signed [14:0] prev_im;

  logic        [7:0]  bin;
  logic signed [16:0] num_re;
  logic signed [16:0] num_im;
  logic signed [18:0] den_re;
  logic signed [18:0] den_im;

  logic               mac_state;
  logic               mac_busy;
  logic        [6:0]  mac_count;
  logic        [31:0] mac_acc;
  logic        [27:0] mac_low;
  logic        [18:0] mac_high_bits;
  logic               mac_carry;
  logic        [59:0] product;

  logic        [31:0] mac_a1;
  logic        [31:0] mac_a2;
  logic        [27:0] mac_m1;
  logic        [18:0] mac_m2;
  logic               mac_subtract;
  logic        [4:0]  mac_source;
  logic        [4:0]  source_select;
  logic               mac_load;
  logic               mac_last;
  logic        [1:0]  mac_phase;
  logic               mac_bit;
  logic               mac_neg;
  logic        [31:0] mac_term;
  logic        [31:0] mac_addend;
  logic        [16:0] mac_low_sum;
  logic        [15:0] mac_high_sum;

  logic signed [15:0] delta;
  logic signed [23:0] tc_multiplier;
  logic        [27:0] tc;
  logic        [17:0] round_sum;
  logic signed [1:0]  round_carry;
  logic        [27:0] t_value;

  assign product = {mac_acc, mac_low};

  // Multiplier operands by state, taken at load
  always_comb begin
    mac_m1        = '0;
    mac_m2        = '0;
    mac_state     = 1'b1;
    source_select = '0;
    case (state)
      ST_Q_REAL : begin
        mac_m1        = 28'(cur_re);
        mac_m2        = 19'(cur_im);
        source_select = SOURCE_PREV;
      end
      ST_Q_IMAG : begin
        mac_m1        = 28'(cur_im);
        mac_m2        = 19'(cur_re);
        source_select = SOURCE_PREV;
      end
      ST_NR : begin
        mac_m1        = 28'(num_re);
        mac_m2        = 19'(num_im);
        source_select = SOURCE_DEN;
      end
      ST_DD : begin
        mac_m1        = 28'(den_re);
        mac_m2        = den_im;
        source_select = SOURCE_DEN;
      end
      ST_TC : begin
        mac_m1        = 28'(tc_multiplier);
        mac_m2        = 19'(delta);
        source_select = SOURCE_KAPPA;
      end
      ST_FREQ : begin
        mac_m1        = t_value;
        source_select = SOURCE_FREQ;
      end
      ST_RATE : begin
        mac_m1        = 28'(signed'(a_q));
        source_select = SOURCE_RATE;
      end
      default : begin
        mac_state = 1'b0;
      end
    endcase
  end

  // Multiplicands from a one-hot source register, to keep the state decode
  // out of the adder path
  assign mac_a1 = ({32{mac_source[0]}} & 32'(prev_re))
                | ({32{mac_source[1]}} & 32'(den_re))
                | ({32{mac_source[2]}} & BIN_UNITS)
                | ({32{mac_source[3]}} & FREQ_SCALE)
                | ({32{mac_source[4]}} & RATE_SCALE);
  assign mac_a2 = ({32{mac_source[0]}} & 32'(prev_im))
                | ({32{mac_source[1]}} & 32'(den_im))
                | ({32{mac_source[2]}} & KAPPA);

  // Bit step; the multiplier sign bit, reached at bit 27, is subtracted
  assign mac_load     = mac_state && !mac_busy;
  assign mac_last     = mac_busy && mac_count == MAC_LAST;
  assign mac_phase    = mac_count[1:0];
  assign mac_bit      = mac_phase[1] ? mac_high_bits[0] : mac_low[0];
  assign mac_neg      = (mac_count[6:2] == 5'd27) ^ (mac_phase[1] & mac_subtract);
  assign mac_term     = mac_bit ? (mac_phase[1] ? mac_a2 : mac_a1) : 32'd0;
  assign mac_addend   = mac_neg ? ~mac_term : mac_term;
  assign mac_low_sum  = {1'b0, mac_acc[15:0]} + {1'b0, mac_addend[15:0]} + 17'(mac_neg);
  assign mac_high_sum = mac_acc[31:16] + mac_addend[31:16] + 16'(mac_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy  <= 1'b0;
      mac_count <= 7'd0;
    end else if (mac_load) begin
      mac_busy  <= 1'b1;
      mac_count <= 7'd0;
    end else if (mac_busy) begin
      mac_busy  <= !mac_last;
      mac_count <= mac_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_load) begin
      mac_source    <= source_select;
      mac_subtract  <= state == ST_Q_IMAG;
      mac_acc       <= '0;
      mac_low       <= mac_m1;
      mac_high_bits <= mac_m2;
    end else if (mac_busy) begin
      case (mac_phase)
        2'd1 : begin
          mac_acc[31:16] <= mac_high_sum;
        end
        2'd3 : begin
          mac_acc       <= {mac_high_sum[15], mac_high_sum, mac_acc[15:1]};
          mac_low       <= {mac_acc[0], mac_low[27:1]};
          mac_high_bits <= {mac_high_bits[18], mac_high_bits[18:1]};
        end
        default : begin
          mac_acc[15:0] <= mac_low_sum[15:0];
          mac_carry     <= mac_low_sum[16];
        end
      endcase
    end
  end

  // ===========================================================================
  // Combination
  // ===========================================================================
  // Division |nr| 2^15 / dd, restoring, one quotient bit per two cycles: the
  // low 18 bits of 2 rem - dd first, then the high bits and the decision.

  logic        [34:0] remainder;
  logic        [34:0] divisor;
  logic        [14:0] quotient;
  logic               nr_negative;
  logic               negate_carry;
  logic        [18:0] trial_low;
  logic        [17:0] trial_high;
  logic        [17:0] trial_low_q;
  logic               borrow;
  logic               trial_fits;

  assign trial_low  = {1'b0, remainder[16:0], 1'b0} - {1'b0, divisor[17:0]};
  assign trial_high = remainder[34:17] - {1'b0, divisor[34:18]} - 18'(borrow);
  assign trial_fits = !trial_high[17];

  assign delta         = nr_negative ? -16'(quotient) : 16'(quotient);
  // Tc x 2^15 = (b x 2^15) x 614400 + delta x KAPPA, both terms in one run
  assign tc_multiplier = {bin[7], bin, 15'd0};

  // Tc = product >>> 15; k = Tc[27:16] plus the carry of Tc[15:0] + 32768 - A_P
  assign tc          = product[42:15];
  assign round_sum   = 18'(tc[15:0]) + 18'd32768 - 18'(a_p);
  assign t_value     = {tc[27:16] + 12'(round_carry), a_p};

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      tick       <= '0;
      use_prev   <= 1'b0;
      bank       <= 1'b0;
      angle_of_q <= 1'b0;
      rd_en      <= 1'b0;
      rd_addr    <= '0;
      prod_done  <= 1'b0;
      comb_done  <= 1'b0;
    end else begin
      prod_done <= 1'b0;
      comb_done <= 1'b0;

      // Products read capture words 2 to 241, the samples from the strobe on
      rd_en     <= state == ST_ACCUMULATE && tick[1:0] == 2'd3 && tick[10:2] < 9'd239;
      if (state == ST_ACCUMULATE && tick[1:0] == 2'd3) begin
        rd_addr <= tick[9:2] + 8'd3;
      end

      case (state)
        ST_IDLE : begin
          tick <= '0;
          if (prod_start) begin
            state      <= ST_ACCUMULATE;
            use_prev   <= prod_use_prev;
            bank       <= prod_bank;
            angle_of_q <= 1'b0;
            rd_en      <= 1'b1;
            rd_addr    <= 8'd2;
          end else if (comb_start) begin
            state <= ST_BINS;
          end
        end

        ST_ACCUMULATE : begin
          tick <= tick + 11'd1;
          if (tick == LAST_TICK) begin
            state <= ST_NORMALIZE;
          end
        end

        ST_NORMALIZE : begin
          if (normalized) begin
            state <= ST_ANGLE;
          end
        end

        ST_ANGLE : begin
          if (cordic_done) begin
            if (use_prev && !angle_of_q) begin
              state <= ST_Q_REAL;
            end else begin
              state     <= ST_IDLE;
              prod_done <= 1'b1;
            end
          end
        end

        ST_Q_REAL : begin
          if (mac_last) begin
            state <= ST_Q_IMAG;
          end
        end

        ST_Q_IMAG : begin
          if (mac_last) begin
            state <= ST_Q_STORE;
          end
        end

        ST_Q_STORE : begin
          state      <= ST_NORMALIZE;
          angle_of_q <= 1'b1;
        end

        ST_BINS : begin
          state <= ST_NR;
        end

        ST_NR : begin
          if (mac_last) begin
            state <= ST_DD;
          end
        end

        ST_DD : begin
          if (mac_last) begin
            state <= ST_DD_STORE;
          end
        end

        ST_DD_STORE : begin
          tick <= '0;
          if (remainder == '0) begin
            state <= ST_TC;
          end else begin
            state <= ST_DIVIDE;
          end
        end

        ST_DIVIDE : begin
          tick <= tick + 11'd1;
          if (tick[0] && ((tick[4:1] == 4'd0 && trial_fits) || tick[4:1] == 4'd14)) begin
            state <= ST_TC;
          end
        end

        ST_TC : begin
          if (mac_last) begin
            state <= ST_ROUND;
          end
        end

        ST_ROUND : begin
          state <= ST_FREQ;
        end

        ST_FREQ : begin
          if (mac_last) begin
            state <= ST_RATE;
          end
        end

        ST_RATE : begin
          if (mac_last) begin
            state <= ST_RATE_STORE;
          end
        end

        ST_RATE_STORE : begin
          state     <= ST_IDLE;
          comb_done <= 1'b1;
        end

        default : begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Datapath registers
  // ===========================================================================
  always_ff @(posedge clk) begin
    // Product
    if (state == ST_IDLE && prod_start) begin
      sum_re   <= '0;
      carry_re <= '0;
      sum_im   <= '0;
      carry_im <= '0;
    end

    if (state == ST_ACCUMULATE) begin
      if (tick[1:0] == 2'd2 && tick < 11'd960) begin
        new_re <= new_word[27:16];
        new_im <= new_word[11:0];
        old_re <= old_word[27:16];
        old_im <= old_word[11:0];
      end
      if (imag_part) begin
        sum_im   <= level4[33:0];
        carry_im <= level4[67:34];
      end else begin
        sum_re   <= level4[33:0];
        carry_re <= level4[67:34];
      end
      sticky_re <= 1'b0;
      sticky_im <= 1'b0;
    end

    if (state == ST_NORMALIZE && !normalized) begin
      sum_re    <= {sum_re[33], sum_re[33:1]};
      sum_im    <= {sum_im[33], sum_im[33:1]};
      sticky_re <= sticky_re | sum_re[0];
      sticky_im <= sticky_im | sum_im[0];
    end

    if (normalized && !angle_of_q) begin
      cur_re <= sum_re[14:0];
      cur_im <= sum_im[14:0];
    end

    if (state == ST_ANGLE && cordic_done) begin
      if (angle_of_q) begin
        a_q <= cordic_angle_out;
      end else begin
        a_p <= cordic_angle_out;
      end
      if (!use_prev || angle_of_q) begin
        prev_re <= cur_re;
        prev_im <= cur_im;
      end
    end

    if (state == ST_Q_IMAG && mac_load) begin
      sum_re <= 34'(signed'(product[29:0]));
    end

    if (state == ST_Q_STORE) begin
      sum_im    <= 34'(signed'(product[29:0]));
      sticky_re <= 1'b0;
      sticky_im <= 1'b0;
    end

    // Combination
    // X[b] - X[b-1] and X[b] - X[b+1] first, then num and den from them
    if (state == ST_IDLE && comb_start && !prod_start) begin
      bin    <= peak_bin;
      num_re <= 17'(signed'(x_0[31:16])) - 17'(signed'(x_m[31:16]));
      num_im <= 17'(signed'(x_0[15:0])) - 17'(signed'(x_m[15:0]));
      den_re <= 19'(signed'(x_0[31:16])) - 19'(signed'(x_p[31:16]));
      den_im <= 19'(signed'(x_0[15:0])) - 19'(signed'(x_p[15:0]));
    end

    if (state == ST_BINS) begin
      num_re <= den_re[16:0] - num_re;
      num_im <= den_im[16:0] - num_im;
      den_re <= den_re + 19'(num_re);
      den_im <= den_im + 19'(num_im);
    end

    // |nr| is formed in two halves while dd is computed
    if (state == ST_DD && mac_load) begin
      nr_negative <= product[34];
      remainder   <= product[34:0];
    end

    if (state == ST_DD && mac_busy && nr_negative) begin
      if (mac_count == 7'd0) begin
        {negate_carry, remainder[17:0]} <= {1'b0, ~remainder[17:0]} + 19'd1;
      end
      if (mac_count == 7'd1) begin
        remainder[34:18] <= ~remainder[34:18] + 17'(negate_carry);
      end
    end

    if (state == ST_DD_STORE) begin
      divisor  <= product[34:0];
      quotient <= '0;
    end

    if (state == ST_DIVIDE) begin
      if (!tick[0]) begin
        trial_low_q <= trial_low[17:0];
        borrow      <= trial_low[18];
      end else if (tick[4:1] == 4'd0 && trial_fits) begin
        quotient <= 15'd16384;
      end else begin
        quotient  <= {quotient[13:0], trial_fits};
        remainder <= trial_fits ? {trial_high[16:0], trial_low_q} : {remainder[33:0], 1'b0};
      end
    end

    if (state == ST_ROUND) begin
      round_carry <= round_sum[17:16];
    end

    if (state == ST_RATE && mac_load) begin
      freq40 <= product[55:16];
    end

    if (state == ST_RATE_STORE) begin
      rate20 <= product[35:16];
    end
  end

endmodule
