module solver_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               op_valid,
  input  logic [7:0]         op_addr,
  input  logic [22:0]        lambda,
  input  logic [47:0]        acc_d,
  input  logic [47:0]        acc_o,
  input  logic [47:0]        acc_p0,
  input  logic [47:0]        acc_p1,
  input  logic [47:0]        acc_p2,
  input  logic [47:0]        acc_p3,
  output logic               det_valid,
  output logic [15:0]        det_m,
  output logic signed [6:0]  det_e,
  output logic               recip_valid,
  output logic [15:0]        recip_q,
  output logic               w_valid,
  output logic [7:0]         w_addr,
  output logic [63:0]        w0_data,
  output logic [63:0]        w1_data
);

  localparam int WIDTH = 49;

  // phase[k] is high in the k-th cycle after the edge that takes the op
  logic [18:0] phase;
  logic        gclk;
  // active_q equals |phase[17:0]: it takes the same inputs a cycle earlier,
  // so the gate's enable comes from one flop instead of an OR of 18
  logic        active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      active_q <= 1'b0;
    end else begin
      phase <= {phase[17:0], op_valid};
      active_q <= op_valid | (|phase[16:0]);
    end
  end

  assign det_valid = phase[6];
  assign recip_valid = phase[13];
  assign w_valid = phase[18];

  clock_gate u_gate (
    .clk     (clk),
    .en      (op_valid | active_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // operands of the bin
  logic signed [24:0] a_term;
  logic signed [24:0] d_term;
  logic signed [23:0] b_re;
  logic signed [23:0] b_im;
  logic        [7:0]  addr;
  logic        [7:0]  addr_hold;
  logic signed [23:0] ring [8];

  always_ff @(posedge gclk) begin
    if (op_valid) begin
      a_term <= 25'(signed'(acc_d[47:24])) + 25'(lambda);
      d_term <= 25'(signed'(acc_d[23:0])) + 25'(lambda);
      b_re <= acc_o[47:24];
      b_im <= acc_o[23:0];
      addr <= op_addr;
    end
    if (phase[12]) begin
      addr_hold <= addr;
    end
  end

  // the P terms turn by one every cycle, so each multiplier reads a fixed tap. After the three
  // turns before phase 3, tap 5 holds the P term of the first numerator term.
  always_ff @(posedge gclk) begin
    if (op_valid) begin
      ring[0] <= acc_p0[47:24];
      ring[1] <= acc_p0[23:0];
      ring[2] <= acc_p1[47:24];
      ring[3] <= acc_p1[23:0];
      ring[4] <= acc_p2[47:24];
      ring[5] <= acc_p2[23:0];
      ring[6] <= acc_p3[47:24];
      ring[7] <= acc_p3[23:0];
    end else begin
      for (int i = 0; i < 8; i++) begin
        ring[i] <= ring[(i + 1) % 8];
      end
    end
  end

  // multiplier operands, loaded for det in phase 1, the numerator terms in phases 3 to 10 and
  // the weights in phases 12 to 14
  logic signed [24:0] norm_head [3];
  logic        [15:0] recip_next;
  logic signed [24:0] x0;
  logic signed [24:0] y0;
  logic signed [24:0] x1;
  logic signed [23:0] y1;
  logic signed [24:0] x2;
  logic signed [23:0] y2;
  logic               negate2;
  logic               det_phase;
  logic               weight_phase;
  logic               odd_term;

  assign det_phase = phase[1];
  assign weight_phase = phase[12] | phase[13] | phase[14];
  assign odd_term = phase[3] | phase[5] | phase[7] | phase[9];

  // the weights take the quotient as recip_q loads it, a cycle ahead of that register, so that
  // the last set of products has a cycle for its sum and another for its saturation
  always_ff @(posedge gclk) begin
    if (phase[12]) begin
      x0 <= norm_head[0];
      y0 <= 25'(recip_next);
      x1 <= norm_head[1];
      y1 <= 24'(recip_next);
      x2 <= norm_head[2];
      y2 <= 24'(recip_next);
    end else if (weight_phase) begin
      x0 <= norm_head[0];
      x1 <= norm_head[1];
      x2 <= norm_head[2];
    end else if (det_phase) begin
      x0 <= a_term;
      y0 <= d_term;
      x1 <= 25'(b_re);
      y1 <= b_re;
      x2 <= 25'(b_im);
      y2 <= b_im;
    end else begin
      x0 <= (phase[3] | phase[4] | phase[5] | phase[6]) ? d_term : a_term;
      y0 <= 25'(ring[5]);
      x1 <= 25'(b_re);
      y1 <= ring[1];
      x2 <= 25'(b_im);
      y2 <= odd_term ? ring[2] : ring[0];
    end
    negate2 <= det_phase | phase[4] | phase[6] | phase[7] | phase[9];
  end

  // booth stage, products in carry-save form
  logic [WIDTH-1:0] part_sum [3];
  logic [WIDTH-1:0] part_carry [3];
  logic [WIDTH-1:0] prod_sum [3];
  logic [WIDTH-1:0] prod_carry [3];
  logic             negate1;

  always_ff @(posedge gclk) begin
    negate1 <= !weight_phase;
  end

  lane_multiplier #(.X_WIDTH(25), .Y_WIDTH(25), .P_WIDTH(WIDTH)) u_mult0 (
    .x      (x0),
    .y      (y0),
    .negate (1'b0),
    .sum    (part_sum[0]),
    .carry  (part_carry[0])
  );

  lane_multiplier #(.X_WIDTH(25), .Y_WIDTH(24), .P_WIDTH(WIDTH)) u_mult1 (
    .x      (x1),
    .y      (y1),
    .negate (negate1),
    .sum    (part_sum[1]),
    .carry  (part_carry[1])
  );

  lane_multiplier #(.X_WIDTH(25), .Y_WIDTH(24), .P_WIDTH(WIDTH)) u_mult2 (
    .x      (x2),
    .y      (y2),
    .negate (negate2),
    .sum    (part_sum[2]),
    .carry  (part_carry[2])
  );

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      prod_sum[k] <= part_sum[k];
      prod_carry[k] <= part_carry[k];
    end
  end

  // sum of the three products for det and the numerators
  function automatic logic [2*WIDTH-1:0] csa(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                             input logic [WIDTH-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic [2*WIDTH-1:0] level1_a;
  logic [2*WIDTH-1:0] level1_b;
  logic [2*WIDTH-1:0] level2;
  logic [2*WIDTH-1:0] level3;
  logic [WIDTH-1:0]   total;
  logic [WIDTH-1:0]   result;

  assign level1_a = csa(prod_sum[0], prod_carry[0], prod_sum[1]);
  assign level1_b = csa(prod_carry[1], prod_sum[2], prod_carry[2]);
  assign level2 = csa(level1_a[2*WIDTH-1:WIDTH], level1_a[WIDTH-1:0], level1_b[2*WIDTH-1:WIDTH]);
  assign level3 = csa(level2[2*WIDTH-1:WIDTH], level2[WIDTH-1:0], level1_b[WIDTH-1:0]);
  assign total = level3[2*WIDTH-1:WIDTH] + level3[WIDTH-1:0];

  // det is held one more cycle for the mantissa shift
  always_ff @(posedge gclk) begin
    if (!phase[4]) begin
      result <= total;
    end
  end

  // normalization: position of the leading one of det
  logic [5:0] lead;
  logic       result_nonpositive;
  logic [5:0] shift;
  logic       nonpositive;

  always_comb begin
    lead = '0;
    for (int j = 0; j < WIDTH - 1; j++) begin
      if (result[j]) begin
        lead = 6'(j);
      end
    end
  end

  assign result_nonpositive = result[WIDTH-1] | (result == '0);

  always_ff @(posedge gclk) begin
    nonpositive <= result_nonpositive;
    if (phase[4]) begin
      shift <= result_nonpositive ? 6'd0 : lead;
    end
  end

  // the result seen from bit shift - 15 gives the mantissa of det and then each N'
  logic [71:0]      spread;
  logic [24:0]      window;
  logic [WIDTH-1:0] high_mask;
  logic             overflow;
  logic [24:0]      norm;

  assign spread = {{8{result[WIDTH-1]}}, result, 15'd0};
  assign window = 25'(spread >> shift);
  assign high_mask = {WIDTH{1'b1}} << (7'(shift) + 7'd9);
  assign overflow = |((result ^ {WIDTH{result[WIDTH-1]}}) & high_mask);
  assign norm = overflow ? {result[WIDTH-1], {24{!result[WIDTH-1]}}} : window;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_m <= '0;
      det_e <= '0;
    end else if (phase[5]) begin
      det_m <= nonpositive ? 16'h8000 : window[15:0];
      det_e <= signed'(7'(shift)) - 7'sd15;
    end
  end

  // N' of the eight terms (n1 to n8, norm in phases 6 to 13), held for the multiplier that
  // weights them: multiplier 0 takes n1, n4 and n7, multiplier 1 n2, n5 and n6, multiplier 2
  // n3 and n8
  logic signed [24:0] chain0 [2];
  logic signed [24:0] chain1 [3];
  logic signed [24:0] chain2;

  always_ff @(posedge gclk) begin
    if (phase[6] | phase[9] | phase[12] | phase[13]) begin
      chain0[0] <= chain0[1];
      chain0[1] <= norm;
    end
    if (phase[7] | phase[10] | phase[11] | phase[12] | phase[13]) begin
      chain1[0] <= chain1[1];
      chain1[1] <= chain1[2];
      chain1[2] <= norm;
    end
    if (phase[8] | phase[13]) begin
      chain2 <= norm;
    end
  end

  assign norm_head[0] = chain0[0];
  assign norm_head[1] = chain1[0];
  assign norm_head[2] = chain2;

  // reciprocal of the mantissa
  recip_radix8 u_recip (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (phase[5]),
    .finish        (phase[12]),
    .divisor       (det_m),
    .next_quotient (recip_next),
    .quotient      (recip_q)
  );

  // weights: products 17 bits down, saturated to 16 bits. The sum takes one cycle and the
  // saturation the next, in phase 15 for n1 to n3, 16 for n4 and n5 and 17 for n6 to n8.
  logic [40:0] weight_product [3];
  logic [23:0] weight_top [3];
  logic [15:0] weight [3];
  logic [15:0] staged [5];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      weight_product[k] = prod_sum[k][40:0] + prod_carry[k][40:0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      weight_top[k] <= weight_product[k][40:17];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (weight_top[k][23:15] == {9{weight_top[k][23]}}) begin
        weight[k] = weight_top[k][15:0];
      end else begin
        weight[k] = {weight_top[k][23], {15{!weight_top[k][23]}}};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (phase[15]) begin
      staged[0] <= weight[0];
      staged[1] <= weight[1];
      staged[2] <= weight[2];
    end
    if (phase[16]) begin
      staged[3] <= weight[0];
      staged[4] <= weight[1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      w_addr <= '0;
      w0_data <= '0;
      w1_data <= '0;
    end else if (phase[17]) begin
      w_addr <= addr_hold;
      w0_data <= {staged[0], staged[1], staged[2], staged[3]};
      w1_data <= {staged[4], weight[1], weight[0], weight[2]};
    end
  end

endmodule
