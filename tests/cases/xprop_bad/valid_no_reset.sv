module xpic (
  input  logic         core_clk,
  input  logic         smp_clk,
  input  logic         core_rst_n,
  input  logic         smp_rst_n,
  input  logic         sample_valid,
  input  logic         sample_marker,
  input  logic [11:0]  sample_h_i,
  input  logic [11:0]  sample_h_q,
  input  logic [11:0]  sample_v_i,
  input  logic [11:0]  sample_v_q,
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready,
  output logic         tap_valid,
  output logic [63:0]  tap_data,
  output logic         tap_last,
  input  logic         tap_ready,
  input  logic         soft_in_valid,
  input  logic [159:0] soft_in_data,
  output logic         soft_out_valid,
  output logic [159:0] soft_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic ready_q;
  logic valid_q;
  logic [1:0] soft_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // the response valid has no reset and loads only with a request
  always_ff @(posedge core_clk) begin
    if (cfg_in_valid) begin
      valid_q <= cfg_in_last;
    end
  end

  always_ff @(posedge core_clk) begin
    soft_valid_q <= {soft_valid_q[0], soft_in_valid};
  end

  assign cfg_in_ready   = ready_q;
  assign cfg_out_valid  = valid_q;
  assign cfg_out_data   = '0;
  assign cfg_out_last   = 1'b0;
  assign tap_valid      = 1'b0;
  assign tap_data       = '0;
  assign tap_last       = 1'b0;
  assign soft_out_valid = soft_valid_q[1];
  assign soft_out_data  = '0;
  assign scan_out       = '0;

endmodule
