`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int RANDOM_BITS = 1024;
  localparam int WALK_BITS = 512;
  localparam int TOTAL = MAX_LENGTH + RANDOM_BITS + WALK_BITS + MAX_LENGTH;
  localparam real SPREAD_LIMIT = 0.02;

  logic              clk = 1'b0;
  logic              core_clk = 1'b0;
  logic              smp_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 40 ns, resets inactive
  xpic dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .core_rst_n (1'b1),
    .smp_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // smp_clk runs +smp_skew_ns after core_clk (before it if negative), within a quarter period
  real smp_skew_ns = 0.0;
  real core_delay = 0.0;
  real smp_delay = 0.0;

  always #20 clk = ~clk;

  always @(clk) begin
    core_clk <= #(core_delay) clk;
    smp_clk <= #(smp_delay) clk;
  end

  logic [CHAINS-1:0] stimulus [TOTAL];
  logic [CHAINS-1:0] observed [TOTAL];
  int                flops;
  int                length [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // zeros to clear, a random pattern opened by a 1, a walking one and zero, zeros to flush
  task automatic build_stimulus();
    logic [31:0] state;
    int          t;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
      for (t = 0; t < TOTAL; t++) begin
        stimulus[t][c] = 1'b0;
      end
      t = MAX_LENGTH;
      stimulus[t][c] = 1'b1;
      for (t = MAX_LENGTH + 1; t < MAX_LENGTH + RANDOM_BITS; t++) begin
        state = next_random(state);
        stimulus[t][c] = state[16];
      end
      for (int w = 0; w < WALK_BITS; w++) begin
        stimulus[t + w][c] = (((w / 16) + c) % 16 == w % 16) ^ (w >= WALK_BITS / 2);
      end
    end
  endtask

  int mismatches;
  int shortest;
  int longest;
  int failed;
  int first;

  initial begin
    if ($value$plusargs("smp_skew_ns=%f", smp_skew_ns)) begin
      if (smp_skew_ns > 10.0 || smp_skew_ns < -10.0) begin
        $display("smp_skew_ns %.1f is beyond a quarter period", smp_skew_ns);
        $finish;
      end
      core_delay = smp_skew_ns < 0.0 ? -smp_skew_ns : 0.0;
      smp_delay = smp_skew_ns > 0.0 ? smp_skew_ns : 0.0;
    end
    $display("smp_clk skew %.1f ns", smp_skew_ns);
    build_stimulus();

    // drive after the falling edge, sample just before the next rising edge
    for (int t = 0; t < TOTAL; t++) begin
      @(negedge clk);
      scan_in = stimulus[t];
      #19;
      observed[t] = scan_out;
    end

    failed = 0;
    flops = 0;
    shortest = TOTAL;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first = -1;
      for (int t = 0; t < TOTAL && first < 0; t++) begin
        if (observed[t][c] !== 1'b0) begin
          first = t;
        end
      end
      length[c] = first - MAX_LENGTH;
      if (first < 0) begin
        $display("chain %0d: broken, no bit emerged in %0d cycles", c, TOTAL);
        failed = 1;
        continue;
      end
      if (length[c] < 0) begin
        $display("chain %0d: broken, scan_out not clear after %0d zeros (first 1 at cycle %0d)", c,
                 MAX_LENGTH, first);
        failed = 1;
        continue;
      end
      if (length[c] == 0) begin
        $display("chain %0d: empty, scan_in reaches scan_out without a flop", c);
        failed = 1;
        continue;
      end
      mismatches = 0;
      for (int t = MAX_LENGTH; t < TOTAL; t++) begin
        if (observed[t][c] !== stimulus[t - length[c]][c]) begin
          if (mismatches < 5) begin
            $display("chain %0d: bit %0d of the pattern came out %b, expected %b", c,
                     t - length[c] - MAX_LENGTH, observed[t][c], stimulus[t - length[c]][c]);
          end
          mismatches++;
        end
      end
      $display("chain %0d: %0d flops, %0d mismatches in %0d bits", c, length[c], mismatches,
               TOTAL - MAX_LENGTH);
      if (mismatches > 0) begin
        failed = 1;
      end
      flops += length[c];
      if (length[c] < shortest) shortest = length[c];
      if (length[c] > longest) longest = length[c];
    end

    if (!failed) begin
      $display("chains: %0d flops, %0d to %0d a chain, spread %.2f%%", flops, shortest, longest,
               100.0 * (longest - shortest) / shortest);
      if (real'(longest - shortest) > SPREAD_LIMIT * shortest) begin
        $display("chain lengths differ by more than %.0f%%", 100.0 * SPREAD_LIMIT);
        failed = 1;
      end
    end
    $display("FLOPS IN CHAINS %0d", flops);
    if (failed) begin
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
