// ============================================================================
// energy_store_tb.sv     Unit testbench of energy_store
// ============================================================================

`timescale 1ns / 1ps

module energy_store_tb;

  localparam int GROUPS  = 3000;
  localparam int ENTRIES = 2016;

  logic        clk;
  logic        rst_n;
  logic        upd_valid;
  logic [1:0]  upd_shift;
  logic [8:0]  upd_cell;
  logic [11:0] upd_energy;
  logic        upd_first;
  logic        upd_peak;
  logic        sum_valid;
  logic [1:0]  sum_shift;
  logic [8:0]  sum_cell;
  logic [15:0] sum_value;
  logic        sum_peak;
  logic        idle;

  logic        bank_cs    [4];
  logic        bank_we    [4];
  logic [7:0]  bank_addr  [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  energy_store dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_shift  (upd_shift),
    .upd_cell   (upd_cell),
    .upd_energy (upd_energy),
    .upd_first  (upd_first),
    .upd_peak   (upd_peak),
    .sum_valid  (sum_valid),
    .sum_shift  (sum_shift),
    .sum_cell   (sum_cell),
    .sum_value  (sum_value),
    .sum_peak   (sum_peak),
    .idle       (idle),
    .eng0_cs    (bank_cs[0]),
    .eng0_we    (bank_we[0]),
    .eng0_addr  (bank_addr[0]),
    .eng0_wdata (bank_wdata[0]),
    .eng0_rdata (bank_rdata[0]),
    .eng1_cs    (bank_cs[1]),
    .eng1_we    (bank_we[1]),
    .eng1_addr  (bank_addr[1]),
    .eng1_wdata (bank_wdata[1]),
    .eng1_rdata (bank_rdata[1]),
    .eng2_cs    (bank_cs[2]),
    .eng2_we    (bank_we[2]),
    .eng2_addr  (bank_addr[2]),
    .eng2_wdata (bank_wdata[2]),
    .eng2_rdata (bank_rdata[2]),
    .eng3_cs    (bank_cs[3]),
    .eng3_we    (bank_we[3]),
    .eng3_addr  (bank_addr[3]),
    .eng3_wdata (bank_wdata[3]),
    .eng3_rdata (bank_rdata[3])
  );

  sram_256x32 u_eng_ram0 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[0]), .we(bank_we[0]),
    .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0])
  );
  sram_256x32 u_eng_ram1 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[1]), .we(bank_we[1]),
    .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1])
  );
  sram_256x32 u_eng_ram2 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[2]), .we(bank_we[2]),
    .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2])
  );
  sram_256x32 u_eng_ram3 (
    .clk(clk), .rst_n(rst_n), .cs(bank_cs[3]), .we(bank_we[3]),
    .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3])
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Reference and bookkeeping
  // --------------------------------------------------------------------------
  logic [15:0] reference [ENTRIES];
  int          issue_edge[$];
  int          issue_entry[$];
  int          sum_expect[$];
  int          cycle;
  int          errors;
  int          updates;
  int          writes;
  int          forwards;
  int          saturations;
  int          kept_halves;
  int          distance_count [0:6];
  int          latency_seen;

  function automatic int word_of(input int entry);
    return entry >> 1;
  endfunction

  function automatic logic [31:0] macro_word(input int bank, input int row);
    case (bank)
      0:       return u_eng_ram0.u_macro.mem[row];
      1:       return u_eng_ram1.u_macro.mem[row];
      2:       return u_eng_ram2.u_macro.mem[row];
      default: return u_eng_ram3.u_macro.mem[row];
    endcase
  endfunction

  task automatic preload(input int bank, input int row, input logic [31:0] value);
    case (bank)
      0:       u_eng_ram0.u_macro.mem[row] = value;
      1:       u_eng_ram1.u_macro.mem[row] = value;
      2:       u_eng_ram2.u_macro.mem[row] = value;
      default: u_eng_ram3.u_macro.mem[row] = value;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Monitors: write latency, sums, bank ports
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && upd_valid) begin
      issue_edge.push_back(cycle);
    end

    for (int bank = 0; bank < 4; bank++) begin
      if (rst_n && bank_cs[bank] && bank_we[bank]) begin
        int edge_index;
        int entry;
        edge_index = issue_edge.pop_front();
        entry      = issue_entry.pop_front();
        writes++;
        if (cycle - edge_index != 4) begin
          $display("ERROR entry %0d written %0d edges after its index was registered",
                   entry, cycle - edge_index);
          errors++;
        end
        latency_seen = cycle - edge_index;
        if (bank != (word_of(entry) & 3) || int'(bank_addr[bank]) != (word_of(entry) >> 2)) begin
          $display("ERROR entry %0d written to bank %0d row %0d", entry, bank, bank_addr[bank]);
          errors++;
        end
      end
    end

    if (rst_n && sum_valid) begin
      int value;
      value = sum_expect.pop_front();
      if (sum_value !== value[15:0] || {sum_peak, sum_shift, sum_cell} !== value[27:16]) begin
        $display("ERROR sum %0d shift %0d cell %0d peak %0d, expected %0d for %03x",
                 sum_value, sum_shift, sum_cell, sum_peak, value[15:0], value[27:16]);
        errors++;
      end
    end

    if (rst_n && ((dut.bank_read & dut.bank_write) != 4'b0000)) begin
      $display("ERROR read and write on one bank at cycle %0d", cycle);
      errors++;
    end

    if (rst_n && dut.eu2_valid && dut.eu2_forward) begin
      forwards++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic issue(input int shift, input int cell_id, input int energy, input bit first,
                       input bit peak);
    int entry;
    int old;
    int total;
    entry = 504 * shift + cell_id;
    old   = first ? 0 : int'(reference[entry]);
    total = old + energy;
    if (total > 65535) begin
      saturations++;
      total = 65535;
    end
    reference[entry] = 16'(total);
    issue_entry.push_back(entry);
    sum_expect.push_back((int'(peak) << 27) | (shift << 25) | (cell_id << 16) | total);
    updates++;

    @(negedge clk);
    upd_valid  = 1'b1;
    upd_shift  = 2'(shift);
    upd_cell   = 9'(cell_id);
    upd_energy = 12'(energy);
    upd_first  = first;
    upd_peak   = peak;
  endtask

  task automatic pause(input int count);
    repeat (count) begin
      @(negedge clk);
      upd_valid  = 1'b0;
      upd_shift  = 2'bx;
      upd_cell   = 9'bx;
      upd_energy = 12'bx;
      upd_first  = 1'bx;
      upd_peak   = 1'bx;
    end
  endtask

  function automatic int random_energy();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 4095;
    end else if (pick == 1) begin
      return $urandom_range(0, 15);
    end
    return $urandom_range(0, 4095);
  endfunction

  initial begin
    int lanes;
    int shift;
    int first_cell;
    int gap;
    int previous_last;
    bit first;
    bit peak;
    bit break_forwarding;

    cycle        = 0;
    errors       = 0;
    updates      = 0;
    writes       = 0;
    forwards     = 0;
    saturations  = 0;
    kept_halves  = 0;
    latency_seen = -1;
    for (int d = 0; d <= 6; d++) begin
      distance_count[d] = 0;
    end

    // The run script repeats this test with forwarding forced off and
    // expects it to fail, which shows that the sum checks depend on the
    // forwarding path.
    break_forwarding = $test$plusargs("break_forwarding");
    if (break_forwarding) begin
      force dut.eu2_forward = 1'b0;
    end

    // Stored sums with many close to full scale, so that later passes saturate
    for (int entry = 0; entry < ENTRIES; entry++) begin
      reference[entry] = ($urandom_range(0, 3) == 0) ? 16'($urandom_range(61000, 65535))
                                                     : 16'($urandom_range(0, 65535));
    end
    for (int w = 0; w < ENTRIES / 2; w++) begin
      preload(w & 3, w >> 2, {reference[2 * w + 1], reference[2 * w]});
    end

    rst_n = 1'b0;
    pause(3);
    rst_n = 1'b1;
    pause(3);

    // Groups of 3 to 6 consecutive cells of one shift, one update per cycle.
    // A group is followed by at least three idle cycles, so the nearest
    // update of another group is at distance 4 or more, as between lane
    // groups. Some groups start on the last cell of the group before, which
    // puts one word at distance 4 and 5 across the pair.
    previous_last = -1;
    for (int group = 0; group < GROUPS; group++) begin
      lanes = $urandom_range(3, 6);
      shift = $urandom_range(0, 3);
      if (previous_last >= 0 && previous_last + lanes <= 504 && $urandom_range(0, 3) == 0) begin
        first_cell = previous_last - $urandom_range(0, 1);
      end else begin
        first_cell = $urandom_range(0, 504 - lanes);
      end
      first = ($urandom_range(0, 5) == 0);
      peak  = $urandom_range(0, 1);

      for (int a = 0; a < lanes; a++) begin
        for (int b = a + 1; b < lanes; b++) begin
          if (b - a == 1 && ((first_cell + a) % 2) == 0) begin
            distance_count[0]++;
          end else begin
            distance_count[b - a]++;
          end
        end
      end
      if (first && ((first_cell % 2) == 1)) begin
        kept_halves++;
      end
      if (first && (((first_cell + lanes - 1) % 2) == 0)) begin
        kept_halves++;
      end

      for (int lane = 0; lane < lanes; lane++) begin
        issue(shift, first_cell + lane, random_energy(), first, peak);
      end
      previous_last = first_cell + lanes - 1;
      gap = ($urandom_range(0, 1) == 0) ? 3 : $urandom_range(4, 20);
      pause(gap);
    end
    pause(10);

    // Final image against the reference
    if (!idle) begin
      $display("ERROR store not idle at the end");
      errors++;
    end
    for (int w = 0; w < ENTRIES / 2; w++) begin
      logic [31:0] stored;
      stored = macro_word(w & 3, w >> 2);
      if (stored !== {reference[2 * w + 1], reference[2 * w]}) begin
        if (errors < 20) begin
          $display("ERROR word %0d holds %08x, expected %04x%04x", w, stored,
                   reference[2 * w + 1], reference[2 * w]);
        end
        errors++;
      end
    end
    if (writes != updates || issue_edge.size() != 0 || sum_expect.size() != 0) begin
      $display("ERROR %0d updates, %0d writes", updates, writes);
      errors++;
    end

    $display("updates %0d, forwarded %0d, saturated %0d, first-pass halves kept %0d",
             updates, forwards, saturations, kept_halves);
    $display("distance 1 one word %0d, 1 two words %0d, 2: %0d, 3: %0d, 4: %0d, 5: %0d",
             distance_count[0], distance_count[1], distance_count[2], distance_count[3],
             distance_count[4], distance_count[5]);
    for (int d = 0; d <= 5; d++) begin
      if (distance_count[d] == 0) begin
        $display("ERROR distance class %0d not exercised", d);
        errors++;
      end
    end
    if (forwards == 0 || saturations == 0 || kept_halves == 0) begin
      $display("ERROR forwarding, saturation or kept halves not exercised");
      errors++;
    end
    $display("LATENCY energy_store %0d", latency_seen);
    if (errors == 0) begin
      $display("PASS energy_store_tb");
      $finish;
    end else begin
      $display("FAIL energy_store_tb: %0d errors", errors);
      $fatal(0);
    end
  end

endmodule
