// ============================================================================
// sample_in.sv           Sample skid buffer and frame counter
// ============================================================================

module sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_strobe,

  output logic        s_valid,
  input  logic        s_ready,
  output logic [11:0] s_re,
  output logic [11:0] s_im,
  output logic        s_strobe,
  output logic [11:0] s_pos,
  output logic [7:0]  s_frame,
  output logic        s_aligned,

  output logic        accepted
);

  localparam logic [11:0] LAST_POSITION = 12'd2399;

  // Entry layout: {re, im, strobe, pos, frame, aligned}
  localparam int ENTRY_BITS = 46;

  logic                  accept;
  logic                  aligned;
  logic [11:0]           position;
  logic [7:0]            frame;
  logic [11:0]           tag_position;
  logic [7:0]            tag_frame;
  logic                  tag_aligned;
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic                  skid_valid;
  logic                  out_load;
  logic                  skid_valid_next;

  assign accept = smp_valid & smp_ready;

  // ------------------------------------------------------------------------
  // Frame counter
  // ------------------------------------------------------------------------
  always_comb begin
    tag_aligned  = aligned | smp_strobe;
    tag_position = 12'd0;
    tag_frame    = 8'd0;
    if (aligned) begin
      if (position == LAST_POSITION) begin
        tag_frame = frame + 8'd1;
      end else begin
        tag_position = position + 12'd1;
        tag_frame    = frame;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned  <= 1'b0;
      position <= 12'd0;
      frame    <= 8'd0;
    end else if (accept) begin
      aligned  <= tag_aligned;
      position <= tag_position;
      frame    <= tag_frame;
    end
  end

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------
  assign entry_in = {smp_i, smp_q, smp_strobe, tag_position, tag_frame, tag_aligned};
  assign out_load = s_ready | ~s_valid;

  // smp_ready is low while the skid entry is full, so a sample is never
  // accepted into a full skid entry.
  assign skid_valid_next = ~out_load & (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid    <= 1'b0;
      skid_valid <= 1'b0;
      smp_ready  <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      if (out_load) begin
        s_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      smp_ready  <= ~skid_valid_next;
      accepted   <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= skid_valid ? skid_entry : entry_in;
    end
    if (accept && !out_load) begin
      skid_entry <= entry_in;
    end
  end

  assign {s_re, s_im, s_strobe, s_pos, s_frame, s_aligned} = out_entry;

endmodule
