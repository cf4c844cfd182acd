module ram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;
  logic        a_read_clk;
  logic        b_read_clk;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (a_en & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (b_en & ~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // read strobes
  always_ff @(posedge clk) begin
    a_read_q <= a_en & ~a_we;
    b_read_q <= b_en & ~b_we;
  end

  // the read registers load through gated clocks, so no enable mux sits on the macro outputs
  clock_gate u_a_read_gate (
    .clk     (clk),
    .en      (a_read_q),
    .test_en (test_mode),
    .gclk    (a_read_clk)
  );

  clock_gate u_b_read_gate (
    .clk     (clk),
    .en      (b_read_q),
    .test_en (test_mode),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

endmodule
