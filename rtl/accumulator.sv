module accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        first,
  input  logic [3:0]  exp_b,
  input  logic [3:0]  exp_0,
  input  logic [3:0]  forget,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic        cap_en,
  output logic [7:0]  cap_addr,
  input  logic [31:0] cap_h_rdata,
  input  logic [31:0] cap_v_rdata,
  output logic        acc_en,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [47:0] acc_d_wdata,
  output logic [47:0] acc_o_wdata,
  output logic [47:0] acc_p0_wdata,
  output logic [47:0] acc_p1_wdata,
  output logic [47:0] acc_p2_wdata,
  output logic [47:0] acc_p3_wdata,
  input  logic [47:0] acc_d_rdata,
  input  logic [47:0] acc_o_rdata,
  input  logic [47:0] acc_p0_rdata,
  input  logic [47:0] acc_p1_rdata,
  input  logic [47:0] acc_p2_rdata,
  input  logic [47:0] acc_p3_rdata
);

  logic        gclk;
  logic        busy_q;
  logic        done_q;
  logic        first_q;
  logic [3:0]  forget_q;
  logic [5:0]  r_shift_q;
  logic [4:0]  p_shift_q;
  logic        cap_en_q;
  logic [7:0]  cap_addr_q;
  logic [8:1]  stage_q;
  logic        acc_en_q;
  logic        acc_we_q;
  logic [7:0]  acc_addr_q;
  logic [7:0]  read_bin_q;
  logic [7:0]  write_bin_q;
  logic        last_write;

  // the gate also opens in reset, so that event-driven simulation resets every register
  clock_gate u_gate (
    .clk     (clk),
    .en      (busy_q | start | ~rst_n),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  assign last_write = acc_en_q & acc_we_q & (acc_addr_q == 8'hff);

  // a bin's capture read is requested in cycle T and stage_q[k] is high in T + k.
  // each stage takes half 0 of the bin (R_HH, R_VV, P_HH, P_HV) and then half 1
  // (R_HV, P_VH, P_VV), so reads and writes of the single-port RAMs alternate.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      first_q     <= 1'b0;
      forget_q    <= '0;
      r_shift_q   <= '0;
      p_shift_q   <= '0;
      cap_en_q    <= 1'b0;
      cap_addr_q  <= '0;
      stage_q     <= '0;
      acc_en_q    <= 1'b0;
      acc_we_q    <= 1'b0;
      acc_addr_q  <= '0;
      read_bin_q  <= '0;
      write_bin_q <= '0;
    end else if (abort) begin
      busy_q   <= 1'b0;
      cap_en_q <= 1'b0;
      stage_q  <= '0;
      acc_en_q <= 1'b0;
      acc_we_q <= 1'b0;
    end else if (start) begin
      busy_q      <= 1'b1;
      first_q     <= first;
      forget_q    <= forget;
      // 16 - 2d and 8 - d with d = exp_b - exp_0, both 0 or more for d in -8 to 8
      r_shift_q   <= 6'(7'd16 + {2'b00, exp_0, 1'b0} - {2'b00, exp_b, 1'b0});
      p_shift_q   <= 5'(6'd8 + {2'b00, exp_0} - {2'b00, exp_b});
      cap_en_q    <= 1'b1;
      cap_addr_q  <= '0;
      stage_q     <= '0;
      read_bin_q  <= '0;
      write_bin_q <= '0;
    end else begin
      stage_q <= {stage_q[7:1], cap_en_q};

      // capture reads every other cycle
      if (cap_en_q) begin
        cap_en_q <= 1'b0;
      end else if (cap_addr_q != 8'hff) begin
        cap_en_q   <= 1'b1;
        cap_addr_q <= cap_addr_q + 8'd1;
      end

      // accumulator reads in T + 4, writes in T + 9
      acc_en_q <= (stage_q[3] & ~first_q) | stage_q[8];
      acc_we_q <= stage_q[8];
      if (stage_q[8]) begin
        acc_addr_q  <= write_bin_q;
        write_bin_q <= write_bin_q + 8'd1;
      end else begin
        acc_addr_q <= read_bin_q;
      end
      if (stage_q[3] & ~first_q) begin
        read_bin_q <= read_bin_q + 8'd1;
      end

      if (last_write) begin
        busy_q <= 1'b0;
      end
    end
  end

  // the done pulse ends after the gate has closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= last_write & ~abort;
    end
  end

  assign busy     = busy_q;
  assign done     = done_q;
  assign cap_en   = cap_en_q;
  assign cap_addr = cap_addr_q;
  assign acc_en   = acc_en_q;
  assign acc_we   = acc_we_q;
  assign acc_addr = acc_addr_q;

  // preamble signs of bin bitrev(a)
  logic [7:0] sym_bin;
  logic [3:0] sym_rom;
  logic [3:0] sym_q;
  logic [3:0] sym_m_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sym_bin[i] = cap_addr_q[7 - i];
    end
  end

  preamble_rom u_preamble (
    .bin   (sym_bin),
    .signs (sym_rom)
  );

  // operands, loaded from the read data of cycles T + 2 (half 0) and T + 3 (half 1)
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic signed [15:0] a0_q;
  logic signed [15:0] a1_q;
  logic signed [15:0] a2_q;
  logic signed [15:0] a3_q;
  logic signed [15:0] b0_q;
  logic signed [15:0] b1_q;
  logic signed [15:0] b2_q;
  logic signed [15:0] b3_q;

  assign h_re = cap_h_rdata[31:16];
  assign h_im = cap_h_rdata[15:0];
  assign v_re = cap_v_rdata[31:16];
  assign v_im = cap_v_rdata[15:0];

  always_ff @(posedge gclk) begin
    sym_q <= sym_rom;
    if (stage_q[2]) begin
      sym_m_q <= sym_q;
    end

    a2_q <= v_re;
    a3_q <= v_im;
    if (stage_q[3]) begin
      a0_q <= v_re;
      a1_q <= v_im;
      b0_q <= h_re;
      b1_q <= h_im;
      b2_q <= h_im;
      b3_q <= h_re;
    end else begin
      a0_q <= h_re;
      a1_q <= h_im;
      b0_q <= h_re;
      b1_q <= h_im;
      b2_q <= v_re;
      b3_q <= v_im;
    end
  end

  // partial products: squares in half 0, cross products in half 1, each split on b
  logic signed [8:0]  b_low [4];
  logic signed [7:0]  b_high [4];
  logic signed [15:0] a_op [4];
  logic signed [23:0] low_q [4];
  logic signed [23:0] high_q [4];
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic [3:0]         sym_p_q;

  assign a_op[0] = a0_q;
  assign a_op[1] = a1_q;
  assign a_op[2] = a2_q;
  assign a_op[3] = a3_q;

  assign b_low[0]  = {1'b0, b0_q[7:0]};
  assign b_low[1]  = {1'b0, b1_q[7:0]};
  assign b_low[2]  = {1'b0, b2_q[7:0]};
  assign b_low[3]  = {1'b0, b3_q[7:0]};
  assign b_high[0] = b0_q[15:8];
  assign b_high[1] = b1_q[15:8];
  assign b_high[2] = b2_q[15:8];
  assign b_high[3] = b3_q[15:8];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      low_q[j]  <= a_op[j] * b_low[j];
      high_q[j] <= a_op[j] * b_high[j];
    end
    re_q <= a0_q;
    im_q <= a1_q;
    if (stage_q[3]) begin
      sym_p_q <= sym_m_q;
    end
  end

  // products, and P of (re, im) against both preambles
  logic signed [31:0] m_q [4];
  logic signed [16:0] re_pos;
  logic signed [16:0] re_neg;
  logic signed [16:0] im_pos;
  logic signed [16:0] im_neg;
  logic signed [17:0] p_next [4];
  logic signed [17:0] pm_q [4];

  assign re_pos = 17'(re_q);
  assign re_neg = -17'(re_q);
  assign im_pos = 17'(im_q);
  assign im_neg = -17'(im_q);

  // (Xr sI + Xi sQ, Xi sI - Xr sQ), a set sign bit meaning -1
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      p_next[2 * j] = 18'(sym_p_q[2 * j] ? re_neg : re_pos)
                    + 18'(sym_p_q[2 * j + 1] ? im_neg : im_pos);
      p_next[2 * j + 1] = 18'(sym_p_q[2 * j] ? im_neg : im_pos)
                        + 18'(sym_p_q[2 * j + 1] ? re_pos : re_neg);
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      m_q[j]  <= {high_q[j], 8'h00} + 32'(low_q[j]);
      pm_q[j] <= p_next[j];
    end
  end

  // sums
  logic signed [32:0] s0_q;
  logic signed [32:0] s1_q;
  logic signed [17:0] ps_q [4];

  always_ff @(posedge gclk) begin
    s0_q <= 33'(m_q[0]) + 33'(m_q[1]);
    if (stage_q[6]) begin
      s1_q <= 33'(m_q[2]) - 33'(m_q[3]);
    end else begin
      s1_q <= 33'(m_q[2]) + 33'(m_q[3]);
    end
    for (int j = 0; j < 4; j++) begin
      ps_q[j] <= pm_q[j];
    end
  end

  // alignment to the first block: R by 2d - 10, P by d
  logic signed [38:0] r_wide [2];
  logic signed [38:0] r_shifted [2];
  logic signed [25:0] p_wide [4];
  logic signed [25:0] p_shifted [4];
  logic signed [23:0] n_next [6];
  logic signed [23:0] n_q [6];

  assign r_wide[0] = {s0_q, 6'b000000};
  assign r_wide[1] = {s1_q, 6'b000000};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      r_shifted[j] = r_wide[j] >>> r_shift_q;
      if (r_shifted[j][38:23] == {16{r_shifted[j][38]}}) begin
        n_next[j] = r_shifted[j][23:0];
      end else begin
        n_next[j] = {r_shifted[j][38], {23{~r_shifted[j][38]}}};
      end
    end
    for (int j = 0; j < 4; j++) begin
      p_wide[j] = {ps_q[j], 8'h00};
      p_shifted[j] = p_wide[j] >>> p_shift_q;
      if (p_shifted[j][25:23] == {3{p_shifted[j][25]}}) begin
        n_next[j + 2] = p_shifted[j][23:0];
      end else begin
        n_next[j + 2] = {p_shifted[j][25], {23{~p_shifted[j][25]}}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      n_q[j] <= n_next[j];
    end
  end

  // forgetting: A - rsh(A, k) of the stored words, zero for the first block
  logic signed [23:0] old [6];
  logic signed [24:0] g_q [6];

  always_comb begin
    if (stage_q[7]) begin
      old[0] = acc_o_rdata[47:24];
      old[1] = acc_o_rdata[23:0];
      old[2] = acc_p2_rdata[47:24];
      old[3] = acc_p2_rdata[23:0];
      old[4] = acc_p3_rdata[47:24];
      old[5] = acc_p3_rdata[23:0];
    end else begin
      old[0] = acc_d_rdata[47:24];
      old[1] = acc_d_rdata[23:0];
      old[2] = acc_p0_rdata[47:24];
      old[3] = acc_p0_rdata[23:0];
      old[4] = acc_p1_rdata[47:24];
      old[5] = acc_p1_rdata[23:0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      if (first_q) begin
        g_q[j] <= '0;
      end else begin
        g_q[j] <= 25'(old[j]) - 25'(old[j] >>> forget_q);
      end
    end
  end

  // new words, saturated, held for the write in T + 9
  logic signed [25:0] sum [6];
  logic [23:0]        w [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      sum[j] = 26'(g_q[j]) + 26'(n_q[j]);
      if (sum[j][25:23] == {3{sum[j][25]}}) begin
        w[j] = sum[j][23:0];
      end else begin
        w[j] = {sum[j][25], {23{~sum[j][25]}}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_q[7]) begin
      acc_d_wdata  <= {w[0], w[1]};
      acc_p0_wdata <= {w[2], w[3]};
      acc_p1_wdata <= {w[4], w[5]};
    end
    if (stage_q[8]) begin
      acc_o_wdata  <= {w[0], w[1]};
      acc_p2_wdata <= {w[2], w[3]};
      acc_p3_wdata <= {w[4], w[5]};
    end
  end

endmodule
