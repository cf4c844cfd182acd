module xpic #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         smp_clk,
  input  logic         core_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         smp_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         sample_valid,
  input  logic         sample_marker,
  input  logic [11:0]  sample_h_i,
  input  logic [11:0]  sample_h_q,
  input  logic [11:0]  sample_v_i,
  input  logic [11:0]  sample_v_q,
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready,
  output logic         tap_valid,
  output logic [63:0]  tap_data,
  output logic         tap_last,
  input  logic         tap_ready,
  input  logic         soft_in_valid,
  input  logic [159:0] soft_in_data,
  output logic         soft_out_valid,
  output logic [159:0] soft_out_data,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam logic [1:0] OWN_CAPTURE = 2'd0;
  localparam logic [1:0] OWN_ENGINE  = 2'd1;
  localparam logic [1:0] OWN_ACCUM   = 2'd2;
  localparam logic [1:0] OWN_CONVERT = 2'd3;

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets; output valids take the core reset on an edge, everything else asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_smp_n;
  logic rst_core_in_smp_n;
  logic smp_reset_sync_n;
  logic rst_sample_side_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_smp_n)
  );

  reset_sync u_rst_core_in_smp (
    .clk       (smp_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_in_smp_n)
  );

  sync_2ff #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_smp_rst_in_core (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (smp_rst_n),
    .q     (smp_reset_sync_n)
  );

  assign rst_sample_side_n = rst_smp_n & rst_core_in_smp_n;

  // soft-decision bus
  soft_pipe u_soft_pipe (
    .clk       (core_clk),
    .test_mode (test_mode),
    .in_valid  (soft_in_valid),
    .in_data   (soft_in_data),
    .out_valid (soft_out_valid),
    .out_data  (soft_out_data)
  );

  // sample input and FIFO
  logic        smp_wr_valid;
  logic [48:0] smp_wr_word;
  logic        smp_wr_full;
  logic        fifo_rd_en;
  logic        fifo_rd_hold;
  logic        fifo_empty;
  logic [48:0] fifo_word;

  smp_input u_smp_input (
    .clk           (smp_clk),
    .rst_n         (rst_sample_side_n),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_marker (sample_marker),
    .sample_h_i    (sample_h_i),
    .sample_h_q    (sample_h_q),
    .sample_v_i    (sample_v_i),
    .sample_v_q    (sample_v_q),
    .wr_valid      (smp_wr_valid),
    .wr_word       (smp_wr_word),
    .wr_full       (smp_wr_full)
  );

  smp_fifo u_smp_fifo (
    .wr_clk    (smp_clk),
    .wr_rst_n  (rst_sample_side_n),
    .wr_valid  (smp_wr_valid),
    .wr_word   (smp_wr_word),
    .wr_full   (smp_wr_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (rst_core_n),
    .rd_hold   (fifo_rd_hold),
    .rd_en     (fifo_rd_en),
    .rd_empty  (fifo_empty),
    .rd_word   (fifo_word),
    .test_mode (test_mode)
  );

  // sequencer and configuration
  logic        start_cmd;
  logic        abort_cmd;
  logic [3:0]  blocks_cfg;
  logic [3:0]  forget_cfg;
  logic [22:0] lambda_cfg;
  logic [2:0]  seq_state;
  logic        seq_busy;
  logic        seq_done;
  logic [3:0]  blocks_done;
  logic [3:0]  pair_owner;
  logic        accept_en;
  logic [1:0]  pair_free;
  logic        abort_capture;
  logic        abort_fft;
  logic        abort_acc;
  logic        abort_solver;
  logic        abort_convert;
  logic        block_done;
  logic        block_pair;
  logic        block_flag0;
  logic        overrun;
  logic        overrun_in_run;
  logic        sample_reset_drop;
  logic        fft_start;
  logic        fft_pair;
  logic        fft_inverse;
  logic        fft_linked;
  logic        fft_flag0_h;
  logic        fft_flag0_v;
  logic        fft_done;
  logic [3:0]  fft_exp_h;
  logic [3:0]  fft_exp_v;
  logic        acc_start;
  logic        acc_pair;
  logic        acc_solving;
  logic        wt_solving;
  logic        acc_first;
  logic [3:0]  acc_exp_b;
  logic [3:0]  acc_exp_0;
  logic [3:0]  acc_forget;
  logic        acc_done;
  logic        solve_start;
  logic [22:0] solve_lambda;
  logic        solve_done;
  logic        copy_start;
  logic        copy_done;
  logic        copy_flag0_h0;
  logic        copy_flag0_v0;
  logic        copy_flag0_h1;
  logic        copy_flag0_v1;
  logic        unload_start;
  logic        unload_done;
  logic [3:0]  exp_block0;
  logic [3:0]  exp_hh;
  logic [3:0]  exp_hv;
  logic [3:0]  exp_vh;
  logic [3:0]  exp_vv;

  // capture decides on a marker before the sequencer has counted the run's last block
  assign overrun_in_run = overrun & accept_en;

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .test_mode          (test_mode),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_ready      (cfg_out_ready),
    .start_cmd          (start_cmd),
    .abort_cmd          (abort_cmd),
    .blocks_cfg         (blocks_cfg),
    .forget_cfg         (forget_cfg),
    .lambda_cfg         (lambda_cfg),
    .state              (seq_state),
    .busy               (seq_busy),
    .done               (seq_done),
    .blocks_done        (blocks_done),
    .overrun_event      (overrun_in_run),
    .sample_reset_event (sample_reset_drop),
    .exp_block0         (exp_block0),
    .exp_hh             (exp_hh),
    .exp_hv             (exp_hv),
    .exp_vh             (exp_vh),
    .exp_vv             (exp_vv)
  );

  sequencer u_seq (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .start_cmd     (start_cmd),
    .abort_cmd     (abort_cmd),
    .blocks_cfg    (blocks_cfg),
    .forget_cfg    (forget_cfg),
    .lambda_cfg    (lambda_cfg),
    .state         (seq_state),
    .busy          (seq_busy),
    .done          (seq_done),
    .blocks_done   (blocks_done),
    .pair_owner    (pair_owner),
    .accept_en     (accept_en),
    .pair_free     (pair_free),
    .abort_capture (abort_capture),
    .abort_fft     (abort_fft),
    .abort_acc     (abort_acc),
    .abort_solver  (abort_solver),
    .abort_convert (abort_convert),
    .block_done    (block_done),
    .block_pair    (block_pair),
    .block_flag0   (block_flag0),
    .fft_start     (fft_start),
    .fft_pair      (fft_pair),
    .fft_inverse   (fft_inverse),
    .fft_linked    (fft_linked),
    .fft_flag0_h   (fft_flag0_h),
    .fft_flag0_v   (fft_flag0_v),
    .fft_done      (fft_done),
    .fft_exp_h     (fft_exp_h),
    .fft_exp_v     (fft_exp_v),
    .acc_start     (acc_start),
    .acc_pair      (acc_pair),
    .acc_solving   (acc_solving),
    .wt_solving    (wt_solving),
    .acc_first     (acc_first),
    .acc_exp_b     (acc_exp_b),
    .acc_exp_0     (acc_exp_0),
    .acc_forget    (acc_forget),
    .acc_done      (acc_done),
    .solve_start   (solve_start),
    .solve_lambda  (solve_lambda),
    .solve_done    (solve_done),
    .copy_start    (copy_start),
    .copy_done     (copy_done),
    .copy_flag0_h0 (copy_flag0_h0),
    .copy_flag0_v0 (copy_flag0_v0),
    .copy_flag0_h1 (copy_flag0_h1),
    .copy_flag0_v1 (copy_flag0_v1),
    .unload_start  (unload_start),
    .unload_done   (unload_done),
    .exp_block0    (exp_block0),
    .exp_hh        (exp_hh),
    .exp_hv        (exp_hv),
    .exp_vh        (exp_vh),
    .exp_vv        (exp_vv)
  );

  // capture
  logic        capture_we;
  logic [7:0]  capture_addr;
  logic [31:0] capture_h_wdata;
  logic [31:0] capture_v_wdata;
  logic        capture_pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        block_start;
  /* verilator lint_on UNUSEDSIGNAL */

  capture u_capture (
    .clk               (core_clk),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .smp_reset_sync_n  (smp_reset_sync_n),
    .fifo_rd_en        (fifo_rd_en),
    .fifo_rd_hold      (fifo_rd_hold),
    .fifo_empty        (fifo_empty),
    .fifo_word         (fifo_word),
    .accept_en         (accept_en),
    .pair_free         (pair_free),
    .abort             (abort_capture),
    .cap_we            (capture_we),
    .cap_addr          (capture_addr),
    .cap_h_wdata       (capture_h_wdata),
    .cap_v_wdata       (capture_v_wdata),
    .cap_pair          (capture_pair),
    .block_done        (block_done),
    .block_pair        (block_pair),
    .block_flag0       (block_flag0),
    .block_start       (block_start),
    .overrun           (overrun),
    .sample_reset_drop (sample_reset_drop)
  );

  // capture RAM index: 0 h0, 1 v0, 2 h1, 3 v1
  logic        cap_a_en    [4];
  logic        cap_a_we    [4];
  logic [7:0]  cap_a_addr  [4];
  logic [31:0] cap_a_wdata [4];
  logic [31:0] cap_a_rdata [4];
  logic        cap_b_en    [4];
  logic        cap_b_we    [4];
  logic [7:0]  cap_b_addr  [4];
  logic [31:0] cap_b_wdata [4];
  logic [31:0] cap_b_rdata [4];

  // engine
  logic        fft_ha_en;
  logic        fft_ha_we;
  logic [7:0]  fft_ha_addr;
  logic [31:0] fft_ha_wdata;
  logic [31:0] fft_ha_rdata;
  logic        fft_hb_en;
  logic        fft_hb_we;
  logic [7:0]  fft_hb_addr;
  logic [31:0] fft_hb_wdata;
  logic [31:0] fft_hb_rdata;
  logic        fft_va_en;
  logic        fft_va_we;
  logic [7:0]  fft_va_addr;
  logic [31:0] fft_va_wdata;
  logic [31:0] fft_va_rdata;
  logic        fft_vb_en;
  logic        fft_vb_we;
  logic [7:0]  fft_vb_addr;
  logic [31:0] fft_vb_wdata;
  logic [31:0] fft_vb_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fft_busy;
  logic        acc_busy;
  logic        solve_busy;
  logic        convert_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fft_ha_rdata = fft_pair ? cap_a_rdata[2] : cap_a_rdata[0];
  assign fft_hb_rdata = fft_pair ? cap_b_rdata[2] : cap_b_rdata[0];
  assign fft_va_rdata = fft_pair ? cap_a_rdata[3] : cap_a_rdata[1];
  assign fft_vb_rdata = fft_pair ? cap_b_rdata[3] : cap_b_rdata[1];

  fft_engine u_fft (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .start     (fft_start),
    .inverse   (fft_inverse),
    .linked    (fft_linked),
    .flag0_h   (fft_flag0_h),
    .flag0_v   (fft_flag0_v),
    .abort     (abort_fft),
    .busy      (fft_busy),
    .done      (fft_done),
    .exp_h     (fft_exp_h),
    .exp_v     (fft_exp_v),
    .ha_en     (fft_ha_en),
    .ha_we     (fft_ha_we),
    .ha_addr   (fft_ha_addr),
    .ha_wdata  (fft_ha_wdata),
    .ha_rdata  (fft_ha_rdata),
    .hb_en     (fft_hb_en),
    .hb_we     (fft_hb_we),
    .hb_addr   (fft_hb_addr),
    .hb_wdata  (fft_hb_wdata),
    .hb_rdata  (fft_hb_rdata),
    .va_en     (fft_va_en),
    .va_we     (fft_va_we),
    .va_addr   (fft_va_addr),
    .va_wdata  (fft_va_wdata),
    .va_rdata  (fft_va_rdata),
    .vb_en     (fft_vb_en),
    .vb_we     (fft_vb_we),
    .vb_addr   (fft_vb_addr),
    .vb_wdata  (fft_vb_wdata),
    .vb_rdata  (fft_vb_rdata)
  );

  // accumulator
  logic        acc_cap_en;
  logic [7:0]  acc_cap_addr;
  logic [31:0] acc_cap_h_rdata;
  logic [31:0] acc_cap_v_rdata;
  logic        accum_en;
  logic        accum_we;
  logic [7:0]  accum_addr;
  logic [47:0] acc_d_wdata;
  logic [47:0] acc_o_wdata;
  logic [47:0] acc_p0_wdata;
  logic [47:0] acc_p1_wdata;
  logic [47:0] acc_p2_wdata;
  logic [47:0] acc_p3_wdata;
  logic [47:0] acc_d_rdata;
  logic [47:0] acc_o_rdata;
  logic [47:0] acc_p0_rdata;
  logic [47:0] acc_p1_rdata;
  logic [47:0] acc_p2_rdata;
  logic [47:0] acc_p3_rdata;

  assign acc_cap_h_rdata = acc_pair ? cap_a_rdata[2] : cap_a_rdata[0];
  assign acc_cap_v_rdata = acc_pair ? cap_a_rdata[3] : cap_a_rdata[1];

  accumulator u_acc (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .start        (acc_start),
    .first        (acc_first),
    .exp_b        (acc_exp_b),
    .exp_0        (acc_exp_0),
    .forget       (acc_forget),
    .abort        (abort_acc),
    .busy         (acc_busy),
    .done         (acc_done),
    .cap_en       (acc_cap_en),
    .cap_addr     (acc_cap_addr),
    .cap_h_rdata  (acc_cap_h_rdata),
    .cap_v_rdata  (acc_cap_v_rdata),
    .acc_en       (accum_en),
    .acc_we       (accum_we),
    .acc_addr     (accum_addr),
    .acc_d_wdata  (acc_d_wdata),
    .acc_o_wdata  (acc_o_wdata),
    .acc_p0_wdata (acc_p0_wdata),
    .acc_p1_wdata (acc_p1_wdata),
    .acc_p2_wdata (acc_p2_wdata),
    .acc_p3_wdata (acc_p3_wdata),
    .acc_d_rdata  (acc_d_rdata),
    .acc_o_rdata  (acc_o_rdata),
    .acc_p0_rdata (acc_p0_rdata),
    .acc_p1_rdata (acc_p1_rdata),
    .acc_p2_rdata (acc_p2_rdata),
    .acc_p3_rdata (acc_p3_rdata)
  );

  // solver
  logic        solve_acc_en;
  logic [7:0]  solve_acc_addr;
  logic        solve_wt_en;
  logic        solve_wt_we;
  logic [7:0]  solve_wt_addr;
  logic [63:0] wt0_wdata;
  logic [63:0] wt1_wdata;

  solver #(
    .LANES (LANES)
  ) u_solver (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .start        (solve_start),
    .lambda       (solve_lambda),
    .abort        (abort_solver),
    .busy         (solve_busy),
    .done         (solve_done),
    .acc_en       (solve_acc_en),
    .acc_addr     (solve_acc_addr),
    .acc_d_rdata  (acc_d_rdata),
    .acc_o_rdata  (acc_o_rdata),
    .acc_p0_rdata (acc_p0_rdata),
    .acc_p1_rdata (acc_p1_rdata),
    .acc_p2_rdata (acc_p2_rdata),
    .acc_p3_rdata (acc_p3_rdata),
    .wt_en        (solve_wt_en),
    .wt_we        (solve_wt_we),
    .wt_addr      (solve_wt_addr),
    .wt0_wdata    (wt0_wdata),
    .wt1_wdata    (wt1_wdata)
  );

  // convert
  logic        convert_wt_en;
  logic [7:0]  convert_wt_addr;
  logic [63:0] wt0_rdata;
  logic [63:0] wt1_rdata;
  logic        convert_cap_en;
  logic        convert_cap_we;
  logic [7:0]  convert_cap_addr;
  logic [31:0] convert_cap_wdata [4];
  logic        convert_cap_b_en;
  logic [7:0]  convert_cap_b_addr;

  convert u_convert (
    .clk            (core_clk),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .copy_start     (copy_start),
    .copy_done      (copy_done),
    .flag0_h0       (copy_flag0_h0),
    .flag0_v0       (copy_flag0_v0),
    .flag0_h1       (copy_flag0_h1),
    .flag0_v1       (copy_flag0_v1),
    .unload_start   (unload_start),
    .exp_hh         (exp_hh),
    .exp_hv         (exp_hv),
    .exp_vh         (exp_vh),
    .exp_vv         (exp_vv),
    .abort_now      (abort_convert),
    .busy           (convert_busy),
    .unload_done    (unload_done),
    .wt_en          (convert_wt_en),
    .wt_addr        (convert_wt_addr),
    .wt0_rdata      (wt0_rdata),
    .wt1_rdata      (wt1_rdata),
    .cap_en         (convert_cap_en),
    .cap_we         (convert_cap_we),
    .cap_addr       (convert_cap_addr),
    .cap_h0_wdata   (convert_cap_wdata[0]),
    .cap_v0_wdata   (convert_cap_wdata[1]),
    .cap_h1_wdata   (convert_cap_wdata[2]),
    .cap_v1_wdata   (convert_cap_wdata[3]),
    .cap_h0_rdata   (cap_a_rdata[0]),
    .cap_v0_rdata   (cap_a_rdata[1]),
    .cap_h1_rdata   (cap_a_rdata[2]),
    .cap_v1_rdata   (cap_a_rdata[3]),
    .cap_b_en       (convert_cap_b_en),
    .cap_b_addr     (convert_cap_b_addr),
    .cap_h0_b_rdata (cap_b_rdata[0]),
    .cap_v0_b_rdata (cap_b_rdata[1]),
    .cap_h1_b_rdata (cap_b_rdata[2]),
    .cap_v1_b_rdata (cap_b_rdata[3]),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_ready      (tap_ready)
  );

  // capture RAM ports by the owner code of their pair
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cap_b_en[r]    = 1'b0;
      cap_b_we[r]    = 1'b0;
      cap_b_addr[r]  = (r % 2 == 0) ? fft_hb_addr : fft_vb_addr;
      cap_b_wdata[r] = (r % 2 == 0) ? fft_hb_wdata : fft_vb_wdata;
      case (pair_owner[2 * (r / 2) +: 2])
        OWN_CAPTURE: begin
          cap_a_en[r]    = capture_we & (capture_pair == 1'(r / 2));
          cap_a_we[r]    = 1'b1;
          cap_a_addr[r]  = capture_addr;
          cap_a_wdata[r] = (r % 2 == 0) ? capture_h_wdata : capture_v_wdata;
        end
        OWN_ENGINE: begin
          cap_a_en[r]    = (r % 2 == 0) ? fft_ha_en : fft_va_en;
          cap_a_we[r]    = (r % 2 == 0) ? fft_ha_we : fft_va_we;
          cap_a_addr[r]  = (r % 2 == 0) ? fft_ha_addr : fft_va_addr;
          cap_a_wdata[r] = (r % 2 == 0) ? fft_ha_wdata : fft_va_wdata;
          cap_b_en[r]    = (r % 2 == 0) ? fft_hb_en : fft_vb_en;
          cap_b_we[r]    = (r % 2 == 0) ? fft_hb_we : fft_vb_we;
        end
        OWN_ACCUM: begin
          cap_a_en[r]    = acc_cap_en;
          cap_a_we[r]    = 1'b0;
          cap_a_addr[r]  = acc_cap_addr;
          cap_a_wdata[r] = convert_cap_wdata[r];
        end
        OWN_CONVERT: begin
          cap_a_en[r]    = convert_cap_en;
          cap_a_we[r]    = convert_cap_we;
          cap_a_addr[r]  = convert_cap_addr;
          cap_a_wdata[r] = convert_cap_wdata[r];
          cap_b_en[r]    = convert_cap_b_en;
          cap_b_addr[r]  = convert_cap_b_addr;
        end
      endcase
    end
  end

  ram_2p_256x32 u_cap_h0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .a_en      (cap_a_en[0]),
    .a_we      (cap_a_we[0]),
    .a_addr    (cap_a_addr[0]),
    .a_wdata   (cap_a_wdata[0]),
    .a_rdata   (cap_a_rdata[0]),
    .b_en      (cap_b_en[0]),
    .b_we      (cap_b_we[0]),
    .b_addr    (cap_b_addr[0]),
    .b_wdata   (cap_b_wdata[0]),
    .b_rdata   (cap_b_rdata[0])
  );

  ram_2p_256x32 u_cap_v0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .a_en      (cap_a_en[1]),
    .a_we      (cap_a_we[1]),
    .a_addr    (cap_a_addr[1]),
    .a_wdata   (cap_a_wdata[1]),
    .a_rdata   (cap_a_rdata[1]),
    .b_en      (cap_b_en[1]),
    .b_we      (cap_b_we[1]),
    .b_addr    (cap_b_addr[1]),
    .b_wdata   (cap_b_wdata[1]),
    .b_rdata   (cap_b_rdata[1])
  );

  ram_2p_256x32 u_cap_h1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .a_en      (cap_a_en[2]),
    .a_we      (cap_a_we[2]),
    .a_addr    (cap_a_addr[2]),
    .a_wdata   (cap_a_wdata[2]),
    .a_rdata   (cap_a_rdata[2]),
    .b_en      (cap_b_en[2]),
    .b_we      (cap_b_we[2]),
    .b_addr    (cap_b_addr[2]),
    .b_wdata   (cap_b_wdata[2]),
    .b_rdata   (cap_b_rdata[2])
  );

  ram_2p_256x32 u_cap_v1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .a_en      (cap_a_en[3]),
    .a_we      (cap_a_we[3]),
    .a_addr    (cap_a_addr[3]),
    .a_wdata   (cap_a_wdata[3]),
    .a_rdata   (cap_a_rdata[3]),
    .b_en      (cap_b_en[3]),
    .b_we      (cap_b_we[3]),
    .b_addr    (cap_b_addr[3]),
    .b_wdata   (cap_b_wdata[3]),
    .b_rdata   (cap_b_rdata[3])
  );

  // accumulator RAMs: the solver reads them in its state, the accumulator owns them otherwise
  logic       acc_ram_en;
  logic       acc_ram_we;
  logic [7:0] acc_ram_addr;

  assign acc_ram_en   = acc_solving ? solve_acc_en : accum_en;
  assign acc_ram_we   = ~acc_solving & accum_we;
  assign acc_ram_addr = acc_solving ? solve_acc_addr : accum_addr;

  ram_1p_256x48 u_acc_d (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_d_wdata),
    .rdata     (acc_d_rdata)
  );

  ram_1p_256x48 u_acc_o (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_o_wdata),
    .rdata     (acc_o_rdata)
  );

  ram_1p_256x48 u_acc_p0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_p0_wdata),
    .rdata     (acc_p0_rdata)
  );

  ram_1p_256x48 u_acc_p1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_p1_wdata),
    .rdata     (acc_p1_rdata)
  );

  ram_1p_256x48 u_acc_p2 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_p2_wdata),
    .rdata     (acc_p2_rdata)
  );

  ram_1p_256x48 u_acc_p3 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (acc_ram_en),
    .we        (acc_ram_we),
    .addr      (acc_ram_addr),
    .wdata     (acc_p3_wdata),
    .rdata     (acc_p3_rdata)
  );

  // weight RAMs: solver writes in its state, convert reads otherwise
  logic       wt_ram_en;
  logic       wt_ram_we;
  logic [7:0] wt_ram_addr;

  assign wt_ram_en   = wt_solving ? solve_wt_en : convert_wt_en;
  assign wt_ram_we   = wt_solving & solve_wt_we;
  assign wt_ram_addr = wt_solving ? solve_wt_addr : convert_wt_addr;

  ram_1p_256x64 u_wt_0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (wt_ram_en),
    .we        (wt_ram_we),
    .addr      (wt_ram_addr),
    .wdata     (wt0_wdata),
    .rdata     (wt0_rdata)
  );

  ram_1p_256x64 u_wt_1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .en        (wt_ram_en),
    .we        (wt_ram_we),
    .addr      (wt_ram_addr),
    .wdata     (wt1_wdata),
    .rdata     (wt1_rdata)
  );

endmodule
