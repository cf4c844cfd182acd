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

  logic        reset_wake_q;
  logic        gclk;
  logic        busy_q;
  logic        done_q;
  logic        first_q;
  logic        cap_en_q;
  logic [7:0]  cap_addr_q;
  logic [11:1] stage_q;
  logic        acc_en_q;
  logic        acc_we_q;
  logic [7:0]  acc_addr_q;
  logic [7:0]  read_bin_q;
  logic [7:0]  write_bin_q;
  logic        last_write;

  // the gate also opens in reset, so that event-driven simulation resets every register

  // the gate stays open through reset and one cycle after, from a local flop,
  // so that the synchronized reset's wide fan-out is not on the gate's enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wake_q <= 1'b1;
    end else begin
      reset_wake_q <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (busy_q | start | reset_wake_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  assign last_write = acc_en_q & acc_we_q & (acc_addr_q == 8'hff);

  // a bin's capture read is requested in cycle T and stage_q[k] is high in T + k.
  // each stage takes half 0 of the bin (R_HH, R_VV, P_HH, P_HV) and then half 1
  // (R_HV, P_VH, P_VV), so reads (odd k) and writes (even k) of the single-port
  // RAMs alternate.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      first_q     <= 1'b0;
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
      cap_en_q    <= 1'b1;
      cap_addr_q  <= '0;
      stage_q     <= '0;
      read_bin_q  <= '0;
      write_bin_q <= '0;
    end else begin
      stage_q <= {stage_q[10:1], cap_en_q};

      // capture reads every other cycle
      if (cap_en_q) begin
        cap_en_q <= 1'b0;
      end else if (cap_addr_q != 8'hff) begin
        cap_en_q   <= 1'b1;
        cap_addr_q <= cap_addr_q + 8'd1;
      end

      // accumulator reads in T + 5, writes in T + 12
      acc_en_q <= (stage_q[4] & ~first_q) | stage_q[11];
      acc_we_q <= stage_q[11];
      if (stage_q[11]) begin
        acc_addr_q  <= write_bin_q;
        write_bin_q <= write_bin_q + 8'd1;
      end else begin
        acc_addr_q <= read_bin_q;
      end
      if (stage_q[4] & ~first_q) begin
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

  // block settings, one copy per lane; the copies load in a chain so that
  // synthesis does not merge them back into one register
  logic [5:0] r_shift_q [2];
  logic [4:0] p_shift_q [4];
  logic [3:0] forget_q [6];
  logic       clear_q [6];

  always_ff @(posedge gclk) begin
    if (start) begin
      // 16 - 2d and 8 - d with d = exp_b - exp_0, both 0 or more for d in -8 to 8
      r_shift_q[0] <= 6'(7'd16 + {2'b00, exp_0, 1'b0} - {2'b00, exp_b, 1'b0});
      p_shift_q[0] <= 5'(6'd8 + {2'b00, exp_0} - {2'b00, exp_b});
      forget_q[0]  <= forget;
      clear_q[0]   <= first;
    end
    r_shift_q[1] <= r_shift_q[0];
    for (int j = 1; j < 4; j++) begin
      p_shift_q[j] <= p_shift_q[j - 1];
    end
    for (int j = 1; j < 6; j++) begin
      forget_q[j] <= forget_q[j - 1];
      clear_q[j]  <= clear_q[j - 1];
    end
  end

  // half selects, high in half 1 (load_low_q in half 0). bins follow every
  // second cycle, so each copy toggles on its own and is only aligned by start.
  logic operand_half_q [4];
  logic negate_q [4];
  logic old_half_q [6];
  logic load_low_q [6];
  logic load_high_q [6];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      operand_half_q[j] <= ~start & ~operand_half_q[j];
    end
    for (int j = 0; j < 4; j++) begin
      negate_q[j] <= ~start & ~negate_q[j];
    end
    for (int j = 0; j < 6; j++) begin
      old_half_q[j]  <= start | ~old_half_q[j];
      load_low_q[j]  <= start | ~load_low_q[j];
      load_high_q[j] <= ~start & ~load_high_q[j];
    end
  end

  // preamble signs of bin bitrev(a), used in T + 6 and T + 7
  logic [7:0] sym_bin;
  logic [3:0] sym_rom;
  logic [3:0] sym_q [4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sym_bin[i] = cap_addr_q[7 - i];
    end
  end

  preamble_rom u_preamble (
    .bin   (sym_bin),
    .signs (sym_rom)
  );

  always_ff @(posedge gclk) begin
    sym_q[0] <= sym_rom;
    if (stage_q[2]) begin
      sym_q[1] <= sym_q[0];
    end
    if (stage_q[4]) begin
      sym_q[2] <= sym_q[1];
    end
    if (stage_q[5]) begin
      sym_q[3] <= sym_q[2];
    end
  end

  // operands from the read data of T + 2 (half 0) and T + 3 (half 1)
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic signed [15:0] a_q [4];
  logic signed [15:0] b_q [4];

  assign h_re = cap_h_rdata[31:16];
  assign h_im = cap_h_rdata[15:0];
  assign v_re = cap_v_rdata[31:16];
  assign v_im = cap_v_rdata[15:0];

  always_ff @(posedge gclk) begin
    a_q[2] <= v_re;
    a_q[3] <= v_im;
    if (operand_half_q[0]) begin
      a_q[0] <= v_re;
      b_q[0] <= h_re;
    end else begin
      a_q[0] <= h_re;
      b_q[0] <= h_re;
    end
    if (operand_half_q[1]) begin
      a_q[1] <= v_im;
      b_q[1] <= h_im;
    end else begin
      a_q[1] <= h_im;
      b_q[1] <= h_im;
    end
    if (operand_half_q[2]) begin
      b_q[2] <= h_im;
    end else begin
      b_q[2] <= v_re;
    end
    if (operand_half_q[3]) begin
      b_q[3] <= h_re;
    end else begin
      b_q[3] <= v_im;
    end
  end

  // products in carry-save form, modulo 2^33. baugh-wooley rows (one per bit
  // of b, sign bits inverted, the last row for -a) and their constant are
  // reduced by full adders, three rows into two, to a sum and a carry row.
  logic [32:0] row [4][47];
  logic [32:0] product_sum_q [4];
  logic [32:0] product_carry_q [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 15; r++) begin
        row[j][r] = 33'({~(b_q[j][r] & a_q[j][15]), a_q[j][14:0] & {15{b_q[j][r]}}}) << r;
      end
      row[j][15] = 33'({b_q[j][15] & a_q[j][15], ~(a_q[j][14:0] & {15{b_q[j][15]}})}) << 15;
      row[j][16] = 33'h1_8001_0000;
      for (int c = 0; c < 15; c++) begin
        row[j][17 + 2 * c] = row[j][3 * c] ^ row[j][3 * c + 1] ^ row[j][3 * c + 2];
        row[j][18 + 2 * c] = ((row[j][3 * c] & row[j][3 * c + 1])
                            | (row[j][3 * c] & row[j][3 * c + 2])
                            | (row[j][3 * c + 1] & row[j][3 * c + 2])) << 1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      product_sum_q[j]   <= row[j][45];
      product_carry_q[j] <= row[j][46];
    end
  end

  // sums of two products, the second one negated in half 1 (the free low
  // bits of both carry rows add the two ones); the carry propagate add is
  // split at bit 14
  logic [32:0] pair_in [2][4];
  logic [32:0] pair_mid_sum [2];
  logic [32:0] pair_mid_carry [2];
  logic [32:0] pair_sum [2];
  logic [32:0] pair_carry [2];
  logic [14:0] pair_low [2];
  logic [14:0] pair_low_q [2];
  logic [18:0] pair_high_sum_q [2];
  logic [18:0] pair_high_carry_q [2];
  logic signed [32:0] s_q [2];

  always_comb begin
    pair_in[0][0] = product_sum_q[0];
    pair_in[0][1] = product_carry_q[0];
    pair_in[0][2] = product_sum_q[1];
    pair_in[0][3] = product_carry_q[1];
    pair_in[1][0] = product_sum_q[2];
    pair_in[1][1] = product_carry_q[2];
    pair_in[1][2] = product_sum_q[3] ^ {{17{negate_q[1]}}, {16{negate_q[0]}}};
    pair_in[1][3] = product_carry_q[3] ^ {{17{negate_q[3]}}, {16{negate_q[2]}}};
    for (int p = 0; p < 2; p++) begin
      pair_mid_sum[p] = pair_in[p][0] ^ pair_in[p][1] ^ pair_in[p][2];
      pair_mid_carry[p] = {(pair_in[p][0][31:0] & pair_in[p][1][31:0])
                         | (pair_in[p][0][31:0] & pair_in[p][2][31:0])
                         | (pair_in[p][1][31:0] & pair_in[p][2][31:0]), negate_q[0] & (p == 1)};
      pair_sum[p] = pair_mid_sum[p] ^ pair_mid_carry[p] ^ pair_in[p][3];
      pair_carry[p] = {(pair_mid_sum[p][31:0] & pair_mid_carry[p][31:0])
                     | (pair_mid_sum[p][31:0] & pair_in[p][3][31:0])
                     | (pair_mid_carry[p][31:0] & pair_in[p][3][31:0]), negate_q[2] & (p == 1)};
      pair_low[p] = {1'b0, pair_sum[p][13:0]} + {1'b0, pair_carry[p][13:0]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      pair_low_q[p]        <= pair_low[p];
      pair_high_sum_q[p]   <= pair_sum[p][32:14];
      pair_high_carry_q[p] <= pair_carry[p][32:14];
      s_q[p] <= {pair_high_sum_q[p] + pair_high_carry_q[p] + 19'(pair_low_q[p][14]),
                 pair_low_q[p][13:0]};
    end
  end

  // P of X against both preambles, (Xr sI + Xi sQ, Xi sI - Xr sQ) with a set
  // sign bit meaning -1. every component is one of re + im, re - im, im - re
  // and -re - im, each formed as x + y + k in carry-save form first.
  logic signed [15:0] re_q [2];
  logic signed [15:0] im_q [2];
  logic [17:0]        term_x [4];
  logic [17:0]        term_y [4];
  logic [17:0]        term_k [4];
  logic [17:0]        term_sum [4];
  logic [17:0]        term_carry [4];
  logic signed [17:0] term_q [4];
  logic signed [17:0] p_select [4];

  always_ff @(posedge gclk) begin
    re_q[0] <= a_q[0];
    im_q[0] <= a_q[1];
    re_q[1] <= re_q[0];
    im_q[1] <= im_q[0];
  end

  always_comb begin
    term_x[0] = 18'(re_q[1]);
    term_y[0] = 18'(im_q[1]);
    term_k[0] = 18'd0;
    term_x[1] = 18'(re_q[1]);
    term_y[1] = ~18'(im_q[1]);
    term_k[1] = 18'd1;
    term_x[2] = ~18'(re_q[1]);
    term_y[2] = 18'(im_q[1]);
    term_k[2] = 18'd1;
    term_x[3] = ~18'(re_q[1]);
    term_y[3] = ~18'(im_q[1]);
    term_k[3] = 18'd2;
    for (int t = 0; t < 4; t++) begin
      term_sum[t] = term_x[t] ^ term_y[t] ^ term_k[t];
      term_carry[t] = {(term_x[t][16:0] & term_y[t][16:0])
                     | (term_x[t][16:0] & term_k[t][16:0])
                     | (term_y[t][16:0] & term_k[t][16:0]), 1'b0};
    end
  end

  always_ff @(posedge gclk) begin
    for (int t = 0; t < 4; t++) begin
      term_q[t] <= term_sum[t] + term_carry[t];
    end
  end

  // term_q: 0 re + im, 1 re - im, 2 im - re, 3 -re - im
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      case ({sym_q[3][2 * j], sym_q[3][2 * j + 1]})
        2'b00: begin
          p_select[2 * j]     = term_q[0];
          p_select[2 * j + 1] = term_q[2];
        end
        2'b01: begin
          p_select[2 * j]     = term_q[1];
          p_select[2 * j + 1] = term_q[0];
        end
        2'b10: begin
          p_select[2 * j]     = term_q[2];
          p_select[2 * j + 1] = term_q[3];
        end
        default: begin
          p_select[2 * j]     = term_q[3];
          p_select[2 * j + 1] = term_q[1];
        end
      endcase
    end
  end

  // alignment to the first block: R by 2d - 10, P by d, then saturation
  logic signed [38:0] r_wide [2];
  logic signed [38:0] r_shifted_q [2];
  logic signed [25:0] p_wide [4];
  logic signed [25:0] p_shifted_q [4];
  logic signed [23:0] n_next [6];
  logic signed [23:0] n_q [6];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      r_wide[j] = {s_q[j], 6'b000000};
    end
    for (int j = 0; j < 4; j++) begin
      p_wide[j] = {p_select[j], 8'h00};
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 2; j++) begin
      r_shifted_q[j] <= r_wide[j] >>> r_shift_q[j];
    end
    for (int j = 0; j < 4; j++) begin
      p_shifted_q[j] <= p_wide[j] >>> p_shift_q[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (r_shifted_q[j][38:23] == {16{r_shifted_q[j][38]}}) begin
        n_next[j] = r_shifted_q[j][23:0];
      end else begin
        n_next[j] = {r_shifted_q[j][38], {23{~r_shifted_q[j][38]}}};
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (p_shifted_q[j][25:23] == {3{p_shifted_q[j][25]}}) begin
        n_next[j + 2] = p_shifted_q[j][23:0];
      end else begin
        n_next[j + 2] = {p_shifted_q[j][25], {23{~p_shifted_q[j][25]}}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      n_q[j] <= n_next[j];
    end
  end

  // stored words, read in T + 5, seen in T + 7 (half 0) and T + 8 (half 1);
  // zero for the first block
  logic signed [23:0] old [6];
  logic signed [23:0] old_q [6];
  logic signed [23:0] old_shifted_q [6];

  always_comb begin
    old[0] = old_half_q[0] ? acc_o_rdata[47:24] : acc_d_rdata[47:24];
    old[1] = old_half_q[1] ? acc_o_rdata[23:0] : acc_d_rdata[23:0];
    old[2] = old_half_q[2] ? acc_p2_rdata[47:24] : acc_p0_rdata[47:24];
    old[3] = old_half_q[3] ? acc_p2_rdata[23:0] : acc_p0_rdata[23:0];
    old[4] = old_half_q[4] ? acc_p3_rdata[47:24] : acc_p1_rdata[47:24];
    old[5] = old_half_q[5] ? acc_p3_rdata[23:0] : acc_p1_rdata[23:0];
    for (int j = 0; j < 6; j++) begin
      if (clear_q[j]) begin
        old[j] = '0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      old_q[j]         <= old[j];
      old_shifted_q[j] <= old[j] >>> forget_q[j];
    end
  end

  // A - rsh(A, k) + n in carry-save form, added in two halves of 13 bits
  logic [25:0] add_old [6];
  logic [25:0] add_shifted [6];
  logic [25:0] add_new [6];
  logic [25:0] new_sum [6];
  logic [25:0] new_carry [6];
  logic [13:0] new_low [6];
  logic [13:0] new_low_q [6];
  logic [12:0] new_high_sum_q [6];
  logic [12:0] new_high_carry_q [6];
  logic [25:0] sum_q [6];
  logic [23:0] w [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      add_old[j]     = 26'(old_q[j]);
      add_shifted[j] = ~26'(old_shifted_q[j]);
      add_new[j]     = 26'(n_q[j]);
      new_sum[j] = add_old[j] ^ add_shifted[j] ^ add_new[j];
      new_carry[j] = {(add_old[j][24:0] & add_shifted[j][24:0])
                    | (add_old[j][24:0] & add_new[j][24:0])
                    | (add_shifted[j][24:0] & add_new[j][24:0]), 1'b1};
      new_low[j] = {1'b0, new_sum[j][12:0]} + {1'b0, new_carry[j][12:0]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      new_low_q[j]        <= new_low[j];
      new_high_sum_q[j]   <= new_sum[j][25:13];
      new_high_carry_q[j] <= new_carry[j][25:13];
      sum_q[j] <= {new_high_sum_q[j] + new_high_carry_q[j] + 13'(new_low_q[j][13]),
                   new_low_q[j][12:0]};
    end
  end

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (sum_q[j][25:23] == {3{sum_q[j][25]}}) begin
        w[j] = sum_q[j][23:0];
      end else begin
        w[j] = {sum_q[j][25], {23{~sum_q[j][25]}}};
      end
    end
  end

  // write words, half 0 loaded at the end of T + 10 and half 1 at the end of T + 11
  always_ff @(posedge gclk) begin
    if (load_low_q[0]) begin
      acc_d_wdata[47:24] <= w[0];
    end
    if (load_low_q[1]) begin
      acc_d_wdata[23:0] <= w[1];
    end
    if (load_low_q[2]) begin
      acc_p0_wdata[47:24] <= w[2];
    end
    if (load_low_q[3]) begin
      acc_p0_wdata[23:0] <= w[3];
    end
    if (load_low_q[4]) begin
      acc_p1_wdata[47:24] <= w[4];
    end
    if (load_low_q[5]) begin
      acc_p1_wdata[23:0] <= w[5];
    end
    if (load_high_q[0]) begin
      acc_o_wdata[47:24] <= w[0];
    end
    if (load_high_q[1]) begin
      acc_o_wdata[23:0] <= w[1];
    end
    if (load_high_q[2]) begin
      acc_p2_wdata[47:24] <= w[2];
    end
    if (load_high_q[3]) begin
      acc_p2_wdata[23:0] <= w[3];
    end
    if (load_high_q[4]) begin
      acc_p3_wdata[47:24] <= w[4];
    end
    if (load_high_q[5]) begin
      acc_p3_wdata[23:0] <= w[5];
    end
  end

endmodule
