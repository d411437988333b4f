// ============================================================================
// cordic_angle.sv        Vectoring CORDIC angle, 2^-16 turn
// ============================================================================

module cordic_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [14:0] x_in,
  input  logic signed [14:0] y_in,
  output logic               done,
  output logic        [15:0] angle
);

  // Each iteration takes two cycles. The first registers the shifted
  // operands, already inverted for a subtraction, so the second cycle holds
  // nothing but the adders.
  logic               busy;
  logic               add_cycle;
  logic        [3:0]  step;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic        [15:0] step_angle;

  logic               rotate_down;
  logic        [17:0] x_term;
  logic        [17:0] y_term;
  logic        [15:0] angle_term;

  // ---------------------------------------------------------------------------
  // Arctangent table, round(65536 atan(2^-i) / 2 pi)
  // ---------------------------------------------------------------------------
  always_comb begin
    case (step)
      4'd0    : step_angle = 16'd8192;
      4'd1    : step_angle = 16'd4836;
      4'd2    : step_angle = 16'd2555;
      4'd3    : step_angle = 16'd1297;
      4'd4    : step_angle = 16'd651;
      4'd5    : step_angle = 16'd326;
      4'd6    : step_angle = 16'd163;
      4'd7    : step_angle = 16'd81;
      4'd8    : step_angle = 16'd41;
      4'd9    : step_angle = 16'd20;
      4'd10   : step_angle = 16'd10;
      4'd11   : step_angle = 16'd5;
      4'd12   : step_angle = 16'd3;
      4'd13   : step_angle = 16'd1;
      4'd14   : step_angle = 16'd1;
      default : step_angle = 16'd0;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      add_cycle <= 1'b0;
      step      <= 4'd0;
      done      <= 1'b0;
    end else begin
      done <= busy && add_cycle && step == 4'd15;
      if (start) begin
        busy      <= 1'b1;
        add_cycle <= 1'b0;
        step      <= 4'd0;
      end else if (busy) begin
        busy      <= !(add_cycle && step == 4'd15);
        add_cycle <= !add_cycle;
        if (add_cycle) begin
          step <= step + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  // y >= 0: x + (y >>> i), y - (x >>> i), z + A[i]
  // y <  0: x - (y >>> i), y + (x >>> i), z - A[i]
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x     <= -18'(x_in);
        y     <= -18'(y_in);
        angle <= 16'd32768;
      end else begin
        x     <= 18'(x_in);
        y     <= 18'(y_in);
        angle <= 16'd0;
      end
    end else if (busy && !add_cycle) begin
      rotate_down <= !y[17];
      x_term      <= y[17] ? ~y_shifted : y_shifted;
      y_term      <= y[17] ? x_shifted : ~x_shifted;
      angle_term  <= y[17] ? -step_angle : step_angle;
    end else if (busy) begin
      x     <= x + x_term + 18'(!rotate_down);
      y     <= y + y_term + 18'(rotate_down);
      angle <= angle + angle_term;
    end
  end

endmodule
