module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_reset_sync_n,
  output logic        fifo_rd_en,
  output logic        fifo_rd_hold,
  input  logic        fifo_empty,
  input  logic [48:0] fifo_word,
  input  logic        accept_en,
  input  logic [1:0]  pair_free,
  input  logic        abort,
  output logic        cap_we,
  output logic [7:0]  cap_addr,
  output logic [31:0] cap_h_wdata,
  output logic [31:0] cap_v_wdata,
  output logic        cap_pair,
  output logic        block_done,
  output logic        block_pair,
  output logic        block_flag0,
  output logic        block_start,
  output logic        overrun,
  output logic        sample_reset_drop
);

  logic        gclk;
  logic        word_valid;
  logic [48:0] word_q;
  logic        in_block;
  logic [7:0]  count;
  logic        flag_q;
  logic        pair_q;
  logic        sob;
  logic        start;
  logic        next;
  logic        last;
  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [15:0] v_i;
  logic [15:0] v_q;
  logic        wide;
  logic [1:0]  free_now;

  assign fifo_rd_hold = ~smp_reset_sync_n;
  assign fifo_rd_en   = ~fifo_empty & smp_reset_sync_n;

  clock_gate u_gate (
    .clk     (clk),
    .en      (~fifo_empty | word_valid),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // fifo read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    word_q <= fifo_word;
  end

  // the sequencer sees a finished pair one cycle late, so that pair is not free yet
  assign free_now = pair_free & ~({2{block_done}} & {pair_q, ~pair_q});

  // block framing, where a sample reset or an abort wins over the word in hand
  assign sob   = word_valid & word_q[48] & smp_reset_sync_n & ~abort;
  assign start = sob & accept_en & (|free_now);
  assign next  = word_valid & ~word_q[48] & in_block & smp_reset_sync_n & ~abort;
  assign last  = next & (count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block          <= 1'b0;
      cap_we            <= 1'b0;
      block_start       <= 1'b0;
      block_done        <= 1'b0;
      overrun           <= 1'b0;
      sample_reset_drop <= 1'b0;
    end else begin
      in_block          <= start | (in_block & ~sob & ~last & ~abort & smp_reset_sync_n & accept_en);
      cap_we            <= start | next;
      block_start       <= start;
      block_done        <= last;
      overrun           <= sob & accept_en & ~(|free_now);
      sample_reset_drop <= in_block & ~smp_reset_sync_n;
    end
  end

  // samples sign-extended to 16 bits
  assign h_i = {{4{word_q[47]}}, word_q[47:36]};
  assign h_q = {{4{word_q[35]}}, word_q[35:24]};
  assign v_i = {{4{word_q[23]}}, word_q[23:12]};
  assign v_q = {{4{word_q[11]}}, word_q[11:0]};

  // stage-0 scale bit, set by any component outside -8192 to 8191
  assign wide = (h_i[15:13] != {3{h_i[13]}})
              | (h_q[15:13] != {3{h_q[13]}})
              | (v_i[15:13] != {3{v_i[13]}})
              | (v_q[15:13] != {3{v_q[13]}});

  always_ff @(posedge gclk) begin
    if (start) begin
      pair_q <= ~free_now[0];
    end
    if (start | next) begin
      count  <= start ? 8'd1 : count + 8'd1;
      flag_q <= (flag_q & ~start) | wide;
    end
    cap_addr    <= start ? 8'd0 : count;
    cap_h_wdata <= {h_i, h_q};
    cap_v_wdata <= {v_i, v_q};
  end

  assign cap_pair    = pair_q;
  assign block_pair  = pair_q;
  assign block_flag0 = flag_q;

endmodule
