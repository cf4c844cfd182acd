module cfg_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_in_last,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready,
  output logic        start_cmd,
  output logic        abort_cmd,
  output logic [3:0]  blocks_cfg,
  output logic [3:0]  forget_cfg,
  output logic [22:0] lambda_cfg,
  input  logic [2:0]  state,
  input  logic        busy,
  input  logic        done,
  input  logic [3:0]  blocks_done,
  input  logic        overrun_event,
  input  logic        sample_reset_event,
  input  logic [3:0]  exp_block0,
  input  logic [3:0]  exp_hh,
  input  logic [3:0]  exp_hv,
  input  logic [3:0]  exp_vh,
  input  logic [3:0]  exp_vv
);

  logic        reset_wake_q;
  localparam logic [2:0] HEADER  = 3'd0;
  localparam logic [2:0] DATA    = 3'd1;
  localparam logic [2:0] DRAIN   = 3'd2;
  localparam logic [2:0] EXECUTE = 3'd3;
  localparam logic [2:0] RESPOND = 3'd4;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [31:0] CAPABILITY = {16'h5850, 8'h01, 4'h0, 4'(LANES)};

  logic        gclk;
  logic [2:0]  parse_q;
  logic        in_fire;
  logic        out_fire;
  logic        ready_q;
  logic [3:0]  op_q;
  logic [7:0]  count_q;
  logic [7:0]  addr_q;
  logic [7:0]  pointer_q;
  logic [3:0]  index_q;
  logic        length_bad_q;
  logic [1:0]  control_shadow_q;
  logic [1:0]  clear_shadow_q;
  logic [7:0]  run_config_shadow_q;
  logic [22:0] lambda_shadow_q;
  logic [3:0]  blocks_q;
  logic [3:0]  forget_q;
  logic [22:0] lambda_q;
  logic [10:0] status_snap_q;
  logic [19:0] exponent_snap_q;
  logic [7:0]  response_pointer_q;
  logic [3:0]  response_left_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_last_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        offer;
  logic [31:0] offer_data;
  logic        offer_last;
  logic        push;
  logic        out_load;
  logic        overrun_q;
  logic        sample_reset_q;
  logic        start_q;
  logic        abort_q;

  assign in_fire  = cfg_in_valid & cfg_in_ready;
  assign out_fire = out_valid_q & cfg_out_ready;

  // the gate also opens in reset, so that event-driven simulation resets the register file

  // the gate stays open through reset and one cycle after, from a local flop,
  // so that the synchronized reset's wide fan-out is not on the gate's enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wake_q <= 1'b1;
    end else begin
      reset_wake_q <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (cfg_in_valid | (parse_q != HEADER) | reset_wake_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // checks, in their order of priority
  logic       op_bad;
  logic       count_bad;
  logic [8:0] last_addr;
  logic       read_range_ok;
  logic       write_range_ok;
  logic [3:0] result;
  logic       write_fits;
  logic       write_fits_q;
  logic       write_ok;
  logic       read_ok;
  logic [4:1] hit;
  logic [4:1] hit_q;
  logic       execute;

  assign op_bad         = (op_q != OP_WRITE) & (op_q != OP_READ);
  assign count_bad      = (count_q == 8'd0) | (count_q > 8'd8);
  assign last_addr      = {1'b0, addr_q} + {1'b0, count_q} - 9'd1;
  assign read_range_ok  = (last_addr <= 9'd5);
  assign write_range_ok = (addr_q != 8'd0) & (last_addr <= 9'd4);

  always_comb begin
    if (op_bad) begin
      result = 4'd1;
    end else if (count_bad | length_bad_q) begin
      result = 4'd2;
    end else if ((op_q == OP_WRITE) ? !write_range_ok : !read_range_ok) begin
      result = 4'd3;
    end else begin
      result = 4'd0;
    end
  end

  assign execute  = (parse_q == EXECUTE);
  assign write_fits = ~count_bad & write_range_ok;

  // a passing write spends at least a cycle in DATA, so its checks come from flops loaded there
  assign write_ok = execute & (op_q == OP_WRITE) & ~length_bad_q & write_fits_q;
  assign read_ok  = (op_q == OP_READ) & (result == 4'd0);

  // registers covered by a write whose range already checked out
  assign hit[1] = (addr_q == 8'd1);
  assign hit[2] = (addr_q <= 8'd2) & (last_addr >= 9'd2);
  assign hit[3] = (addr_q <= 8'd3) & (last_addr >= 9'd3);
  assign hit[4] = (last_addr == 9'd4);

  // parser and register file
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      parse_q             <= HEADER;
      op_q                <= '0;
      count_q             <= '0;
      addr_q              <= '0;
      pointer_q           <= '0;
      index_q             <= '0;
      length_bad_q        <= 1'b0;
      write_fits_q        <= 1'b0;
      hit_q               <= '0;
      control_shadow_q    <= '0;
      clear_shadow_q      <= '0;
      run_config_shadow_q <= '0;
      lambda_shadow_q     <= '0;
      blocks_q            <= 4'd1;
      forget_q            <= 4'd3;
      lambda_q            <= 23'h001000;
      status_snap_q       <= '0;
      exponent_snap_q     <= '0;
      response_pointer_q  <= '0;
      response_left_q     <= '0;
    end else begin
      write_fits_q <= write_fits;
      hit_q        <= hit;

      case (parse_q)
        HEADER: begin
          if (in_fire) begin
            op_q      <= cfg_in_data[31:28];
            count_q   <= cfg_in_data[23:16];
            addr_q    <= cfg_in_data[7:0];
            pointer_q <= cfg_in_data[7:0];
            index_q   <= '0;
            if (cfg_in_last) begin
              parse_q      <= EXECUTE;
              length_bad_q <= (cfg_in_data[31:28] == OP_WRITE);
            end else if ((cfg_in_data[31:28] == OP_WRITE) && (cfg_in_data[23:16] != 8'd0)
                         && (cfg_in_data[23:16] <= 8'd8)) begin
              parse_q      <= DATA;
              length_bad_q <= 1'b0;
            end else begin
              parse_q      <= DRAIN;
              length_bad_q <= 1'b1;
            end
          end
        end

        DATA: begin
          if (in_fire) begin
            case (pointer_q)
              8'd1: control_shadow_q    <= cfg_in_data[1:0];
              8'd2: clear_shadow_q      <= cfg_in_data[17:16];
              8'd3: run_config_shadow_q <= {cfg_in_data[11:8], cfg_in_data[3:0]};
              8'd4: lambda_shadow_q     <= cfg_in_data[22:0];
              default: begin
              end
            endcase
            pointer_q <= pointer_q + 8'd1;
            index_q   <= index_q + 4'd1;
            if (cfg_in_last) begin
              parse_q      <= EXECUTE;
              length_bad_q <= ({4'd0, index_q} != count_q - 8'd1);
            end else if ({4'd0, index_q} == count_q - 8'd1) begin
              parse_q      <= DRAIN;
              length_bad_q <= 1'b1;
            end
          end
        end

        DRAIN: begin
          if (in_fire && cfg_in_last) begin
            parse_q <= EXECUTE;
          end
        end

        EXECUTE: begin
          // writes land together, reads are sampled together
          if (write_ok && hit_q[3]) begin
            blocks_q <= run_config_shadow_q[3:0];
            forget_q <= run_config_shadow_q[7:4];
          end
          if (write_ok && hit_q[4]) begin
            lambda_q <= lambda_shadow_q;
          end
          status_snap_q      <= {blocks_done, sample_reset_q, overrun_q, done, busy, state};
          exponent_snap_q    <= {exp_vv, exp_vh, exp_hv, exp_hh, exp_block0};
          response_pointer_q <= addr_q;
          response_left_q    <= read_ok ? count_q[3:0] : 4'd0;
          parse_q            <= read_ok ? RESPOND : HEADER;
        end

        default: begin
          // the parser is done once the last word is in the output slice
          if (push) begin
            response_pointer_q <= response_pointer_q + 8'd1;
            response_left_q    <= response_left_q - 4'd1;
            if (response_left_q == 4'd1) begin
              parse_q <= HEADER;
            end
          end
        end
      endcase
    end
  end

  // response words
  logic [31:0] header_word;
  logic [31:0] read_word;

  assign header_word = {op_q, result, count_q, 8'h00, addr_q};

  always_comb begin
    case (response_pointer_q[2:0])
      3'd0: read_word = CAPABILITY;
      3'd2: read_word = {4'h0, status_snap_q[10:7], 6'd0, status_snap_q[6:5], 6'd0,
                         status_snap_q[4:3], 5'd0, status_snap_q[2:0]};
      3'd3: read_word = {20'd0, forget_q, 4'd0, blocks_q};
      3'd4: read_word = {9'd0, lambda_q};
      3'd5: read_word = {8'd0, exponent_snap_q[19:4], 4'd0, exponent_snap_q[3:0]};
      default: read_word = '0;
    endcase
  end

  // response words into the output slice
  assign offer      = execute | (parse_q == RESPOND);
  assign offer_data = execute ? header_word : read_word;
  assign offer_last = execute ? ~read_ok : (response_left_q == 4'd1);
  assign push       = offer & ~skid_valid_q;

  // Output slice of two entries. cfg_out_ready only loads the output registers and clears the
  // second entry, and the parser fills the slice on its own. The registers that a response reads
  // do not change once its header is out, so filling ahead changes no word.
  assign out_load = ~out_valid_q | cfg_out_ready;

  // response stream, cleared on the edge after the reset asserts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_data_q   <= '0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= skid_valid_q | offer;
        out_data_q  <= skid_valid_q ? skid_data_q : {32{offer}} & offer_data;
        out_last_q  <= skid_valid_q ? skid_last_q : offer & offer_last;
      end
      skid_valid_q <= ~out_load & (skid_valid_q | push);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q <= offer_data;
      skid_last_q <= offer_last;
    end
  end

  // request ready, low from a last word until its response is out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else if (in_fire && cfg_in_last) begin
      ready_q <= 1'b0;
    end else if (out_fire && out_last_q) begin
      ready_q <= 1'b1;
    end
  end

  // sticky status, the event winning over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q      <= 1'b0;
      sample_reset_q <= 1'b0;
    end else begin
      overrun_q      <= overrun_event | (overrun_q & ~(write_ok & hit_q[2] & clear_shadow_q[0]));
      sample_reset_q <= sample_reset_event
                      | (sample_reset_q & ~(write_ok & hit_q[2] & clear_shadow_q[1]));
    end
  end

  // commands, decoded in the write's cycle and driven from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      start_q <= write_ok & hit_q[1] & control_shadow_q[0];
      abort_q <= write_ok & hit_q[1] & control_shadow_q[1];
    end
  end

  // the raw reset drops ready at once, the synchronized one holds it until released
  assign cfg_in_ready  = ready_q & rst_n;
  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data  = out_data_q;
  assign cfg_out_last  = out_last_q;

  assign start_cmd  = start_q;
  assign abort_cmd  = abort_q;
  assign blocks_cfg = blocks_q;
  assign forget_cfg = forget_q;
  assign lambda_cfg = lambda_q;

endmodule
