// ============================================================================
// cdc_handshake.sv       Toggle request and acknowledge data crossing
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_req;
  logic             src_ack_sync;
  logic [WIDTH-1:0] src_hold;
  logic             dst_req_sync;
  logic             dst_ack;
  logic             dst_edge;

  // ------------------------------------------------------------------------
  // Source side
  // ------------------------------------------------------------------------
  assign src_ready = (src_req == src_ack_sync);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_valid && src_ready) begin
      src_req <= ~src_req;
    end
  end

  // The held word stays stable from the request toggle until the
  // acknowledge returns, which covers the capture in the destination.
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
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req_sync)
  );

  assign dst_edge = dst_req_sync ^ dst_ack;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack   <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_ack   <= dst_req_sync;
      dst_valid <= dst_edge;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_edge) begin
      dst_data <= src_hold;
    end
  end

endmodule
