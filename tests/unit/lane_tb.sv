// ============================================================================
// lane_tb.sv             Unit testbench of nsss_lane
// ============================================================================

`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_GROUPS = 256;

  logic        clk;
  logic        rst_n;
  logic        grp_start;
  logic        re_valid;
  logic        re_last;
  logic [31:0] re_data;
  logic [8:0]  lane_cell;
  logic [1:0]  lane_rho;
  logic [4:0]  lane_scale;
  logic        lane_en;
  logic        eng_valid;
  logic [11:0] eng;

  nsss_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .grp_start  (grp_start),
    .re_valid   (re_valid),
    .re_last    (re_last),
    .re_data    (re_data),
    .lane_cell  (lane_cell),
    .lane_rho   (lane_rho),
    .lane_scale (lane_scale),
    .lane_en    (lane_en),
    .eng_valid  (eng_valid),
    .eng        (eng)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] group_word   [0:MAX_GROUPS];
  logic [31:0] element_word [0:MAX_GROUPS*132-1];
  int          groups;

  // Expected energies of the enabled groups, in order
  logic [11:0] expect_eng   [0:MAX_GROUPS-1];
  int          expect_cell  [0:MAX_GROUPS-1];
  int          last_cycle   [0:MAX_GROUPS-1];
  int          expected;
  int          finished;
  int          received;
  int          errors;
  int          latency;
  int          cycle;

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && re_valid && re_last && lane_en) begin
      last_cycle[finished] = cycle;
      finished++;
    end
    if (rst_n && eng_valid) begin
      if (received >= expected) begin
        $display("ERROR unexpected energy %0d at cycle %0d", eng, cycle);
        errors++;
      end else begin
        if (eng !== expect_eng[received]) begin
          $display("ERROR group %0d cell %0d: energy %0d, expected %0d",
                   received, expect_cell[received], eng, expect_eng[received]);
          errors++;
        end
        if (latency < 0) begin
          latency = cycle - last_cycle[received];
        end else if (cycle - last_cycle[received] != latency) begin
          $display("ERROR group %0d: latency %0d, earlier %0d",
                   received, cycle - last_cycle[received], latency);
          errors++;
        end
      end
      received++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      grp_start = 1'b0;
      re_valid  = 1'b0;
      re_last   = 1'b0;
      re_data   = 32'hx;
    end
  endtask

  initial begin
    string folder;
    logic [31:0] setting;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_pass/vectors";
    end
    $readmemh({folder, "/lane_groups.hex"}, group_word);
    groups = int'(group_word[0]);
    $readmemh({folder, "/lane_re.hex"}, element_word, 0, groups * 132 - 1);
    expected = 0;
    finished = 0;
    received = 0;
    errors   = 0;
    latency  = -1;
    cycle    = 0;

    rst_n      = 1'b0;
    grp_start  = 1'b0;
    re_valid   = 1'b0;
    re_last    = 1'b0;
    re_data    = 32'h0;
    lane_cell  = 9'd0;
    lane_rho   = 2'd0;
    lane_scale = 5'd0;
    lane_en    = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Groups of one run follow each other with no idle cycle. A new run
    // changes the scale only once the previous energy is out.
    for (int group = 0; group < groups; group++) begin
      setting = group_word[group + 1];
      if (setting[31]) begin
        idle(40);
        lane_scale = setting[29:25];
      end
      if (setting[30]) begin
        expect_eng[expected]  = setting[11:0];
        expect_cell[expected] = int'(setting[22:14]);
        expected++;
      end
      for (int n = 0; n < 132; n++) begin
        @(negedge clk);
        grp_start = (n == 0);
        re_valid  = 1'b1;
        re_last   = (n == 131);
        re_data   = element_word[group * 132 + n];
        lane_cell = setting[22:14];
        lane_rho  = setting[24:23];
        lane_en   = setting[30];
      end
    end
    idle(60);

    if (received != expected) begin
      $display("ERROR %0d energies received, %0d expected", received, expected);
      errors++;
    end
    $display("groups %0d, energies checked %0d", groups, received);
    $display("LATENCY nsss_lane %0d", latency);
    if (errors == 0 && received > 0) begin
      $display("PASS lane_tb");
      $finish;
    end else begin
      $display("FAIL lane_tb: %0d errors", errors);
      $fatal(0);
    end
  end

endmodule
