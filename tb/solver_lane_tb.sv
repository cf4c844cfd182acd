`timescale 1ns / 1ps

module solver_lane_tb;

  localparam int EVENTS_MAX = 4096;
  localparam int CHANGES_MAX = 32768;
  localparam int REPORT_MAX = 20;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [3:0] KIND_OP = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_TEST_MODE = 4'd2;
  localparam logic [3:0] KIND_END = 4'd15;
  localparam logic [23:0] CHANGE_END = 24'hffffff;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic op_valid = 1'b0;
  logic [7:0] op_addr = '0;
  logic [22:0] lambda = '0;
  logic [47:0] acc_d = '0;
  logic [47:0] acc_o = '0;
  logic [47:0] acc_p0 = '0;
  logic [47:0] acc_p1 = '0;
  logic [47:0] acc_p2 = '0;
  logic [47:0] acc_p3 = '0;

  logic det_valid;
  logic [15:0] det_m;
  logic signed [6:0] det_e;
  logic recip_valid;
  logic [15:0] recip_q;
  logic w_valid;
  logic [7:0] w_addr;
  logic [63:0] w0_data;
  logic [63:0] w1_data;

  solver_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_valid(op_valid),
    .op_addr(op_addr),
    .lambda(lambda),
    .acc_d(acc_d),
    .acc_o(acc_o),
    .acc_p0(acc_p0),
    .acc_p1(acc_p1),
    .acc_p2(acc_p2),
    .acc_p3(acc_p3),
    .det_valid(det_valid),
    .det_m(det_m),
    .det_e(det_e),
    .recip_valid(recip_valid),
    .recip_q(recip_q),
    .w_valid(w_valid),
    .w_addr(w_addr),
    .w0_data(w0_data),
    .w1_data(w1_data)
  );

  // event: kind 4 | category 8 | cycle 24 | addr 8 | lambda 24 | d o p0 p1 p2 p3
  logic [355:0] events [EVENTS_MAX];
  // change: cycle 24 | det_valid 4 | det_m 16 | det_e 8 | recip_valid 4 | recip_q 16 |
  //         w_valid 4 | w_addr 8 | w0_data 64 | w1_data 64
  logic [211:0] changes [CHANGES_MAX];

  real period_ns = 7.1428;
  int cycle = 0;
  int total_cycles = 0;
  int event_index = 0;
  int change_index = 0;
  int reset_last = -1;
  int errors = 0;
  int ops_seen = 0;

  function automatic logic [3:0] kind_of(input logic [355:0] entry);
    return entry[355:352];
  endfunction

  function automatic int cycle_of(input logic [355:0] entry);
    return int'(entry[343:320]);
  endfunction

  function automatic string category_name(input logic [7:0] code);
    case (code)
      8'd1: return "random";
      8'd2: return "channel";
      8'd3: return "singular";
      8'd4: return "near_singular";
      8'd5: return "det_negative";
      8'd6: return "mantissa";
      8'd7: return "mantissa_edge";
      8'd8: return "small_det";
      8'd9: return "saturate";
      8'd10: return "raw";
      default: return "other";
    endcase
  endfunction

  // the op whose registers load at this cycle, for the report
  task automatic describe_op(input int load_cycle, input int delay);
    int target;
    target = load_cycle - delay;
    for (int i = 0; i < EVENTS_MAX; i++) begin
      if (kind_of(events[i]) == KIND_END) begin
        break;
      end
      if (kind_of(events[i]) == KIND_OP && cycle_of(events[i]) == target) begin
        $display("    op %0d at edge %0d, %s, addr %h, lambda %h", i, target,
                 category_name(events[i][351:344]), events[i][319:312], events[i][310:288]);
        $display("    d %h o %h p0 %h p1 %h p2 %h p3 %h", events[i][287:240], events[i][239:192],
                 events[i][191:144], events[i][143:96], events[i][95:48], events[i][47:0]);
        return;
      end
    end
    $display("    no op loads here (edge %0d would be its t0)", target);
  endtask

  task automatic check_field(input string name, input logic [63:0] expected, input logic [63:0] got,
                             input int delay);
    if (got !== expected) begin
      errors++;
      if (errors <= REPORT_MAX) begin
        $display("MISMATCH cycle %0d %s expected %h got %h", cycle, name, expected, got);
        describe_op(cycle, delay);
      end
    end
  endtask

  task automatic check_outputs();
    logic [211:0] want;
    while (changes[change_index + 1][211:188] != CHANGE_END
           && int'(changes[change_index + 1][211:188]) <= cycle) begin
      change_index++;
    end
    want = changes[change_index];
    check_field("det_valid", 64'(want[184]), 64'(det_valid), 6);
    check_field("det_m", 64'(want[183:168]), 64'(det_m), 6);
    check_field("det_e", 64'(want[166:160]), {57'd0, det_e}, 6);
    check_field("recip_valid", 64'(want[156]), 64'(recip_valid), 13);
    check_field("recip_q", 64'(want[155:140]), 64'(recip_q), 13);
    check_field("w_valid", 64'(want[136]), 64'(w_valid), 18);
    check_field("w_addr", 64'(want[135:128]), 64'(w_addr), 18);
    check_field("w0_data", want[127:64], w0_data, 18);
    check_field("w1_data", want[63:0], w1_data, 18);
  endtask

  // inputs for edge `edge_index`, set half a cycle ahead of it
  task automatic drive(input int edge_index);
    logic took_op;
    took_op = 1'b0;
    while (kind_of(events[event_index]) != KIND_END && cycle_of(events[event_index]) == edge_index) begin
      case (kind_of(events[event_index]))
        KIND_OP: begin
          took_op = 1'b1;
          ops_seen++;
          op_addr = events[event_index][319:312];
          lambda = events[event_index][310:288];
          acc_d = events[event_index][287:240];
          acc_o = events[event_index][239:192];
          acc_p0 = events[event_index][191:144];
          acc_p1 = events[event_index][143:96];
          acc_p2 = events[event_index][95:48];
          acc_p3 = events[event_index][47:0];
        end
        KIND_RESET: begin
          reset_last = edge_index + int'(events[event_index][319:312]) - 1;
        end
        KIND_TEST_MODE: begin
          test_mode = events[event_index][312];
        end
        default: begin
          $display("BENCH FAIL bad event %0d", event_index);
          $finish;
        end
      endcase
      event_index++;
    end
    rst_n = (edge_index > reset_last);
    op_valid = took_op;

    // the lane must take its words at the op edge alone
    if (!took_op) begin
      op_addr = 8'($urandom);
      acc_d = {$urandom, $urandom};
      acc_o = {$urandom, $urandom};
      acc_p0 = {$urandom, $urandom};
      acc_p1 = {$urandom, $urandom};
      acc_p2 = {$urandom, $urandom};
      acc_p3 = {$urandom, $urandom};
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.1428;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int ends;
    for (int i = 0; i < EVENTS_MAX; i++) begin
      events[i] = 'x;
    end
    for (int i = 0; i < CHANGES_MAX; i++) begin
      changes[i] = 'x;
    end
    $readmemh("tests/cases/lane/ops.hex", events);
    $readmemh("tests/cases/lane/expected.hex", changes);

    ends = 0;
    for (int i = 0; i < EVENTS_MAX; i++) begin
      if (^events[i] === 1'bx) begin
        break;
      end
      if (kind_of(events[i]) == KIND_END) begin
        total_cycles = cycle_of(events[i]);
        ends++;
        break;
      end
    end
    for (int i = 0; i < CHANGES_MAX; i++) begin
      if (^changes[i] === 1'bx) begin
        break;
      end
      if (changes[i][211:188] == CHANGE_END) begin
        ends++;
        break;
      end
    end
    if (ends != 2 || total_cycles == 0 || total_cycles >= WATCHDOG_CYCLES || changes[0][211:188] != 24'd0) begin
      $display("vectors missing or unterminated in tests/cases/lane");
      $display("BENCH FAIL");
      $finish;
    end

    drive(0);
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs();
      // the clock gate's enable flop stands for the OR of the phase bits it replaced
      check_field("active_q", 64'(|dut.phase[17:0]), 64'(dut.active_q), 0);
      drive(cycle + 1);
    end

    $display("%0d ops, %0d cycles, %0d mismatches", ops_seen, total_cycles, errors);
    if (errors == 0 && kind_of(events[event_index]) == KIND_END) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
