module soft_pipe (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [159:0] in_data,
  output logic         out_valid,
  output logic [159:0] out_data
);

  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage1_valid;
  logic [159:0] stage1_data;
  logic         stage2_valid;
  logic [159:0] stage2_data;

  clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage1_valid),
    .test_en (test_mode),
    .gclk    (stage2_clk)
  );

  // valids are never gated and have no reset
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
