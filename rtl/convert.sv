module convert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        copy_start,
  output logic        copy_done,
  output logic        flag0_h0,
  output logic        flag0_v0,
  output logic        flag0_h1,
  output logic        flag0_v1,
  input  logic        unload_start,
  input  logic [3:0]  exp_hh,
  input  logic [3:0]  exp_hv,
  input  logic [3:0]  exp_vh,
  input  logic [3:0]  exp_vv,
  input  logic        abort_now,
  output logic        busy,
  output logic        unload_done,
  output logic        wt_en,
  output logic [7:0]  wt_addr,
  input  logic [63:0] wt0_rdata,
  input  logic [63:0] wt1_rdata,
  output logic        cap_en,
  output logic        cap_we,
  output logic [7:0]  cap_addr,
  output logic [31:0] cap_h0_wdata,
  output logic [31:0] cap_v0_wdata,
  output logic [31:0] cap_h1_wdata,
  output logic [31:0] cap_v1_wdata,
  input  logic [31:0] cap_h0_rdata,
  input  logic [31:0] cap_v0_rdata,
  input  logic [31:0] cap_h1_rdata,
  input  logic [31:0] cap_v1_rdata,
  output logic        cap_b_en,
  output logic [7:0]  cap_b_addr,
  input  logic [31:0] cap_h0_b_rdata,
  input  logic [31:0] cap_v0_b_rdata,
  input  logic [31:0] cap_h1_b_rdata,
  input  logic [31:0] cap_v1_b_rdata,
  output logic        tap_valid,
  output logic [63:0] tap_data,
  output logic        tap_last,
  input  logic        tap_ready
);

  // Unload: transfer t reads taps n0 and n0 + 1 of its set through ports A
  // and B of the capture RAMs. Reads are issued one a cycle ahead of the link
  // and tagged with t. A tagged word that the link cannot take is dropped,
  // and the reads restart from that transfer, so the RAMs act as the buffer.
  // tap_ready reaches only the link registers and the flops that record a take,
  // a miss and the last transfer; the read side works from those flops a cycle later.

  logic        gclk;
  logic        copying_q;
  logic        copy_done_q;
  logic [8:0]  copy_next_q;
  logic        wt_en_q;
  logic [7:0]  wt_addr_q;
  logic        copy_wait_q;
  logic [7:0]  copy_addr_q;
  logic        flag_h0_q;
  logic        flag_v0_q;
  logic        flag_h1_q;
  logic        flag_v1_q;

  logic        unload_run_q;
  logic        unloading;
  logic        unload_done_q;
  logic [6:0]  read_next_q;
  logic [6:0]  expect_base_q;
  logic [6:0]  expect_next;
  logic        took_q;
  logic        miss_q;
  logic [3:0]  read_live_q;
  logic [5:0]  read_tag_q [4];
  logic        scaled_live_q;
  logic [5:0]  scaled_tag_q;
  logic [63:0] scaled_q;

  logic        cap_en_q;
  logic        cap_we_q;
  logic        cap_b_en_q;
  logic [7:0]  cap_addr_q;
  logic        tap_valid_q;
  logic        tap_last_q;
  logic [63:0] tap_data_q;

  logic        copy_issue;
  logic        copy_write;
  logic        copy_last;
  logic [6:0]  read_pick;
  logic        read_issue;
  logic [7:0]  read_addr;
  logic        scaled_next;
  logic        match_base;
  logic        match_next;
  logic        offer;
  logic        take;
  logic        miss;
  logic        link_load;
  logic        last_transfer;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [3:0]  tag_exp;
  logic [3:0]  land_set_q;
  logic [7:0]  land_shift_q;
  logic [31:0] word_a_q;
  logic [31:0] word_b_q;
  logic [7:0]  word_shift_q;

  clock_gate u_gate (
    .clk     (clk),
    .en      (copying_q | unloading | copy_start | unload_start),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  function automatic logic [7:0] bitrev(input logic [7:0] a);
    for (int b = 0; b < 8; b++) begin
      bitrev[b] = a[7 - b];
    end
  endfunction

  function automatic logic outside(input logic [2:0] top);
    return (top != 3'b000) & (top != 3'b111);
  endfunction

  // rnd(raw, 8 - e) as (raw >>> (7 - e)) halved, rounded up, or raw itself at e = 8;
  // shift is one-hot, bit k for a shift of k before the halving
  function automatic logic [15:0] tap_scale(input logic [15:0] raw, input logic [7:0] shift);
    logic signed [15:0] value;
    logic [15:0]        part;
    value = raw;
    part  = '0;
    for (int k = 0; k < 8; k++) begin
      part = part | ({16{shift[k]}} & 16'(value >>> k));
    end
    if (shift == 8'd0) begin
      return raw;
    end
    return {part[15], part[15:1]} + {15'd0, part[0]};
  endfunction

  // copy: weight read in cycle T, capture write of the read data in T + 2
  assign copy_issue = copying_q & ~copy_next_q[8];
  assign copy_write = copy_wait_q & ~abort_now;
  assign copy_last  = cap_en_q & cap_we_q & (cap_addr_q == 8'hff);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      copying_q   <= 1'b0;
      copy_next_q <= '0;
      wt_en_q     <= 1'b0;
      copy_wait_q <= 1'b0;
      flag_h0_q   <= 1'b0;
      flag_v0_q   <= 1'b0;
      flag_h1_q   <= 1'b0;
      flag_v1_q   <= 1'b0;
    end else if (abort_now) begin
      copying_q   <= 1'b0;
      wt_en_q     <= 1'b0;
      copy_wait_q <= 1'b0;
    end else if (copy_start) begin
      copying_q   <= 1'b1;
      copy_next_q <= '0;
      flag_h0_q   <= 1'b0;
      flag_v0_q   <= 1'b0;
      flag_h1_q   <= 1'b0;
      flag_v1_q   <= 1'b0;
    end else begin
      wt_en_q     <= copy_issue;
      copy_wait_q <= wt_en_q;
      if (copy_issue) begin
        copy_next_q <= copy_next_q + 9'd1;
      end
      if (copy_last) begin
        copying_q <= 1'b0;
      end
      if (cap_en_q && cap_we_q) begin
        flag_h0_q <= flag_h0_q | outside(wt0_rdata[63:61]) | outside(wt0_rdata[47:45]);
        flag_v0_q <= flag_v0_q | outside(wt0_rdata[31:29]) | outside(wt0_rdata[15:13]);
        flag_h1_q <= flag_h1_q | outside(wt1_rdata[63:61]) | outside(wt1_rdata[47:45]);
        flag_v1_q <= flag_v1_q | outside(wt1_rdata[31:29]) | outside(wt1_rdata[15:13]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (copy_issue) begin
      wt_addr_q <= copy_next_q[7:0];
    end
    if (wt_en_q) begin
      copy_addr_q <= wt_addr_q;
    end
  end

  // unload reads: transfer t of set t / 16 holds taps n0 = 2 (t mod 16) - 16 and n0 + 1,
  // at bitrev(n0 mod 256) with bit 7 clear and the same address with bit 7 set
  // a miss follows a cycle without a take, so the expected transfer is the base count then
  assign read_pick  = miss_q ? expect_base_q : read_next_q;
  assign read_issue = unloading & ~read_pick[6];
  assign read_addr  = bitrev({{4{~read_pick[3]}}, read_pick[2:0], 1'b0});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_next_q   <= '0;
      expect_base_q <= '0;
      took_q        <= 1'b0;
      miss_q        <= 1'b0;
      read_live_q   <= '0;
      scaled_live_q <= 1'b0;
    end else if (unload_start) begin
      read_next_q   <= '0;
      expect_base_q <= '0;
      took_q        <= 1'b0;
      miss_q        <= 1'b0;
      read_live_q   <= '0;
      scaled_live_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_next_q <= read_pick + 7'd1;
      end
      read_live_q   <= {read_live_q[2:0], read_issue};
      scaled_live_q <= read_live_q[3];
      took_q        <= take;
      miss_q        <= miss;
      if (took_q) begin
        expect_base_q <= expect_next;
      end
    end
  end

  // the unload ends in the cycle after its last transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_run_q <= 1'b0;
    end else begin
      unload_run_q <= unload_start | unloading;
    end
  end

  assign unloading = unload_run_q & ~unload_done_q;

  // ram requests
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cap_en_q   <= 1'b0;
      cap_we_q   <= 1'b0;
      cap_b_en_q <= 1'b0;
    end else begin
      cap_en_q   <= copy_write | read_issue;
      cap_we_q   <= copy_write;
      cap_b_en_q <= read_issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (copy_write) begin
      cap_addr_q <= bitrev(copy_addr_q);
    end else if (read_issue) begin
      cap_addr_q <= read_addr;
    end
    read_tag_q[0] <= read_pick[5:0];
    read_tag_q[1] <= read_tag_q[0];
    read_tag_q[2] <= read_tag_q[1];
    read_tag_q[3] <= read_tag_q[2];
  end

  // set and shift of the words landing next cycle
  always_comb begin
    case (read_tag_q[1][5:4])
      2'd0:    tag_exp = exp_hh;
      2'd1:    tag_exp = exp_hv;
      2'd2:    tag_exp = exp_vh;
      default: tag_exp = exp_vv;
    endcase
  end

  always_ff @(posedge gclk) begin
    land_set_q    <= 4'b0001 << read_tag_q[1][5:4];
    land_shift_q  <= (tag_exp >= 4'd8) ? 8'd0 : 8'b1000_0000 >> tag_exp;
  end

  // scale the landed words
  always_comb begin
    word_a = ({32{land_set_q[0]}} & cap_h0_rdata) | ({32{land_set_q[1]}} & cap_v0_rdata)
           | ({32{land_set_q[2]}} & cap_h1_rdata) | ({32{land_set_q[3]}} & cap_v1_rdata);
    word_b = ({32{land_set_q[0]}} & cap_h0_b_rdata) | ({32{land_set_q[1]}} & cap_v0_b_rdata)
           | ({32{land_set_q[2]}} & cap_h1_b_rdata) | ({32{land_set_q[3]}} & cap_v1_b_rdata);
  end

  // the landed words are registered beside the shifter, away from the RAMs
  always_ff @(posedge gclk) begin
    if (read_live_q[2]) begin
      word_a_q     <= word_a;
      word_b_q     <= word_b;
      word_shift_q <= land_shift_q;
    end
  end

  assign scaled_next = read_live_q[3];

  always_ff @(posedge gclk) begin
    if (scaled_next) begin
      scaled_tag_q <= read_tag_q[3];
      scaled_q     <= {tap_scale(word_a_q[31:16], word_shift_q),
                       tap_scale(word_a_q[15:0], word_shift_q),
                       tap_scale(word_b_q[31:16], word_shift_q),
                       tap_scale(word_b_q[15:0], word_shift_q)};
    end
  end

  // link stage
  // The expected transfer is the base count plus the last take. The word is compared with both
  // counts, so that the registered take only selects.
  assign expect_next   = expect_base_q + 7'd1;
  assign match_base    = (scaled_tag_q == expect_base_q[5:0]) & ~expect_base_q[6];
  assign match_next    = (scaled_tag_q == expect_next[5:0]) & ~expect_next[6];
  assign offer         = scaled_live_q & (took_q ? match_next : match_base);
  assign take          = offer & (~tap_valid_q | tap_ready);
  assign miss          = offer & tap_valid_q & ~tap_ready;
  assign last_transfer = tap_valid_q & tap_last_q & tap_ready;
  assign link_load     = tap_ready | (offer & ~tap_valid_q);

  // the link registers clear on an edge during reset, as the link expects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid_q <= 1'b0;
      tap_last_q  <= 1'b0;
      tap_data_q  <= '0;
    end else if (link_load) begin
      tap_valid_q <= offer;
      tap_last_q  <= offer & (scaled_tag_q == 6'd63);
      tap_data_q  <= {64{offer}} & scaled_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_done_q   <= 1'b0;
      unload_done_q <= 1'b0;
    end else begin
      copy_done_q   <= copy_last & ~abort_now;
      unload_done_q <= last_transfer;
    end
  end

  assign copy_done    = copy_done_q;
  assign flag0_h0     = flag_h0_q;
  assign flag0_v0     = flag_v0_q;
  assign flag0_h1     = flag_h1_q;
  assign flag0_v1     = flag_v1_q;
  assign busy         = copying_q | unloading;
  assign unload_done  = unload_done_q;
  assign wt_en        = wt_en_q;
  assign wt_addr      = wt_addr_q;
  assign cap_en       = cap_en_q;
  assign cap_we       = cap_we_q;
  assign cap_addr     = cap_addr_q;
  assign cap_h0_wdata = wt0_rdata[63:32];
  assign cap_v0_wdata = wt0_rdata[31:0];
  assign cap_h1_wdata = wt1_rdata[63:32];
  assign cap_v1_wdata = wt1_rdata[31:0];
  assign cap_b_en     = cap_b_en_q;
  assign cap_b_addr   = {1'b1, cap_addr_q[6:0]};
  assign tap_valid    = tap_valid_q;
  assign tap_data     = tap_data_q;
  assign tap_last     = tap_last_q;

endmodule
