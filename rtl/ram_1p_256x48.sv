module ram_1p_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] dout;
  logic        read_q;
  logic        read_clk;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (48'h0),
    .A_BIST_BM   (48'h0)
  );

  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  // the read register loads through a gated clock, so no enable mux sits on the macro outputs
  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (test_mode),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
