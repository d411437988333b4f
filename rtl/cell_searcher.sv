// ============================================================================
// cell_searcher.sv       Blind NB-IoT cell searcher top level
// ============================================================================

module cell_searcher #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_strobe,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched to these ports after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic core_rst_p_n;
  logic apb_rst_n;
  logic apb_rst_c_n;
  logic core_rst_sync;
  logic apb_rst_sync;
  logic core_in_reset;
  logic apb_in_reset_c;
  logic core_test_rst_n;
  logic apb_test_rst_n;
  logic cross_clk_rst_n;
  logic cross_pclk_rst_n;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_core_rst_p_sync (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_p_n)
  );

  reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_apb_rst_c_sync (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_c_n)
  );

  // Each reset seen on the clock of the other side. In the functional mode
  // these flags change only at edges of their clock, so that the registers
  // of the other side take a reset as a synchronous input. In test mode they
  // follow the port reset, as the reset synchronizers do.
  sync_2ff u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_p_n),
    .q     (core_rst_sync)
  );

  sync_2ff u_apb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_c_n),
    .q     (apb_rst_sync)
  );

  assign core_in_reset  = test_mode ? ~core_rst_p_n : ~core_rst_sync;
  assign apb_in_reset_c = test_mode ? ~apb_rst_c_n  : ~apb_rst_sync;

  // In test mode, where the resets need no clock edge, either port reset
  // clears both ends of both crossings, and rst_n the busy synchronizer.
  assign core_test_rst_n = core_rst_p_n | ~test_mode;
  assign apb_test_rst_n  = apb_rst_c_n | ~test_mode;

  // In the functional mode each half of a crossing is cleared at once by the
  // reset of its own side, whose registers take its outputs, and at an edge
  // of its own clock by the flag of the other side's reset.
  assign cross_clk_rst_n  = core_rst_n & apb_test_rst_n;
  assign cross_pclk_rst_n = apb_rst_n & core_test_rst_n;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  logic lanes_active;
  logic fft_active;
  logic rate_active;
  logic nco_active;
  logic lanes_clk;
  logic fft_clk;
  logic rate_clk;
  logic nco_clk;

  clock_gate u_lanes_cg (
    .clk         (clk),
    .enable      (lanes_active),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  clock_gate u_fft_cg (
    .clk         (clk),
    .enable      (fft_active),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate u_rate_cg (
    .clk         (clk),
    .enable      (rate_active),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  clock_gate u_nco_cg (
    .clk         (clk),
    .enable      (nco_active),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================
  logic        s_valid;
  logic        s_ready;
  logic [11:0] s_re;
  logic [11:0] s_im;
  logic        s_strobe;
  logic [11:0] s_pos;
  logic [7:0]  s_frame;
  logic        s_aligned;
  logic        accepted;

  logic        d_valid;
  logic        d_ready;
  logic [11:0] d_re;
  logic [11:0] d_im;
  logic [12:0] d_rot_re;
  logic [12:0] d_rot_im;
  logic        d_strobe;
  logic [11:0] d_pos;
  logic [7:0]  d_frame;
  logic        d_nsss;
  logic        d_first;

  logic [11:0] win_position;
  logic [7:0]  win_frame;
  logic        win_pend;
  logic        win_take;
  logic [39:0] win_freq;
  logic [19:0] win_rate;

  sample_in u_sample_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_strobe (smp_strobe),
    .s_valid    (s_valid),
    .s_ready    (s_ready),
    .s_re       (s_re),
    .s_im       (s_im),
    .s_strobe   (s_strobe),
    .s_pos      (s_pos),
    .s_frame    (s_frame),
    .s_aligned  (s_aligned),
    .accepted   (accepted)
  );

  dechirp_nco u_dechirp_nco (
    .clk          (nco_clk),
    .rst_n        (core_rst_n),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_re         (s_re),
    .s_im         (s_im),
    .s_strobe     (s_strobe),
    .s_pos        (s_pos),
    .s_frame      (s_frame),
    .s_aligned    (s_aligned),
    .win_position (win_position),
    .win_frame    (win_frame),
    .win_pend     (win_pend),
    .win_take     (win_take),
    .win_freq     (win_freq),
    .win_rate     (win_rate),
    .d_valid      (d_valid),
    .d_ready      (d_ready),
    .d_re         (d_re),
    .d_im         (d_im),
    .d_rot_re     (d_rot_re),
    .d_rot_im     (d_rot_im),
    .d_strobe     (d_strobe),
    .d_pos        (d_pos),
    .d_frame      (d_frame),
    .d_aligned    (),
    .d_nsss       (d_nsss),
    .d_first      (d_first),
    .active       (nco_active)
  );

  // ==========================================================================
  // NPSS history
  // ==========================================================================
  logic        cap_en;
  logic [1:0]  lock;
  logic        cap_done;
  logic [7:0]  cap_frame;
  logic [11:0] cap_position;
  logic        win_done;
  logic        est_rd_en;
  logic [1:0]  est_rd_mask;
  logic [7:0]  est_rd_addr;
  logic        fft_rd_en;
  logic [1:0]  fft_rd_mask;
  logic [7:0]  fft_rd_addr;
  logic [31:0] hist_rd_data0;
  logic [31:0] hist_rd_data1;
  logic        nw_valid;
  logic        nw_ready;
  logic [7:0]  nw_addr;
  logic [31:0] nw_data;

  logic        hist0_cs;
  logic        hist0_we;
  logic [7:0]  hist0_addr;
  logic [31:0] hist0_wdata;
  logic [31:0] hist0_rdata;
  logic        hist1_cs;
  logic        hist1_we;
  logic [7:0]  hist1_addr;
  logic [31:0] hist1_wdata;
  logic [31:0] hist1_rdata;

  npss_history u_npss_history (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .d_valid      (d_valid),
    .d_ready      (d_ready),
    .d_re         (d_re),
    .d_im         (d_im),
    .d_rot_re     (d_rot_re),
    .d_rot_im     (d_rot_im),
    .d_strobe     (d_strobe),
    .d_pos        (d_pos),
    .d_frame      (d_frame),
    .d_nsss       (d_nsss),
    .d_first      (d_first),
    .cap_en       (cap_en),
    .lock         (lock),
    .cap_done     (cap_done),
    .cap_frame    (cap_frame),
    .cap_position (cap_position),
    .win_done     (win_done),
    .est_rd_en    (est_rd_en),
    .est_rd_mask  (est_rd_mask),
    .est_rd_addr  (est_rd_addr),
    .fft_rd_en    (fft_rd_en),
    .fft_rd_mask  (fft_rd_mask),
    .fft_rd_addr  (fft_rd_addr),
    .rd_data0     (hist_rd_data0),
    .rd_data1     (hist_rd_data1),
    .nw_valid     (nw_valid),
    .nw_ready     (nw_ready),
    .nw_addr      (nw_addr),
    .nw_data      (nw_data),
    .hist0_cs     (hist0_cs),
    .hist0_we     (hist0_we),
    .hist0_addr   (hist0_addr),
    .hist0_wdata  (hist0_wdata),
    .hist0_rdata  (hist0_rdata),
    .hist1_cs     (hist1_cs),
    .hist1_we     (hist1_we),
    .hist1_addr   (hist1_addr),
    .hist1_wdata  (hist1_wdata),
    .hist1_rdata  (hist1_rdata)
  );

  sram_256x32 u_hist_ram0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (hist0_cs),
    .we    (hist0_we),
    .addr  (hist0_addr),
    .wdata (hist0_wdata),
    .rdata (hist0_rdata)
  );

  sram_256x32 u_hist_ram1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (hist1_cs),
    .we    (hist1_we),
    .addr  (hist1_addr),
    .wdata (hist1_wdata),
    .rdata (hist1_rdata)
  );

  // ==========================================================================
  // Rate estimator
  // ==========================================================================
  logic        prod_start;
  logic        prod_bank;
  logic        prod_use_prev;
  logic        prod_done;
  logic        comb_start;
  logic        comb_done;
  logic [39:0] freq40;
  logic [19:0] rate20;
  logic [7:0]  peak_bin;
  logic [31:0] x_m;
  logic [31:0] x_0;
  logic [31:0] x_p;

  rate_estimator u_rate_estimator (
    .clk           (rate_clk),
    .rst_n         (core_rst_n),
    .prod_start    (prod_start),
    .prod_bank     (prod_bank),
    .prod_use_prev (prod_use_prev),
    .prod_done     (prod_done),
    .a_p           (),
    .a_q           (),
    .rd_en         (est_rd_en),
    .rd_mask       (est_rd_mask),
    .rd_addr       (est_rd_addr),
    .rd_data0      (hist_rd_data0),
    .rd_data1      (hist_rd_data1),
    .comb_start    (comb_start),
    .peak_bin      (peak_bin),
    .x_m           (x_m),
    .x_0           (x_0),
    .x_p           (x_p),
    .comb_done     (comb_done),
    .freq40        (freq40),
    .rate20        (rate20),
    .active        (rate_active)
  );

  // ==========================================================================
  // FFT engine and NSSS store
  // ==========================================================================
  logic        f256_start;
  logic        f256_bank;
  logic        f256_done;
  logic [2:0]  start_offset;
  logic        nsss_start;
  logic        nsss_done;
  logic        re_rd_en;
  logic [7:0]  re_rd_addr;
  logic [31:0] re_rd_data;

  logic        fft0_cs;
  logic        fft0_we;
  logic [7:0]  fft0_addr;
  logic [31:0] fft0_wdata;
  logic [31:0] fft0_rdata;
  logic        fft1_cs;
  logic        fft1_we;
  logic [7:0]  fft1_addr;
  logic [31:0] fft1_wdata;
  logic [31:0] fft1_rdata;

  fft_engine u_fft_engine (
    .clk          (fft_clk),
    .rst_n        (core_rst_n),
    .f256_start   (f256_start),
    .f256_bank    (f256_bank),
    .f256_done    (f256_done),
    .start_offset (start_offset),
    .peak_bin     (peak_bin),
    .x_m          (x_m),
    .x_0          (x_0),
    .x_p          (x_p),
    .rd_en        (fft_rd_en),
    .rd_mask      (fft_rd_mask),
    .rd_addr      (fft_rd_addr),
    .rd_data0     (hist_rd_data0),
    .rd_data1     (hist_rd_data1),
    .nw_valid     (nw_valid),
    .nw_ready     (nw_ready),
    .nw_addr      (nw_addr),
    .nw_data      (nw_data),
    .nsss_start   (nsss_start),
    .nsss_done    (nsss_done),
    .re_rd_en     (re_rd_en),
    .re_rd_addr   (re_rd_addr),
    .re_rd_data   (re_rd_data),
    .fft0_cs      (fft0_cs),
    .fft0_we      (fft0_we),
    .fft0_addr    (fft0_addr),
    .fft0_wdata   (fft0_wdata),
    .fft0_rdata   (fft0_rdata),
    .fft1_cs      (fft1_cs),
    .fft1_we      (fft1_we),
    .fft1_addr    (fft1_addr),
    .fft1_wdata   (fft1_wdata),
    .fft1_rdata   (fft1_rdata),
    .active       (fft_active)
  );

  sram_256x32 u_fft_ram0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (fft0_cs),
    .we    (fft0_we),
    .addr  (fft0_addr),
    .wdata (fft0_wdata),
    .rdata (fft0_rdata)
  );

  sram_256x32 u_fft_ram1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (fft1_cs),
    .we    (fft1_we),
    .addr  (fft1_addr),
    .wdata (fft1_wdata),
    .rdata (fft1_rdata)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic                   pass_start;
  logic [8:0]             first_cell;
  logic [8:0]             last_cell;
  logic [1:0]             rrot;
  logic                   first_pass;
  logic                   last_pass;
  logic [4:0]             scale;
  logic                   pass_done;
  logic [31:0]            pass_cycles;
  logic                   grp_start;
  logic                   re_valid;
  logic                   re_last;
  logic [31:0]            re_data;
  logic [LANES-1:0][8:0]  lane_cell;
  logic [1:0]             lane_rho;
  logic [LANES-1:0]       lane_en;
  logic [4:0]             lane_scale;
  logic [LANES-1:0]       eng_valid;
  logic [LANES-1:0][11:0] eng;
  logic                   upd_valid;
  logic [1:0]             upd_shift;
  logic [8:0]             upd_cell;
  logic [11:0]            upd_energy;
  logic                   upd_first;
  logic                   upd_peak;

  lane_scheduler #(.LANES(LANES)) u_lane_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pass_start   (pass_start),
    .first_cell   (first_cell),
    .last_cell    (last_cell),
    .rrot         (rrot),
    .first_pass   (first_pass),
    .last_pass    (last_pass),
    .scale        (scale),
    .pass_done    (pass_done),
    .pass_cycles  (pass_cycles),
    .re_rd_en     (re_rd_en),
    .re_rd_addr   (re_rd_addr),
    .re_rd_data   (re_rd_data),
    .grp_start    (grp_start),
    .re_valid     (re_valid),
    .re_last      (re_last),
    .re_data      (re_data),
    .lane_cell    (lane_cell),
    .lane_rho     (lane_rho),
    .lane_en      (lane_en),
    .lane_scale   (lane_scale),
    .eng_valid    (eng_valid),
    .eng          (eng),
    .upd_valid    (upd_valid),
    .upd_shift    (upd_shift),
    .upd_cell     (upd_cell),
    .upd_energy   (upd_energy),
    .upd_first    (upd_first),
    .upd_peak     (upd_peak),
    .lanes_active (lanes_active)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nsss_lane u_nsss_lane (
      .clk        (lanes_clk),
      .rst_n      (core_rst_n),
      .grp_start  (grp_start),
      .re_valid   (re_valid),
      .re_last    (re_last),
      .re_data    (re_data),
      .lane_cell  (lane_cell[lane]),
      .lane_rho   (lane_rho),
      .lane_scale (lane_scale),
      .lane_en    (lane_en[lane]),
      .eng_valid  (eng_valid[lane]),
      .eng        (eng[lane])
    );
  end

  // ==========================================================================
  // Energy store and peak picker
  // ==========================================================================
  logic        sum_valid;
  logic [1:0]  sum_shift;
  logic [8:0]  sum_cell;
  logic [15:0] sum_value;
  logic        sum_peak;
  logic        pp_clear;
  logic        pp_emit;
  logic [19:0] pp_freq;
  logic [15:0] pp_rate;
  logic        pp_emit_ready;

  logic        eng0_cs;
  logic        eng0_we;
  logic [7:0]  eng0_addr;
  logic [31:0] eng0_wdata;
  logic [31:0] eng0_rdata;
  logic        eng1_cs;
  logic        eng1_we;
  logic [7:0]  eng1_addr;
  logic [31:0] eng1_wdata;
  logic [31:0] eng1_rdata;
  logic        eng2_cs;
  logic        eng2_we;
  logic [7:0]  eng2_addr;
  logic [31:0] eng2_wdata;
  logic [31:0] eng2_rdata;
  logic        eng3_cs;
  logic        eng3_we;
  logic [7:0]  eng3_addr;
  logic [31:0] eng3_wdata;
  logic [31:0] eng3_rdata;

  energy_store u_energy_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .idle       (),
    .eng0_cs    (eng0_cs),
    .eng0_we    (eng0_we),
    .eng0_addr  (eng0_addr),
    .eng0_wdata (eng0_wdata),
    .eng0_rdata (eng0_rdata),
    .eng1_cs    (eng1_cs),
    .eng1_we    (eng1_we),
    .eng1_addr  (eng1_addr),
    .eng1_wdata (eng1_wdata),
    .eng1_rdata (eng1_rdata),
    .eng2_cs    (eng2_cs),
    .eng2_we    (eng2_we),
    .eng2_addr  (eng2_addr),
    .eng2_wdata (eng2_wdata),
    .eng2_rdata (eng2_rdata),
    .eng3_cs    (eng3_cs),
    .eng3_we    (eng3_we),
    .eng3_addr  (eng3_addr),
    .eng3_wdata (eng3_wdata),
    .eng3_rdata (eng3_rdata)
  );

  sram_256x32 u_eng_ram0 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (eng0_cs),
    .we    (eng0_we),
    .addr  (eng0_addr),
    .wdata (eng0_wdata),
    .rdata (eng0_rdata)
  );

  sram_256x32 u_eng_ram1 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (eng1_cs),
    .we    (eng1_we),
    .addr  (eng1_addr),
    .wdata (eng1_wdata),
    .rdata (eng1_rdata)
  );

  sram_256x32 u_eng_ram2 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (eng2_cs),
    .we    (eng2_we),
    .addr  (eng2_addr),
    .wdata (eng2_wdata),
    .rdata (eng2_rdata)
  );

  sram_256x32 u_eng_ram3 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .cs    (eng3_cs),
    .we    (eng3_we),
    .addr  (eng3_addr),
    .wdata (eng3_wdata),
    .rdata (eng3_rdata)
  );

  peak_picker u_peak_picker (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (pp_clear),
    .sum_valid  (sum_valid),
    .sum_shift  (sum_shift),
    .sum_cell   (sum_cell),
    .sum_value  (sum_value),
    .sum_peak   (sum_peak),
    .emit       (pp_emit),
    .freq       (pp_freq),
    .rate       (pp_rate),
    .emit_ready (pp_emit_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // ==========================================================================
  // Search control and register crossings
  // ==========================================================================
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_start;
  logic        cmd_stop;
  logic [23:0] cmd_config;
  logic [24:0] cmd_cell_range;
  logic        core_cmd_valid;
  logic        core_cmd_start;
  logic        core_cmd_stop;
  logic [23:0] core_cmd_config;
  logic [24:0] core_cmd_cell_range;

  logic        sts_valid;
  logic        sts_ready;
  logic [1:0]  sts_end_code;
  logic [4:0]  sts_passes;
  logic [31:0] sts_pass_cycles;
  logic        apb_sts_valid;
  logic [1:0]  apb_sts_end_code;
  logic [4:0]  apb_sts_passes;
  logic [31:0] apb_sts_pass_cycles;

  logic        busy;
  logic        busy_sync;

  search_control u_search_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmd_valid       (core_cmd_valid),
    .cmd_start       (core_cmd_start),
    .cmd_stop        (core_cmd_stop),
    .cmd_config      (core_cmd_config),
    .cmd_cell_range  (core_cmd_cell_range),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_end_code    (sts_end_code),
    .sts_passes      (sts_passes),
    .sts_pass_cycles (sts_pass_cycles),
    .busy            (busy),
    .accepted        (accepted),
    .cap_en          (cap_en),
    .lock            (lock),
    .cap_done        (cap_done),
    .cap_frame       (cap_frame),
    .cap_position    (cap_position),
    .win_done        (win_done),
    .prod_start      (prod_start),
    .prod_bank       (prod_bank),
    .prod_use_prev   (prod_use_prev),
    .prod_done       (prod_done),
    .comb_start      (comb_start),
    .comb_done       (comb_done),
    .freq40          (freq40),
    .rate20          (rate20),
    .f256_start      (f256_start),
    .f256_bank       (f256_bank),
    .f256_done       (f256_done),
    .start_offset    (start_offset),
    .nsss_start      (nsss_start),
    .nsss_done       (nsss_done),
    .win_position    (win_position),
    .win_frame       (win_frame),
    .win_pend        (win_pend),
    .win_take        (win_take),
    .win_freq        (win_freq),
    .win_rate        (win_rate),
    .pass_start      (pass_start),
    .first_cell      (first_cell),
    .last_cell       (last_cell),
    .rrot            (rrot),
    .first_pass      (first_pass),
    .last_pass       (last_pass),
    .scale           (scale),
    .pass_done       (pass_done),
    .pass_cycles     (pass_cycles),
    .pp_clear        (pp_clear),
    .pp_emit         (pp_emit),
    .pp_freq         (pp_freq),
    .pp_rate         (pp_rate),
    .pp_emit_ready   (pp_emit_ready)
  );

  cdc_handshake #(.WIDTH(51)) u_command_cdc (
    .src_clk   (pclk),
    .src_rst_n (cross_pclk_rst_n),
    .src_clr   (core_in_reset),
    .src_valid (cmd_valid),
    .src_ready (cmd_ready),
    .src_data  ({cmd_start, cmd_stop, cmd_config, cmd_cell_range}),
    .dst_clk   (clk),
    .dst_rst_n (cross_clk_rst_n),
    .dst_clr   (apb_in_reset_c),
    .dst_valid (core_cmd_valid),
    .dst_data  ({core_cmd_start, core_cmd_stop, core_cmd_config, core_cmd_cell_range})
  );

  cdc_handshake #(.WIDTH(39)) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (cross_clk_rst_n),
    .src_clr   (apb_in_reset_c),
    .src_valid (sts_valid),
    .src_ready (sts_ready),
    .src_data  ({sts_end_code, sts_passes, sts_pass_cycles}),
    .dst_clk   (pclk),
    .dst_rst_n (cross_pclk_rst_n),
    .dst_clr   (core_in_reset),
    .dst_valid (apb_sts_valid),
    .dst_data  ({apb_sts_end_code, apb_sts_passes, apb_sts_pass_cycles})
  );

  // Cleared only by rst_n in test mode, so that STATUS.BUSY follows the core
  // again right after an APB reset.
  sync_2ff u_busy_sync (
    .clk   (pclk),
    .rst_n (core_test_rst_n),
    .d     (busy),
    .q     (busy_sync)
  );

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .busy_sync       (busy_sync),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .cmd_config      (cmd_config),
    .cmd_cell_range  (cmd_cell_range),
    .sts_valid       (apb_sts_valid),
    .sts_end_code    (apb_sts_end_code),
    .sts_passes      (apb_sts_passes),
    .sts_pass_cycles (apb_sts_pass_cycles)
  );

endmodule
