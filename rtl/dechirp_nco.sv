// ============================================================================
// dechirp_nco.sv         Second-order NCO, rotator and window control
// ============================================================================

module dechirp_nco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [11:0] s_re,
  input  logic [11:0] s_im,
  input  logic        s_strobe,
  input  logic [11:0] s_pos,
  input  logic [7:0]  s_frame,
  input  logic        s_aligned,

  input  logic [11:0] win_position,
  input  logic [7:0]  win_frame,
  input  logic        win_pend,
  input  logic        win_take,
  input  logic [39:0] win_freq,
  input  logic [19:0] win_rate,

  output logic        d_valid,
  input  logic        d_ready,
  output logic [11:0] d_re,
  output logic [11:0] d_im,
  output logic [12:0] d_rot_re,
  output logic [12:0] d_rot_im,
  output logic        d_strobe,
  output logic [11:0] d_pos,
  output logic [7:0]  d_frame,
  output logic        d_aligned,
  output logic        d_nsss,
  output logic        d_first,

  output logic        active
);

  localparam logic [7:0]  LAST_WINDOW_SAMPLE = 8'd239;
  localparam logic [22:0] SIGN_OFFSET        = 23'h2A_B000;

  // Stage 1 holds the accepted sample, stage 2 adds the rotator coefficients,
  // stage 3 the rotated sample in carry-save form, stage 4 drives d_*.
  // Every stage moves together whenever the output register is free.
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        advance;

  logic        marked_sample;
  logic        hold;
  logic        accept;
  logic        window_start;
  logic        window_open;
  logic [7:0]  window_count;
  logic        window_last;
  logic        in_window;
  logic        nco_step;

  assign advance = !d_valid || d_ready;
  assign active  = s_valid | valid1 | valid2 | valid3 | d_valid;

  // ===========================================================================
  // Window control
  // ===========================================================================
  // win_position and win_frame mark the held sample while a decision runs
  // and the first window sample once the window is armed.
  assign marked_sample = s_aligned && s_pos == win_position && s_frame == win_frame;
  assign hold          = marked_sample && win_pend;
  assign s_ready       = advance && !hold;
  assign accept        = s_valid && s_ready;
  assign window_start  = marked_sample && win_take;
  assign in_window     = window_start || window_open;
  assign nco_step      = accept && in_window;
  assign window_last   = window_open && window_count == LAST_WINDOW_SAMPLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_count <= 8'd0;
    end else if (accept && in_window) begin
      window_open  <= !window_last;
      window_count <= window_open ? window_count + 8'd1 : 8'd1;
    end
  end

  // ===========================================================================
  // NCO
  // ===========================================================================
  // ph and fr are split into a low and a high part. A step adds the low parts
  // at the accepting edge and the high parts with the saved carries at the
  // next moving edge, which is no later than the next step. The high phase
  // therefore holds ph[31:12] of a sample while that sample is in stage 1.
  logic [11:0] phase_low;
  logic [19:0] phase_high;
  logic [19:0] freq_low;
  logic [19:0] freq_high;
  logic [19:0] rate;
  logic        phase_carry;
  logic        freq_carry;
  logic        high_pending;

  logic [12:0] phase_low_next;
  logic [20:0] freq_low_next;
  logic [20:0] freq_low_first;

  // The window decode only selects between finished sums
  assign phase_low_next = {1'b0, phase_low} + {1'b0, freq_low[19:8]};
  assign freq_low_next  = {1'b0, freq_low} + {1'b0, rate};
  assign freq_low_first = {1'b0, win_freq[19:0]} + {1'b0, win_rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else if (advance) begin
      high_pending <= nco_step;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (nco_step && window_start) begin
        phase_high <= '0;
        freq_high  <= win_freq[39:20];
        rate       <= win_rate;
      end else if (high_pending) begin
        phase_high <= phase_high + freq_high + 20'(phase_carry);
        freq_high  <= freq_high + {20{rate[19]}} + 20'(freq_carry);
      end
      if (nco_step && window_start) begin
        phase_low   <= win_freq[19:8];
        phase_carry <= 1'b0;
        freq_low    <= freq_low_first[19:0];
        freq_carry  <= freq_low_first[20];
      end else if (nco_step) begin
        phase_low   <= phase_low_next[11:0];
        phase_carry <= phase_low_next[12];
        freq_low    <= freq_low_next[19:0];
        freq_carry  <= freq_low_next[20];
      end
    end
  end

  // ===========================================================================
  // Stage 1: accepted sample
  // ===========================================================================
  logic signed [11:0] x_re1;
  logic signed [11:0] x_im1;
  logic        [23:0] tags1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_re1 <= s_re;
      x_im1 <= s_im;
      tags1 <= {s_strobe, s_pos, s_frame, s_aligned, in_window, window_start};
    end
  end

  // ===========================================================================
  // Stage 2: rotator coefficients
  // ===========================================================================
  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic signed [11:0] x_re2;
  logic signed [11:0] x_im2;
  logic        [23:0] tags2;
  logic signed [10:0] cosine2;
  logic signed [10:0] sine2;

  nco_rom u_nco_rom (
    .index  (phase_high[19:12]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_re2   <= x_re1;
      x_im2   <= x_im1;
      tags2   <= tags1;
      cosine2 <= cosine;
      sine2   <= sine;
    end
  end

  // ===========================================================================
  // Stage 3: products in carry-save form
  // ===========================================================================
  // y_re = x_re C + x_im S and y_im = x_im C - x_re S. Each sample part is
  // Booth recoded into six digits. A row is the selected multiple with its
  // sign bit inverted, and SIGN_OFFSET restores the sign extension of the
  // twelve rows of a sum.

  function automatic logic [12:0] booth_row(input logic signed [10:0] value,
                                            input logic        [2:0]  digit,
                                            input logic               flip);
    logic        one;
    logic        two;
    logic        neg;
    logic [11:0] selected;
    logic [11:0] magnitude;
    one       = digit[1] ^ digit[0];
    two       = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    neg       = digit[2] ^ flip;
    selected  = one ? 12'(value) : (two ? {value, 1'b0} : 12'd0);
    magnitude = selected ^ {12{neg}};
    booth_row = {neg, ~magnitude[11], magnitude[10:0]};
  endfunction

  // Carry-save adder: returns {carry, sum}, carry already shifted
  function automatic logic [45:0] csa(input logic [22:0] a,
                                      input logic [22:0] b,
                                      input logic [22:0] c);
    csa = {23'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  // Twelve Booth rows of x_a * p + x_b * (flip ? -q : q), reduced to two
  function automatic logic [45:0] rotate_sum(input logic [11:0]        x_a,
                                             input logic signed [10:0] p,
                                             input logic [11:0]        x_b,
                                             input logic signed [10:0] q,
                                             input logic               flip);
    logic [12:0] booth_a [6];
    logic [12:0] booth_b [6];
    logic [22:0] rows    [13];
    logic [12:0] digits_a;
    logic [12:0] digits_b;
    logic [45:0] level1 [4];
    logic [45:0] level2 [3];
    logic [45:0] level3 [2];
    logic [45:0] level4;
    logic [45:0] level5;
    digits_a = {x_a, 1'b0};
    digits_b = {x_b, 1'b0};
    for (int k = 0; k < 6; k++) begin
      booth_a[k] = booth_row(p, digits_a[2*k +: 3], 1'b0);
      booth_b[k] = booth_row(q, digits_b[2*k +: 3], flip);
    end

    // Each neg bit sits in the free position below the next row of its
    // product; the two last neg bits are added into bits 10 and 11 of the
    // offset row, which are zero.
    rows[0] = 23'(booth_a[0][11:0]);
    rows[1] = 23'(booth_b[0][11:0]);
    for (int k = 1; k < 6; k++) begin
      rows[2*k]     = 23'({booth_a[k][11:0], 1'b0, booth_a[k-1][12]}) << (2 * k - 2);
      rows[2*k + 1] = 23'({booth_b[k][11:0], 1'b0, booth_b[k-1][12]}) << (2 * k - 2);
    end
    rows[12] = SIGN_OFFSET
             | (23'(booth_a[5][12] ^ booth_b[5][12]) << 10)
             | (23'(booth_a[5][12] & booth_b[5][12]) << 11);

    level1[0] = csa(rows[0], rows[1], rows[2]);
    level1[1] = csa(rows[3], rows[4], rows[5]);
    level1[2] = csa(rows[6], rows[7], rows[8]);
    level1[3] = csa(rows[9], rows[10], rows[11]);
    level2[0] = csa(level1[0][22:0], level1[0][45:23], level1[1][22:0]);
    level2[1] = csa(level1[1][45:23], level1[2][22:0], level1[2][45:23]);
    level2[2] = csa(level1[3][22:0], level1[3][45:23], rows[12]);
    level3[0] = csa(level2[0][22:0], level2[0][45:23], level2[1][22:0]);
    level3[1] = csa(level2[1][45:23], level2[2][22:0], level2[2][45:23]);
    level4    = csa(level3[0][22:0], level3[0][45:23], level3[1][22:0]);
    level5    = csa(level4[22:0], level4[45:23], level3[1][45:23]);
    rotate_sum = level5;
  endfunction

  logic signed [11:0] x_re3;
  logic signed [11:0] x_im3;
  logic        [23:0] tags3;
  logic        [45:0] y_re3;
  logic        [45:0] y_im3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else if (advance) begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_re3 <= x_re2;
      x_im3 <= x_im2;
      tags3 <= tags2;
      y_re3 <= rotate_sum(x_re2, cosine2, x_im2, sine2, 1'b0);
      y_im3 <= rotate_sum(x_im2, cosine2, x_re2, sine2, 1'b1);
    end
  end

  // ===========================================================================
  // Stage 4: rotated sample
  // ===========================================================================
  logic [22:0] y_re_sum;
  logic [22:0] y_im_sum;

  assign y_re_sum = y_re3[22:0] + y_re3[45:23];
  assign y_im_sum = y_im3[22:0] + y_im3[45:23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_re                                                  <= x_re3;
      d_im                                                  <= x_im3;
      d_rot_re                                              <= y_re_sum[22:10];
      d_rot_im                                              <= y_im_sum[22:10];
      {d_strobe, d_pos, d_frame, d_aligned, d_nsss, d_first} <= tags3;
    end
  end

endmodule
