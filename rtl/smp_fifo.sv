module smp_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [48:0] wr_word,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_hold,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic [48:0] rd_word,
  input  logic        test_mode
);

  logic [48:0] words [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_sync;
  logic        push;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_mid;
  logic [3:0]  wr_gray_late;
  logic [3:0]  wr_gray_sync;
  logic        pop;

  // write side
  sync_2ff #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_full     = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign push        = wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage, one clock gate a word
  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_clk;
    logic [48:0] word_q;

    clock_gate u_gate (
      .clk     (wr_clk),
      .en      (push & (wr_bin[2:0] == 3'(i))),
      .test_en (test_mode),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_word;
    end

    assign words[i] = word_q;
  end

  // write pointer into the read side, four flops in all
  sync_2ff #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_mid)
  );

  // the last two stages clear on the hold, so a pointer that jumped in a sample reset is never seen
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_late <= 4'd0;
      wr_gray_sync <= 4'd0;
    end else if (rd_hold) begin
      wr_gray_late <= 4'd0;
      wr_gray_sync <= 4'd0;
    end else begin
      wr_gray_late <= wr_gray_mid;
      wr_gray_sync <= wr_gray_late;
    end
  end

  // read side
  assign rd_empty    = rd_hold | (rd_gray == wr_gray_sync);
  assign pop         = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_word     = words[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_hold) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
