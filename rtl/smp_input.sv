module smp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic        sample_marker,
  input  logic [11:0] sample_h_i,
  input  logic [11:0] sample_h_q,
  input  logic [11:0] sample_v_i,
  input  logic [11:0] sample_v_q,
  output logic        wr_valid,
  output logic [48:0] wr_word,
  input  logic        wr_full
);

  logic        gclk;
  logic        valid_q;
  logic        marker_q;
  logic [47:0] sample_q;
  logic        in_block;
  logic [7:0]  count;
  logic        start;
  logic        next;
  logic        lost;

  clock_gate u_gate (
    .clk     (clk),
    .en      (sample_valid | valid_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sample_valid;
    end
  end

  always_ff @(posedge gclk) begin
    marker_q <= sample_marker;
    sample_q <= {sample_h_i, sample_h_q, sample_v_i, sample_v_q};
  end

  // framing
  assign start = valid_q & marker_q;
  assign next  = valid_q & ~marker_q & in_block;

  // a word refused by a full fifo ends the block here, so the rest of it is never written
  assign lost = wr_valid & wr_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      in_block <= start | (in_block & ~lost & ~(next & (count == 8'd255)));
      wr_valid <= start | (next & ~lost);
    end
  end

  always_ff @(posedge gclk) begin
    if (valid_q) begin
      count <= start ? 8'd1 : count + 8'd1;
    end
    wr_word <= {marker_q, sample_q};
  end

endmodule
