// ============================================================================
// cdc_handshake.sv       Four-phase request and acknowledge data crossing
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clr,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clr,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_pend;
  logic             src_req;
  logic             src_ack_sync;
  logic [WIDTH-1:0] src_hold;
  logic             dst_req_sync;
  logic             dst_ack;
  logic             dst_take;

  // ------------------------------------------------------------------------
  // Source side
  // ------------------------------------------------------------------------
  // A word is taken into src_hold when no earlier word waits, or at the edge
  // at which the acknowledge of the earlier one is seen. Its request rises at
  // a later edge, once that acknowledge has fallen, and falls when its own
  // acknowledge is seen. A reset only lowers the request, which the
  // destination never takes as a new word. src_clr is the reset of the other
  // side, seen on src_clk.
  assign src_ready = ~src_pend | (src_req & src_ack_sync);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_pend <= 1'b0;
      src_req  <= 1'b0;
    end else if (src_clr) begin
      src_pend <= 1'b0;
      src_req  <= 1'b0;
    end else begin
      if (src_valid && src_ready) begin
        src_pend <= 1'b1;
      end else if (src_req && src_ack_sync) begin
        src_pend <= 1'b0;
      end

      if (src_req) begin
        if (src_ack_sync) begin
          src_req <= 1'b0;
        end
      end else if (src_pend && !src_ack_sync) begin
        src_req <= 1'b1;
      end
    end
  end

  // The held word stays stable from its request until the acknowledge
  // returns, which covers the capture in the destination.
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      src_hold <= src_data;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack_sync)
  );

  // ------------------------------------------------------------------------
  // Destination side
  // ------------------------------------------------------------------------
  // The word is taken at the edge at which the synchronized request is seen
  // high with the acknowledge still low. dst_clr is the reset of the other
  // side, seen on dst_clk: a word that arrives while it is 1 is acknowledged
  // and dropped.
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req_sync)
  );

  assign dst_take = dst_req_sync & ~dst_ack;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack   <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_ack   <= dst_req_sync;
      dst_valid <= dst_take & ~dst_clr;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_take) begin
      dst_data <= src_hold;
    end
  end

endmodule
