// ============================================================================
// lane_scheduler.sv      Hypothesis groups, RE broadcast and updates
// ============================================================================

module lane_scheduler #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pass_start,
  input  logic [8:0]             first_cell,
  input  logic [8:0]             last_cell,
  input  logic [1:0]             rrot,
  input  logic                   first_pass,
  input  logic                   last_pass,
  input  logic [4:0]             scale,
  output logic                   pass_done,
  output logic [31:0]            pass_cycles,

  output logic                   re_rd_en,
  output logic [7:0]             re_rd_addr,
  input  logic [31:0]            re_rd_data,

  output logic                   grp_start,
  output logic                   re_valid,
  output logic                   re_last,
  output logic [31:0]            re_data,
  output logic [LANES-1:0][8:0]  lane_cell,
  output logic [1:0]             lane_rho,
  output logic [LANES-1:0]       lane_en,
  output logic [4:0]             lane_scale,
  input  logic [LANES-1:0]       eng_valid,
  input  logic [LANES-1:0][11:0] eng,

  output logic                   upd_valid,
  output logic [1:0]             upd_shift,
  output logic [8:0]             upd_cell,
  output logic [11:0]            upd_energy,
  output logic                   upd_first,
  output logic                   upd_peak,

  output logic                   lanes_active
);

  localparam logic [7:0] LAST_ELEMENT = 8'd131;

  // The longest pass (three lanes, full range) is 88,704 cycles plus the
  // pipeline, so 17 bits count it and the upper bits of pass_cycles are 0.
  localparam int COUNT_WIDTH = 17;

  // --------------------------------------------------------------------------
  // Pass settings
  // --------------------------------------------------------------------------
  logic       empty_range;
  logic [8:0] range_first;
  logic [8:0] range_last;
  logic [1:0] pass_rot;

  assign empty_range = last_cell < first_cell;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      range_first <= first_cell;
      range_last  <= last_cell;
      pass_rot    <= rrot;
      upd_first   <= first_pass;
      upd_peak    <= last_pass;
      lane_scale  <= scale;
    end
  end

  // --------------------------------------------------------------------------
  // NSSS store read sequence
  // --------------------------------------------------------------------------
  logic       running;
  logic [7:0] element;
  logic [8:0] group_cell;
  logic [1:0] group_shift;

  logic [9:0] next_cell;
  logic       group_end;
  logic       shift_end;

  assign next_cell = {1'b0, group_cell} + 10'(LANES);
  assign group_end = element == LAST_ELEMENT;
  assign shift_end = next_cell > {1'b0, range_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= ~empty_range;
    end else if (group_end && shift_end && group_shift == 2'd3) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      element     <= 8'd0;
      group_cell  <= first_cell;
      group_shift <= 2'd0;
    end else if (running) begin
      if (group_end) begin
        element <= 8'd0;
        if (shift_end) begin
          group_cell  <= range_first;
          group_shift <= group_shift + 2'd1;
        end else begin
          group_cell <= next_cell[8:0];
        end
      end else begin
        element <= element + 8'd1;
      end
    end
  end

  assign re_rd_en   = running;
  assign re_rd_addr = element;

  // --------------------------------------------------------------------------
  // Read tags, aligned with the read data
  // --------------------------------------------------------------------------
  logic [1:0] tag_valid;
  logic [1:0] tag_first;
  logic [1:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
      tag_first <= 2'b00;
      tag_last  <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], running};
      tag_first <= {tag_first[0], running & (element == 8'd0)};
      tag_last  <= {tag_last[0], running & group_end};
    end
  end

  // --------------------------------------------------------------------------
  // RE broadcast and group parameters
  // --------------------------------------------------------------------------
  logic [1:0]            lane_shift;
  logic [LANES-1:0][8:0] member_cell;
  logic [LANES-1:0]      member_in_range;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      member_cell[j]     = group_cell + 9'(j);
      member_in_range[j] = ({1'b0, group_cell} + 10'(j)) <= {1'b0, range_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_valid  <= 1'b0;
      grp_start <= 1'b0;
      re_last   <= 1'b0;
    end else begin
      re_valid  <= tag_valid[1];
      grp_start <= tag_valid[1] & tag_first[1];
      re_last   <= tag_valid[1] & tag_last[1];
    end
  end

  // A group reads for 132 cycles, so the sequence is still on the group
  // whose first element arrives here two cycles after its read.
  always_ff @(posedge clk) begin
    re_data <= re_rd_data;
    if (tag_valid[1] && tag_first[1]) begin
      lane_shift <= group_shift;
      lane_rho   <= group_shift + pass_rot;
      lane_cell  <= member_cell;
      lane_en    <= member_in_range;
    end
  end

  // --------------------------------------------------------------------------
  // Group awaiting its energies
  // --------------------------------------------------------------------------
  logic [8:0] result_cell;
  logic [1:0] result_shift;
  logic       result_final;

  always_ff @(posedge clk) begin
    if (re_valid && re_last) begin
      result_cell  <= lane_cell[0];
      result_shift <= lane_shift;
      result_final <= ~running;
    end
  end

  // --------------------------------------------------------------------------
  // Energy updates, one lane per cycle
  // --------------------------------------------------------------------------
  logic [LANES-1:0]       pending;
  logic [LANES-1:0][11:0] pending_energy;
  logic                   pending_final;
  logic                   final_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      pending_final <= 1'b0;
    end else if (eng_valid[0]) begin
      pending       <= eng_valid;
      pending_final <= result_final;
    end else begin
      pending       <= pending >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_valid[0]) begin
      pending_energy <= eng;
      upd_cell       <= result_cell;
      upd_shift      <= result_shift;
    end else begin
      pending_energy <= pending_energy >> 12;
      upd_cell       <= upd_cell + 9'd1;
    end
  end

  assign upd_valid    = pending[0];
  assign upd_energy   = pending_energy[0];
  assign final_update = pending_final & pending[0] & ~pending[1];

  // --------------------------------------------------------------------------
  // Lane clock enable
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_active <= 1'b0;
    end else if (pass_start) begin
      lanes_active <= ~empty_range;
    end else if (eng_valid[0] && result_final) begin
      lanes_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pass end and pass timer
  // --------------------------------------------------------------------------
  // The last energy write is driven four cycles after its update leaves
  // here, and pass_done follows it by one cycle.
  logic [3:0]             drain;
  logic                   counting;
  logic [COUNT_WIDTH-1:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain     <= 4'd0;
      pass_done <= 1'b0;
      counting  <= 1'b0;
    end else begin
      drain     <= {drain[2:0], final_update};
      pass_done <= drain[3] | (pass_start & empty_range);
      if (pass_start) begin
        counting <= ~empty_range;
      end else if (drain[3]) begin
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (pass_start) begin
      cycle_count <= '0;
    end else if (counting) begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign pass_cycles = 32'(cycle_count);

endmodule
