// ============================================================================
// npss_history.sv        NPSS captures, history reads and NSSS forwarding
// ============================================================================

module npss_history (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        d_valid,
  output logic        d_ready,
  input  logic [11:0] d_re,
  input  logic [11:0] d_im,
  input  logic [12:0] d_rot_re,
  input  logic [12:0] d_rot_im,
  input  logic        d_strobe,
  input  logic [11:0] d_pos,
  input  logic [7:0]  d_frame,
  input  logic        d_nsss,
  input  logic        d_first,

  input  logic        cap_en,
  input  logic [1:0]  lock,
  output logic        cap_done,
  output logic [7:0]  cap_frame,
  output logic [11:0] cap_position,
  output logic        win_done,

  input  logic        est_rd_en,
  input  logic [1:0]  est_rd_mask,
  input  logic [7:0]  est_rd_addr,
  input  logic        fft_rd_en,
  input  logic [1:0]  fft_rd_mask,
  input  logic [7:0]  fft_rd_addr,
  output logic [31:0] rd_data0,
  output logic [31:0] rd_data1,

  output logic        nw_valid,
  input  logic        nw_ready,
  output logic [7:0]  nw_addr,
  output logic [31:0] nw_data,

  output logic        hist0_cs,
  output logic        hist0_we,
  output logic [7:0]  hist0_addr,
  output logic [31:0] hist0_wdata,
  input  logic [31:0] hist0_rdata,

  output logic        hist1_cs,
  output logic        hist1_we,
  output logic [7:0]  hist1_addr,
  output logic [31:0] hist1_wdata,
  input  logic [31:0] hist1_rdata
);

  localparam logic [7:0]  LAST_CAPTURE_WORD = 8'd243;
  localparam logic [7:0]  LAST_WINDOW_WORD  = 8'd239;
  localparam logic [11:0] HALF_FRAME        = 12'd1200;

  logic        capturing;
  logic [7:0]  cap_count;
  logic        cap_start;
  logic [7:0]  strobe_frame;
  logic        cap_blocked;
  logic        nw_blocked;
  logic        sample_move;
  logic        cap_write;
  logic        wr_valid;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [23:0] delay [2];
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  rd_addr;

  // ------------------------------------------------------------------------
  // Stream end
  // ------------------------------------------------------------------------
  // A strobe in the second half of a frame belongs to the frame that
  // follows, so that a strobe a little early keeps its frame number.
  assign strobe_frame = d_frame + {7'd0, d_pos >= HALF_FRAME};

  // A strobe also waits in the cycle of cap_done, because the lock of the
  // capture that just ended is registered only at the next edge.
  assign cap_start   = d_valid & d_strobe & cap_en & ~capturing;
  assign cap_blocked = cap_start & (lock[strobe_frame[0]] | cap_done);
  assign nw_blocked  = d_nsss & nw_valid & ~nw_ready;
  assign d_ready     = ~cap_blocked & ~nw_blocked;
  assign sample_move = d_valid & d_ready;
  assign cap_write   = sample_move & cap_en & (capturing | d_strobe);

  // ------------------------------------------------------------------------
  // Two-sample delay line
  // ------------------------------------------------------------------------
  // Capture words trail the stream by two samples, so words 0 and 1 hold
  // the two samples before the strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay[0] <= 24'd0;
      delay[1] <= 24'd0;
    end else if (sample_move) begin
      delay[0] <= {d_re, d_im};
      delay[1] <= delay[0];
    end
  end

  // ------------------------------------------------------------------------
  // Captures
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      cap_count    <= 8'd0;
      cap_done     <= 1'b0;
      cap_frame    <= 8'd0;
      cap_position <= 12'd0;
      wr_valid     <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      wr_valid <= cap_write;
      if (!cap_en) begin
        capturing <= 1'b0;
      end else if (cap_write) begin
        if (!capturing) begin
          capturing    <= 1'b1;
          cap_count    <= 8'd1;
          cap_frame    <= strobe_frame;
          cap_position <= d_pos;
        end else if (cap_count == LAST_CAPTURE_WORD) begin
          capturing <= 1'b0;
          cap_done  <= 1'b1;
        end else begin
          cap_count <= cap_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cap_write) begin
      wr_bank <= capturing ? cap_frame[0] : strobe_frame[0];
      wr_addr <= capturing ? cap_count : 8'd0;
      wr_data <= {{4{delay[1][23]}}, delay[1][23:12], {4{delay[1][11]}}, delay[1][11:0]};
    end
  end

  // ------------------------------------------------------------------------
  // NSSS window forwarding
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nw_valid <= 1'b0;
      win_done <= 1'b0;
    end else begin
      win_done <= nw_valid & nw_ready & (nw_addr == LAST_WINDOW_WORD);
      if (sample_move && d_nsss) begin
        nw_valid <= 1'b1;
      end else if (nw_ready) begin
        nw_valid <= 1'b0;
      end
    end
  end

  // The window may cross a frame end, so its words are counted
  always_ff @(posedge clk) begin
    if (sample_move && d_nsss) begin
      nw_addr <= d_first ? 8'd0 : nw_addr + 8'd1;
      nw_data <= {{3{d_rot_re[12]}}, d_rot_re, {3{d_rot_im[12]}}, d_rot_im};
    end
  end

  // ------------------------------------------------------------------------
  // History ports
  // ------------------------------------------------------------------------
  assign rd_addr    = est_rd_en ? est_rd_addr : fft_rd_addr;
  assign bank_read  = ({2{est_rd_en}} & est_rd_mask) | ({2{fft_rd_en}} & fft_rd_mask);
  assign bank_write = {wr_valid & wr_bank, wr_valid & ~wr_bank};

  assign hist0_cs    = bank_read[0] | bank_write[0];
  assign hist0_we    = bank_write[0] & ~bank_read[0];
  assign hist0_addr  = bank_read[0] ? rd_addr : wr_addr;
  assign hist0_wdata = wr_data;

  assign hist1_cs    = bank_read[1] | bank_write[1];
  assign hist1_we    = bank_write[1] & ~bank_read[1];
  assign hist1_addr  = bank_read[1] ? rd_addr : wr_addr;
  assign hist1_wdata = wr_data;

  assign rd_data0 = hist0_rdata;
  assign rd_data1 = hist1_rdata;

  // The locks keep a capture out of every bank that is being read
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      bank_port_single : assert ((bank_read & bank_write) == 2'b00);
      one_requester    : assert (!(est_rd_en && fft_rd_en));
    end
  end
`endif

endmodule
