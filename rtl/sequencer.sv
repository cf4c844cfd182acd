module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_cmd,
  input  logic        abort_cmd,
  input  logic [3:0]  blocks_cfg,
  input  logic [3:0]  forget_cfg,
  input  logic [22:0] lambda_cfg,
  output logic [2:0]  state,
  output logic        busy,
  output logic        done,
  output logic [3:0]  blocks_done,
  output logic [3:0]  pair_owner,
  output logic        accept_en,
  output logic [1:0]  pair_free,
  output logic        abort_capture,
  output logic        abort_fft,
  output logic        abort_acc,
  output logic        abort_solver,
  output logic        abort_convert,
  input  logic        block_done,
  input  logic        block_pair,
  input  logic        block_flag0,
  output logic        fft_start,
  output logic        fft_pair,
  output logic        fft_inverse,
  output logic        fft_linked,
  output logic        fft_flag0_h,
  output logic        fft_flag0_v,
  input  logic        fft_done,
  input  logic [3:0]  fft_exp_h,
  input  logic [3:0]  fft_exp_v,
  output logic        acc_start,
  output logic        acc_pair,
  output logic        acc_solving,
  output logic        wt_solving,
  output logic        acc_first,
  output logic [3:0]  acc_exp_b,
  output logic [3:0]  acc_exp_0,
  output logic [3:0]  acc_forget,
  input  logic        acc_done,
  output logic        solve_start,
  output logic [22:0] solve_lambda,
  input  logic        solve_done,
  output logic        copy_start,
  input  logic        copy_done,
  input  logic        copy_flag0_h0,
  input  logic        copy_flag0_v0,
  input  logic        copy_flag0_h1,
  input  logic        copy_flag0_v1,
  output logic        unload_start,
  input  logic        unload_done,
  output logic [3:0]  exp_block0,
  output logic [3:0]  exp_hh,
  output logic [3:0]  exp_hv,
  output logic [3:0]  exp_vh,
  output logic [3:0]  exp_vv
);

  logic        reset_wake_q;
  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] SOLVE      = 3'd2;
  localparam logic [2:0] CONVERT    = 3'd3;
  localparam logic [2:0] UNLOAD     = 3'd4;
  localparam logic [2:0] DONE       = 3'd5;

  localparam logic [1:0] OWN_CAPTURE = 2'd0;
  localparam logic [1:0] OWN_ENGINE  = 2'd1;
  localparam logic [1:0] OWN_ACCUM   = 2'd2;
  localparam logic [1:0] OWN_CONVERT = 2'd3;

  logic        gclk;
  logic [2:0]  state_q;
  logic        busy_state;
  logic        start_run;
  logic        abort_now;
  logic        abort_capture_q;
  logic        abort_fft_q;
  logic        abort_acc_q;
  logic        abort_solver_q;
  logic        abort_convert_q;
  logic [3:0]  run_blocks_q;
  logic [3:0]  run_forget_q;
  logic [22:0] run_lambda_q;
  logic [3:0]  captured_q;
  logic [3:0]  blocks_done_q;
  logic [1:0]  full_q;
  logic [1:0]  flag_q;
  logic        proc_q;
  logic        proc_pair_q;
  logic        acc_pair_q;
  logic        acc_solving_q;
  logic        wt_solving_q;
  logic        pair_load;
  logic        solve_enter;
  logic        solve_leave;
  logic        proc_accum_q;
  logic [1:0]  owner_q [2];
  logic        accept_en_q;
  logic [1:0]  pair_free_q;
  logic        abort_pending_q;
  logic [1:0]  convert_step_q;
  logic        flag0_h1_q;
  logic        flag0_v1_q;
  logic        fft_start_q;
  logic        fft_pair_q;
  logic        fft_inverse_q;
  logic        fft_flag0_h_q;
  logic        fft_flag0_v_q;
  logic        acc_start_q;
  logic        acc_first_q;
  logic        solve_start_q;
  logic        copy_start_q;
  logic        unload_start_q;
  logic [3:0]  exp_block0_q;
  logic [3:0]  exp_hh_q;
  logic [3:0]  exp_hv_q;
  logic [3:0]  exp_vh_q;
  logic [3:0]  exp_vv_q;
  logic        last_block;
  logic        next_pair;

  assign busy_state = (state_q == ACCUMULATE) | (state_q == SOLVE) | (state_q == CONVERT)
                    | (state_q == UNLOAD);

  // abort wins over a start in the same write
  assign start_run = start_cmd & ~abort_cmd & ~busy_state;
  assign abort_now = abort_cmd & busy_state & (state_q != UNLOAD);

  assign last_block = (blocks_done_q + 4'd1 == run_blocks_q);
  assign next_pair  = ~full_q[0];

  // the gate also opens in reset, so that event-driven simulation resets every register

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
    .en      (busy_state | start_cmd | reset_wake_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      run_blocks_q    <= 4'd1;
      run_forget_q    <= '0;
      run_lambda_q    <= '0;
      captured_q      <= '0;
      blocks_done_q   <= '0;
      full_q          <= '0;
      flag_q          <= '0;
      proc_q          <= 1'b0;
      proc_accum_q    <= 1'b0;
      owner_q[0]      <= OWN_CAPTURE;
      owner_q[1]      <= OWN_CAPTURE;
      accept_en_q     <= 1'b0;
      pair_free_q     <= '0;
      abort_pending_q <= 1'b0;
      convert_step_q  <= '0;
      flag0_h1_q      <= 1'b0;
      flag0_v1_q      <= 1'b0;
      fft_start_q     <= 1'b0;
      fft_pair_q      <= 1'b0;
      fft_inverse_q   <= 1'b0;
      fft_flag0_h_q   <= 1'b0;
      fft_flag0_v_q   <= 1'b0;
      acc_start_q     <= 1'b0;
      acc_first_q     <= 1'b0;
      solve_start_q   <= 1'b0;
      copy_start_q    <= 1'b0;
      unload_start_q  <= 1'b0;
      exp_block0_q    <= '0;
      exp_hh_q        <= '0;
      exp_hv_q        <= '0;
      exp_vh_q        <= '0;
      exp_vv_q        <= '0;
    end else begin
      fft_start_q    <= 1'b0;
      acc_start_q    <= 1'b0;
      solve_start_q  <= 1'b0;
      copy_start_q   <= 1'b0;
      unload_start_q <= 1'b0;

      if (start_run) begin
        state_q         <= ACCUMULATE;
        run_blocks_q    <= (blocks_cfg == 4'd0) ? 4'd1 : blocks_cfg;
        run_forget_q    <= forget_cfg;
        run_lambda_q    <= lambda_cfg;
        captured_q      <= '0;
        blocks_done_q   <= '0;
        full_q          <= '0;
        proc_q          <= 1'b0;
        owner_q[0]      <= OWN_CAPTURE;
        owner_q[1]      <= OWN_CAPTURE;
        accept_en_q     <= 1'b1;
        pair_free_q     <= 2'b11;
        exp_block0_q    <= '0;
        exp_hh_q        <= '0;
        exp_hv_q        <= '0;
        exp_vh_q        <= '0;
        exp_vv_q        <= '0;
      end else if (abort_now) begin
        state_q     <= IDLE;
        full_q      <= '0;
        proc_q      <= 1'b0;
        owner_q[0]  <= OWN_CAPTURE;
        owner_q[1]  <= OWN_CAPTURE;
        accept_en_q <= 1'b0;
        pair_free_q <= '0;
      end else begin
        case (state_q)
          ACCUMULATE: begin
            // a captured pair waits, owned by capture but not free
            if (block_done) begin
              full_q[block_pair]      <= 1'b1;
              flag_q[block_pair]      <= block_flag0;
              pair_free_q[block_pair] <= 1'b0;
              captured_q              <= captured_q + 4'd1;
              if (captured_q + 4'd1 == run_blocks_q) begin
                accept_en_q <= 1'b0;
              end
            end

            // one block at a time through the engine and the accumulator, in capture order
            if (!proc_q && (full_q != 2'b00)) begin
              proc_q                <= 1'b1;
              proc_accum_q          <= 1'b0;
              full_q[next_pair]     <= 1'b0;
              owner_q[next_pair]    <= OWN_ENGINE;
              fft_start_q           <= 1'b1;
              fft_pair_q            <= next_pair;
              fft_inverse_q         <= 1'b0;
              fft_flag0_h_q         <= flag_q[next_pair];
              fft_flag0_v_q         <= flag_q[next_pair];
            end

            if (proc_q && !proc_accum_q && fft_done) begin
              proc_accum_q         <= 1'b1;
              owner_q[proc_pair_q] <= OWN_ACCUM;
              acc_start_q          <= 1'b1;
              acc_first_q          <= (blocks_done_q == 4'd0);
              if (blocks_done_q == 4'd0) begin
                exp_block0_q <= fft_exp_h;
              end
            end

            if (proc_q && proc_accum_q && acc_done) begin
              proc_q        <= 1'b0;
              blocks_done_q <= blocks_done_q + 4'd1;
              if (last_block) begin
                state_q       <= SOLVE;
                solve_start_q <= 1'b1;
                owner_q[0]    <= OWN_CONVERT;
                owner_q[1]    <= OWN_CONVERT;
                accept_en_q   <= 1'b0;
                pair_free_q   <= '0;
              end else begin
                owner_q[proc_pair_q]     <= OWN_CAPTURE;
                pair_free_q[proc_pair_q] <= 1'b1;
              end
            end
          end

          SOLVE: begin
            if (solve_done) begin
              state_q        <= CONVERT;
              copy_start_q   <= 1'b1;
              convert_step_q <= 2'd0;
            end
          end

          CONVERT: begin
            // copy, then the inverse transforms of pair 0 and pair 1
            if (convert_step_q == 2'd0 && copy_done) begin
              convert_step_q <= 2'd1;
              owner_q[0]     <= OWN_ENGINE;
              fft_start_q    <= 1'b1;
              fft_pair_q     <= 1'b0;
              fft_inverse_q  <= 1'b1;
              fft_flag0_h_q  <= copy_flag0_h0;
              fft_flag0_v_q  <= copy_flag0_v0;
              flag0_h1_q     <= copy_flag0_h1;
              flag0_v1_q     <= copy_flag0_v1;
            end
            if (convert_step_q == 2'd1 && fft_done) begin
              convert_step_q <= 2'd2;
              exp_hh_q       <= fft_exp_h;
              exp_hv_q       <= fft_exp_v;
              owner_q[0]     <= OWN_CONVERT;
              owner_q[1]     <= OWN_ENGINE;
              fft_start_q    <= 1'b1;
              fft_pair_q     <= 1'b1;
              fft_flag0_h_q  <= flag0_h1_q;
              fft_flag0_v_q  <= flag0_v1_q;
            end
            if (convert_step_q == 2'd2 && fft_done) begin
              state_q        <= UNLOAD;
              exp_vh_q       <= fft_exp_h;
              exp_vv_q       <= fft_exp_v;
              owner_q[1]     <= OWN_CONVERT;
              unload_start_q <= 1'b1;
            end
          end

          UNLOAD: begin
            // an abort here waits for the last tap
            if (abort_cmd) begin
              abort_pending_q <= 1'b1;
            end
            if (unload_done) begin
              abort_pending_q <= 1'b0;
              if (abort_pending_q || abort_cmd) begin
                state_q <= IDLE;
              end else begin
                state_q <= DONE;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // loads of the pair and solve-state copies
  assign pair_load   = ~start_run & ~abort_now & (state_q == ACCUMULATE) & ~proc_q & (full_q != 2'b00);
  assign solve_enter = ~start_run & ~abort_now & (state_q == ACCUMULATE) & proc_q & proc_accum_q
                     & acc_done & last_block;
  assign solve_leave = abort_now | ((state_q == SOLVE) & solve_done);

  // The accumulator's capture read mux and the port selects of the weight and accumulator RAMs
  // each have a copy of their own beside them, so that none is driven across the die. keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      proc_pair_q   <= 1'b0;
      acc_pair_q    <= 1'b0;
      acc_solving_q <= 1'b0;
      wt_solving_q  <= 1'b0;
    end else begin
      if (pair_load) begin
        proc_pair_q <= next_pair;
        acc_pair_q  <= next_pair;
      end
      if (solve_enter) begin
        acc_solving_q <= 1'b1;
        wt_solving_q  <= 1'b1;
      end else if (solve_leave) begin
        acc_solving_q <= 1'b0;
        wt_solving_q  <= 1'b0;
      end
    end
  end

  // one abort flop per unit, on the free-running clock so that each clears after its pulse.
  // keep stops synthesis from merging the copies back into one flop with the whole fanout.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_capture_q <= 1'b0;
      abort_fft_q     <= 1'b0;
      abort_acc_q     <= 1'b0;
      abort_solver_q  <= 1'b0;
      abort_convert_q <= 1'b0;
    end else begin
      abort_capture_q <= abort_now;
      abort_fft_q     <= abort_now;
      abort_acc_q     <= abort_now;
      abort_solver_q  <= abort_now;
      abort_convert_q <= abort_now;
    end
  end

  assign state        = state_q;
  assign busy         = busy_state;
  assign done         = (state_q == DONE);
  assign blocks_done  = blocks_done_q;
  assign pair_owner   = {owner_q[1], owner_q[0]};
  assign accept_en    = accept_en_q;
  assign pair_free    = pair_free_q;
  assign abort_capture = abort_capture_q;
  assign abort_fft     = abort_fft_q;
  assign abort_acc     = abort_acc_q;
  assign abort_solver  = abort_solver_q;
  assign abort_convert = abort_convert_q;
  assign fft_start    = fft_start_q;
  assign fft_pair     = fft_pair_q;
  assign fft_inverse  = fft_inverse_q;
  assign fft_linked   = ~fft_inverse_q;
  assign fft_flag0_h  = fft_flag0_h_q;
  assign fft_flag0_v  = fft_flag0_v_q;
  assign acc_start    = acc_start_q;
  assign acc_pair     = acc_pair_q;
  assign acc_solving  = acc_solving_q;
  assign wt_solving   = wt_solving_q;
  assign acc_first    = acc_first_q;
  assign acc_exp_b    = fft_exp_h;
  assign acc_exp_0    = exp_block0_q;
  assign acc_forget   = run_forget_q;
  assign solve_start  = solve_start_q;
  assign solve_lambda = run_lambda_q;
  assign copy_start   = copy_start_q;
  assign unload_start = unload_start_q;
  assign exp_block0   = exp_block0_q;
  assign exp_hh       = exp_hh_q;
  assign exp_hv       = exp_hv_q;
  assign exp_vh       = exp_vh_q;
  assign exp_vv       = exp_vv_q;

endmodule
