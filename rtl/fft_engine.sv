module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        inverse,
  input  logic        linked,
  input  logic        flag0_h,
  input  logic        flag0_v,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [3:0]  exp_h,
  output logic [3:0]  exp_v,
  output logic        ha_en,
  output logic        ha_we,
  output logic [7:0]  ha_addr,
  output logic [31:0] ha_wdata,
  input  logic [31:0] ha_rdata,
  output logic        hb_en,
  output logic        hb_we,
  output logic [7:0]  hb_addr,
  output logic [31:0] hb_wdata,
  input  logic [31:0] hb_rdata,
  output logic        va_en,
  output logic        va_we,
  output logic [7:0]  va_addr,
  output logic [31:0] va_wdata,
  input  logic [31:0] va_rdata,
  output logic        vb_en,
  output logic        vb_we,
  output logic [7:0]  vb_addr,
  output logic [31:0] vb_wdata,
  input  logic [31:0] vb_rdata
);

  // Butterfly n of a stage (H RAM for even n, V RAM for odd n, pair n / 2)
  // is read when cycle_q is n + 1 and written seven cycles later, so each RAM
  // reads on one parity and is written on the other. Stages start 262 cycles
  // apart, so a stage reads only after the previous one has written its last
  // word. Its scale bits are taken at the end of its cycle 2, after the last
  // words are flagged and before its first butterfly reaches the multiplier.

  localparam logic [8:0]  STAGE_LAST  = 9'd261;
  localparam logic [8:0]  FINAL_WRITE = 9'd263;
  localparam logic [8:0]  SCALE_TAKE  = 9'd2;
  // minus 2^17 at the weight of each of the 16 Booth rows, whose sign bits are inverted
  localparam logic [33:0] SIGN_FIX    = 34'h2_aaac_0000;

  logic        gclk;
  logic        busy_q;
  logic        done_q;
  logic        inverse_q;
  logic        linked_q;
  logic [2:0]  stage_q;
  logic [8:0]  cycle_q;
  logic [2:0]  wr_stage_q;
  logic [7:0]  wr_count_q;
  logic        g_h_q;
  logic        g_v_q;
  logic        big_h_q;
  logic        big_v_q;
  logic [3:0]  exp_h_q;
  logic [3:0]  exp_v_q;
  logic [6:0]  live_q;
  logic [6:0]  side_q;

  logic        ha_en_q;
  logic        ha_we_q;
  logic [7:0]  ha_addr_q;
  logic        hb_en_q;
  logic        hb_we_q;
  logic [7:0]  hb_addr_q;
  logic        va_en_q;
  logic        va_we_q;
  logic [7:0]  va_addr_q;
  logic        vb_en_q;
  logic        vb_we_q;
  logic [7:0]  vb_addr_q;

  logic [6:0]  tw_k_q;
  logic [6:0]  tw_sin_q;
  logic [6:0]  tw_cos_q;
  logic        tw_flip_q;
  logic [7:0]  c_one_q;
  logic [7:0]  c_two_q;
  logic [7:0]  c_neg_q;
  logic [7:0]  s_one_q;
  logic [7:0]  s_two_q;
  logic [7:0]  wi_neg_q;
  logic [7:0]  nwi_neg_q;

  logic [31:0] a_word_q;
  logic [31:0] b_word_q;
  logic [16:0] ur_q;
  logic [16:0] ui_q;
  logic [16:0] vr_q;
  logic [16:0] vi_q;
  logic [63:0] u_out_q;
  (* keep *) logic g_u_q;
  logic [31:0] u_hold_q;
  logic [3:0][33:0] tr_part_q;
  logic [3:0][33:0] ti_part_q;
  logic [38:0] tr_top_q;
  logic [38:0] ti_top_q;
  logic        g_part_q;
  logic        g_out_q;
  logic [31:0] wdata_a_q;
  logic [31:0] wdata_b_q;

  logic        reading;
  logic        rd_h;
  logic        rd_v;
  logic        wr_h;
  logic        wr_v;
  logic [7:0]  rd_addr;
  logic [7:0]  rd_span;
  logic [7:0]  wr_addr;
  logic [7:0]  wr_span;
  logic [6:0]  rd_k;
  logic        scale_take;
  logic        g_h_next;
  logic        g_v_next;
  logic        big_h_word;
  logic        big_v_word;
  logic [14:0] t_sin;
  logic [14:0] t_cos;
  logic [14:0] t_sin_q;
  logic [14:0] t_cos_q;
  logic [7:0]  cos_digits [3];
  logic [7:0]  sin_digits [3];
  logic [31:0] a_word;
  logic [31:0] b_word;
  logic        g_cur;
  logic [18:0][33:0] tr_rows;
  logic [18:0][33:0] ti_rows;
  logic [3:0][33:0] tr_part;
  logic [3:0][33:0] ti_part;

  clock_gate u_gate (
    .clk     (clk),
    .en      (busy_q | start),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // butterfly addresses: a zero inserted at bit 7 - stage, span 128 >> stage
  function automatic logic [7:0] lower_word(input logic [6:0] pair, input logic [2:0] stage);
    logic [6:0] low;
    low = 7'h7f >> stage;
    return {pair & ~low, 1'b0} | {1'b0, pair & low};
  endfunction

  function automatic logic [7:0] span(input logic [2:0] stage);
    return 8'h80 >> stage;
  endfunction

  // a component outside -8192 to 8191, from its top three bits
  function automatic logic outside(input logic [2:0] top);
    return (top != 3'b000) & (top != 3'b111);
  endfunction

  function automatic logic [15:0] round_half(input logic [16:0] x, input logic g);
    logic [17:0] r;
    logic [16:0] q;
    r = {x[16], x} + {17'd0, g};
    q = g ? r[17:1] : r[16:0];
    if (q[16] != q[15]) begin
      return q[16] ? 16'h8000 : 16'h7fff;
    end
    return q[15:0];
  endfunction

  function automatic logic [15:0] round_product(input logic [18:0] x, input logic g);
    logic [18:0] q;
    q = g ? {x[18], x[18:1]} : x;
    if (q[18:15] != {4{q[15]}}) begin
      return q[18] ? 16'h8000 : 16'h7fff;
    end
    return q[15:0];
  endfunction

  // radix-4 Booth digit of a positive 16-bit value: {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // partial product of a Booth digit, sign bit inverted for the sign-fix constant
  function automatic logic [17:0] booth_row(input logic [16:0] x, input logic one, input logic two,
                                            input logic neg);
    logic [17:0] pick;
    pick = ({18{one}} & {x[16], x}) | ({18{two}} & {x, 1'b0});
    pick = pick ^ {18{neg}};
    return {~pick[17], pick[16:0]};
  endfunction

  function automatic logic [33:0] csa_sum(input logic [33:0] x, input logic [33:0] y,
                                          input logic [33:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [33:0] csa_carry(input logic [33:0] x, input logic [33:0] y,
                                            input logic [33:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // 19 rows to 4: 13, 9, 6, 4
  function automatic logic [3:0][33:0] reduce(input logic [18:0][33:0] rows);
    logic [12:0][33:0] l1;
    logic [8:0][33:0]  l2;
    logic [5:0][33:0]  l3;
    logic [3:0][33:0]  l4;
    for (int n = 0; n < 6; n++) begin
      l1[2 * n]     = csa_sum(rows[3 * n], rows[3 * n + 1], rows[3 * n + 2]);
      l1[2 * n + 1] = csa_carry(rows[3 * n], rows[3 * n + 1], rows[3 * n + 2]);
    end
    l1[12] = rows[18];
    for (int n = 0; n < 4; n++) begin
      l2[2 * n]     = csa_sum(l1[3 * n], l1[3 * n + 1], l1[3 * n + 2]);
      l2[2 * n + 1] = csa_carry(l1[3 * n], l1[3 * n + 1], l1[3 * n + 2]);
    end
    l2[8] = l1[12];
    for (int n = 0; n < 3; n++) begin
      l3[2 * n]     = csa_sum(l2[3 * n], l2[3 * n + 1], l2[3 * n + 2]);
      l3[2 * n + 1] = csa_carry(l2[3 * n], l2[3 * n + 1], l2[3 * n + 2]);
    end
    for (int n = 0; n < 2; n++) begin
      l4[2 * n]     = csa_sum(l3[3 * n], l3[3 * n + 1], l3[3 * n + 2]);
      l4[2 * n + 1] = csa_carry(l3[3 * n], l3[3 * n + 1], l3[3 * n + 2]);
    end
    return l4;
  endfunction

  // 4 rows to 3 and 2, and the carry into bit 15 of their sum:
  // {sum[33:15], carry[33:15], carry into bit 15}
  function automatic logic [38:0] resolve(input logic [3:0][33:0] rows);
    logic [33:0] sum;
    logic [33:0] carry;
    logic [33:0] sum2;
    logic [33:0] carry2;
    logic [15:0] low;
    sum    = csa_sum(rows[0], rows[1], rows[2]);
    carry  = csa_carry(rows[0], rows[1], rows[2]);
    sum2   = csa_sum(sum, carry, rows[3]);
    carry2 = csa_carry(sum, carry, rows[3]);
    low    = {1'b0, sum2[14:0]} + {1'b0, carry2[14:0]};
    return {sum2[33:15], carry2[33:15], low[15]};
  endfunction

  // bits 33 to 15 of the two rows' sum
  function automatic logic [18:0] resolved_top(input logic [38:0] top);
    return top[38:20] + top[19:1] + 19'(top[0]);
  endfunction

  // control
  assign reading    = busy_q & ~cycle_q[8];
  assign rd_h       = reading & ~cycle_q[0];
  assign rd_v       = reading & cycle_q[0];
  assign wr_h       = live_q[6] & ~side_q[6];
  assign wr_v       = live_q[6] & side_q[6];
  assign scale_take = (cycle_q == SCALE_TAKE) & (stage_q != 3'd0);
  assign g_h_next   = big_h_q | (linked_q & big_v_q);
  assign g_v_next   = big_v_q | (linked_q & big_h_q);
  assign big_h_word = ha_en_q & ha_we_q & (outside(wdata_a_q[31:29]) | outside(wdata_a_q[15:13])
                    | outside(wdata_b_q[31:29]) | outside(wdata_b_q[15:13]));
  assign big_v_word = va_en_q & va_we_q & (outside(wdata_a_q[31:29]) | outside(wdata_a_q[15:13])
                    | outside(wdata_b_q[31:29]) | outside(wdata_b_q[15:13]));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      inverse_q  <= 1'b0;
      linked_q   <= 1'b0;
      stage_q    <= '0;
      cycle_q    <= '0;
      wr_stage_q <= '0;
      wr_count_q <= '0;
      g_h_q      <= 1'b0;
      g_v_q      <= 1'b0;
      big_h_q    <= 1'b0;
      big_v_q    <= 1'b0;
      exp_h_q    <= '0;
      exp_v_q    <= '0;
      live_q     <= '0;
      side_q     <= '0;
    end else if (abort) begin
      busy_q <= 1'b0;
      live_q <= '0;
    end else if (start) begin
      busy_q     <= 1'b1;
      inverse_q  <= inverse;
      linked_q   <= linked;
      stage_q    <= '0;
      cycle_q    <= '0;
      wr_stage_q <= '0;
      wr_count_q <= '0;
      g_h_q      <= flag0_h | (linked & flag0_v);
      g_v_q      <= flag0_v | (linked & flag0_h);
      big_h_q    <= 1'b0;
      big_v_q    <= 1'b0;
      exp_h_q    <= {3'd0, flag0_h | (linked & flag0_v)};
      exp_v_q    <= {3'd0, flag0_v | (linked & flag0_h)};
      live_q     <= '0;
    end else begin
      live_q <= {live_q[5:0], reading};
      side_q <= {side_q[5:0], cycle_q[0]};

      if (cycle_q == STAGE_LAST && stage_q != 3'd7) begin
        cycle_q <= '0;
        stage_q <= stage_q + 3'd1;
      end else begin
        cycle_q <= cycle_q + 9'd1;
      end
      if (cycle_q == FINAL_WRITE && stage_q == 3'd7) begin
        busy_q <= 1'b0;
      end

      if (live_q[6]) begin
        wr_count_q <= wr_count_q + 8'd1;
        if (wr_count_q == 8'hff) begin
          wr_stage_q <= wr_stage_q + 3'd1;
        end
      end

      // scale bits of the next stage from the words the last one wrote
      if (scale_take) begin
        g_h_q   <= g_h_next;
        g_v_q   <= g_v_next;
        exp_h_q <= exp_h_q + {3'd0, g_h_next};
        exp_v_q <= exp_v_q + {3'd0, g_v_next};
        big_h_q <= 1'b0;
        big_v_q <= 1'b0;
      end else begin
        big_h_q <= big_h_q | big_h_word;
        big_v_q <= big_v_q | big_v_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q & ~abort & ~start & (stage_q == 3'd7) & (cycle_q == FINAL_WRITE);
    end
  end

  // ram requests
  assign rd_addr = lower_word(cycle_q[7:1], stage_q);
  assign rd_span = span(stage_q);
  assign wr_addr = lower_word(wr_count_q[7:1], wr_stage_q);
  assign wr_span = span(wr_stage_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ha_en_q <= 1'b0;
      ha_we_q <= 1'b0;
      hb_en_q <= 1'b0;
      hb_we_q <= 1'b0;
      va_en_q <= 1'b0;
      va_we_q <= 1'b0;
      vb_en_q <= 1'b0;
      vb_we_q <= 1'b0;
    end else if (abort || start) begin
      ha_en_q <= 1'b0;
      hb_en_q <= 1'b0;
      va_en_q <= 1'b0;
      vb_en_q <= 1'b0;
    end else begin
      ha_en_q <= rd_h | wr_h;
      ha_we_q <= wr_h;
      hb_en_q <= rd_h | wr_h;
      hb_we_q <= wr_h;
      va_en_q <= rd_v | wr_v;
      va_we_q <= wr_v;
      vb_en_q <= rd_v | wr_v;
      vb_we_q <= wr_v;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_h) begin
      ha_addr_q <= rd_addr;
      hb_addr_q <= rd_addr | rd_span;
    end else if (wr_h) begin
      ha_addr_q <= wr_addr;
      hb_addr_q <= wr_addr | wr_span;
    end
    if (rd_v) begin
      va_addr_q <= rd_addr;
      vb_addr_q <= rd_addr | rd_span;
    end else if (wr_v) begin
      va_addr_q <= wr_addr;
      vb_addr_q <= wr_addr | wr_span;
    end
  end

  // twiddle: index with the H read, table position a cycle after the H
  // request, table value a cycle later, Booth digits with the H sum and
  // difference; each holds for the V butterfly too
  assign rd_k = 7'(cycle_q[7:1] << stage_q);

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      {cos_digits[2][d], cos_digits[1][d], cos_digits[0][d]} =
        booth_digit(3'({1'b0, t_cos_q, 1'b0} >> (2 * d)));
      {sin_digits[2][d], sin_digits[1][d], sin_digits[0][d]} =
        booth_digit(3'({1'b0, t_sin_q, 1'b0} >> (2 * d)));
    end
  end

  fft_twiddle_rom u_sin_rom (
    .index (tw_sin_q),
    .value (t_sin)
  );

  fft_twiddle_rom u_cos_rom (
    .index (tw_cos_q),
    .value (t_cos)
  );

  always_ff @(posedge gclk) begin
    if (rd_h) begin
      tw_k_q <= rd_k;
    end
    if (live_q[1] && !side_q[1]) begin
      if (tw_k_q[6] && tw_k_q != 7'd64) begin
        tw_sin_q  <= 7'd0 - tw_k_q;
        tw_cos_q  <= tw_k_q - 7'd64;
        tw_flip_q <= 1'b1;
      end else begin
        tw_sin_q  <= tw_k_q;
        tw_cos_q  <= 7'd64 - tw_k_q;
        tw_flip_q <= 1'b0;
      end
    end
    // the table values are registered a cycle before their Booth digits
    if (live_q[2] && !side_q[2]) begin
      t_sin_q <= t_sin;
      t_cos_q <= t_cos;
    end
    if (live_q[3] && !side_q[3]) begin
      c_one_q   <= cos_digits[0];
      c_two_q   <= cos_digits[1];
      c_neg_q   <= cos_digits[2] ^ {8{tw_flip_q}};
      s_one_q   <= sin_digits[0];
      s_two_q   <= sin_digits[1];
      wi_neg_q  <= sin_digits[2] ^ {8{~inverse_q}};
      nwi_neg_q <= sin_digits[2] ^ {8{inverse_q}};
    end
  end

  // offset 2: read words
  assign a_word = side_q[2] ? va_rdata : ha_rdata;
  assign b_word = side_q[2] ? vb_rdata : hb_rdata;

  always_ff @(posedge gclk) begin
    a_word_q <= a_word;
    b_word_q <= b_word;
  end

  // offset 3: sum and difference
  always_ff @(posedge gclk) begin
    ur_q <= {a_word_q[31], a_word_q[31:16]} + {b_word_q[31], b_word_q[31:16]};
    ui_q <= {a_word_q[15], a_word_q[15:0]} + {b_word_q[15], b_word_q[15:0]};
    vr_q <= {a_word_q[31], a_word_q[31:16]} - {b_word_q[31], b_word_q[31:16]};
    vi_q <= {a_word_q[15], a_word_q[15:0]} - {b_word_q[15], b_word_q[15:0]};
  end

  // offset 4: partial products, carry-save reduction to four rows
  // tr = vr C + vi (-Wi), ti = vr Wi + vi C, with the rounding half added
  assign g_cur = side_q[4] ? g_v_q : g_h_q;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      tr_rows[d]     = 34'(booth_row(vr_q, c_one_q[d], c_two_q[d], c_neg_q[d])) << (2 * d);
      tr_rows[d + 8] = 34'(booth_row(vi_q, s_one_q[d], s_two_q[d], nwi_neg_q[d])) << (2 * d);
      ti_rows[d]     = 34'(booth_row(vr_q, s_one_q[d], s_two_q[d], wi_neg_q[d])) << (2 * d);
      ti_rows[d + 8] = 34'(booth_row(vi_q, c_one_q[d], c_two_q[d], c_neg_q[d])) << (2 * d);
      if (d > 0) begin
        tr_rows[d]     = tr_rows[d] | (34'(c_neg_q[d - 1]) << (2 * d - 2));
        tr_rows[d + 8] = tr_rows[d + 8] | (34'(nwi_neg_q[d - 1]) << (2 * d - 2));
        ti_rows[d]     = ti_rows[d] | (34'(wi_neg_q[d - 1]) << (2 * d - 2));
        ti_rows[d + 8] = ti_rows[d + 8] | (34'(c_neg_q[d - 1]) << (2 * d - 2));
      end
    end
    tr_rows[16] = SIGN_FIX | (g_cur ? 34'h8000 : 34'h4000);
    tr_rows[17] = 34'(c_neg_q[7]) << 14;
    tr_rows[18] = 34'(nwi_neg_q[7]) << 14;
    ti_rows[16] = SIGN_FIX | (g_cur ? 34'h8000 : 34'h4000);
    ti_rows[17] = 34'(wi_neg_q[7]) << 14;
    ti_rows[18] = 34'(c_neg_q[7]) << 14;
    tr_part = reduce(tr_rows);
    ti_part = reduce(ti_rows);
  end

  always_ff @(posedge gclk) begin
    // both roundings of the upper output, selected by the scale bit next stage
    u_out_q   <= {round_half(ur_q, 1'b1), round_half(ur_q, 1'b0),
                  round_half(ui_q, 1'b1), round_half(ui_q, 1'b0)};
    g_u_q     <= g_cur;
    tr_part_q <= tr_part;
    ti_part_q <= ti_part;
    g_part_q  <= g_cur;
  end

  // offset 5: last carry-save levels and the low carry-propagate; the upper output's
  // rounding is chosen here, by a copy of the scale bit of its own
  always_ff @(posedge gclk) begin
    u_hold_q <= g_u_q ? {u_out_q[63:48], u_out_q[31:16]} : {u_out_q[47:32], u_out_q[15:0]};
    tr_top_q <= resolve(tr_part_q);
    ti_top_q <= resolve(ti_part_q);
    g_out_q  <= g_part_q;
  end

  // offset 6: high carry-propagate, scale, saturate
  always_ff @(posedge gclk) begin
    wdata_a_q <= u_hold_q;
    wdata_b_q <= {round_product(resolved_top(tr_top_q), g_out_q),
                  round_product(resolved_top(ti_top_q), g_out_q)};
  end

  assign busy     = busy_q;
  assign done     = done_q;
  assign exp_h    = exp_h_q;
  assign exp_v    = exp_v_q;
  assign ha_en    = ha_en_q;
  assign ha_we    = ha_we_q;
  assign ha_addr  = ha_addr_q;
  assign ha_wdata = wdata_a_q;
  assign hb_en    = hb_en_q;
  assign hb_we    = hb_we_q;
  assign hb_addr  = hb_addr_q;
  assign hb_wdata = wdata_b_q;
  assign va_en    = va_en_q;
  assign va_we    = va_we_q;
  assign va_addr  = va_addr_q;
  assign va_wdata = wdata_a_q;
  assign vb_en    = vb_en_q;
  assign vb_we    = vb_we_q;
  assign vb_addr  = vb_addr_q;
  assign vb_wdata = wdata_b_q;

endmodule
