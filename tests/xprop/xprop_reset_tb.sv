`timescale 1ns/1ps
module xprop_reset_tb;

  localparam real CORE_HALF_NS = 7.1428 / 2.0;
  localparam real SMP_HALF_NS = 8.3333 / 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;
  localparam int CONTROLS = 14;

  logic         core_clk = 1'b0;
  logic         smp_clk = 1'b0;
  logic         core_rst_n;
  logic         smp_rst_n;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_last;
  logic         tap_valid;
  logic [63:0]  tap_data;
  logic         tap_last;
  logic         soft_out_valid;
  logic [159:0] soft_out_data;
  logic [7:0]   scan_out;

  // idle, functional mode, every input defined
  xpic dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (1'b0),
    .sample_marker  (1'b0),
    .sample_h_i     (12'd0),
    .sample_h_q     (12'd0),
    .sample_v_i     (12'd0),
    .sample_v_q     (12'd0),
    .cfg_in_valid   (1'b0),
    .cfg_in_data    (32'd0),
    .cfg_in_last    (1'b0),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_ready  (1'b1),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_ready      (1'b1),
    .soft_in_valid  (1'b0),
    .soft_in_data   (160'd0),
    .soft_out_valid (soft_out_valid),
    .soft_out_data  (soft_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, soft_out_valid, tap_last, tap_valid, cfg_out_last, cfg_out_valid,
                     cfg_in_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "cfg_in_ready";
      1: return "cfg_out_valid";
      2: return "cfg_out_last";
      3: return "tap_valid";
      4: return "tap_last";
      5: return "soft_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown;
  int bad;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
    data_unknown = 0;

    // both resets from X to asserted, released between edges
    #0.5;
    $display("controls: scan_out[7:0] soft_out_valid tap_last tap_valid cfg_out_last cfg_out_valid cfg_in_ready");
    $display("before reset: %b", controls);
    #0.5;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge smp_clk);
    #1.3;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
          unknown[i]++;
        end
      end
      if ($isunknown({cfg_out_data, tap_data})) begin
        data_unknown++;
      end
    end

    $display("after reset:  %b", controls);
    bad = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] > 0) begin
        $display("%s: X or Z in %0d of %0d idle cycles, first at cycle %0d", control_name(i),
                 unknown[i], IDLE_CYCLES, first_unknown[i]);
        bad++;
      end
    end
    $display("%0d control outputs checked for %0d core_clk cycles after reset, %0d with X or Z",
             CONTROLS, IDLE_CYCLES, bad);
    $display("cfg_out_data, tap_data: unknown in %0d of %0d cycles (not judged)", data_unknown,
             IDLE_CYCLES);
    if (bad > 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
