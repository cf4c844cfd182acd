module xpic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 8.3333;
  localparam int RESET_SMP_CYCLES = 16;
  localparam int CASE_WORDS = 'h100 + 8 * 256;
  localparam int TAPS_AT = 'h40;
  localparam int SAMPLES_AT = 'h100;
  localparam int CLOSED_EXP_AT = 'h8;
  localparam int CLOSED_AT = 'h80;

  localparam int CFG_TIMEOUT = 20000;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;

  localparam int REG_CAPABILITY = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_RUN_CONFIG = 3;
  localparam int REG_LAMBDA = 4;
  localparam int REG_EXPONENT = 5;

  localparam logic [31:0] RUN_CONFIG_RESET = 32'h0000_0301;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_1000;
  localparam logic [31:0] RUN_CONFIG_MASK = 32'h0000_0f0f;
  localparam logic [31:0] LAMBDA_MASK = 32'h007f_ffff;
  localparam logic [31:0] STATUS_MASK = 32'h0f03_0307;
  localparam logic [31:0] EXPONENT_MASK = 32'h00ff_ff0f;
  localparam logic [31:0] CAPABILITY_FIXED = 32'h5850_0100;

  localparam int ST_IDLE = 0;
  localparam int ST_ACCUMULATE = 1;
  localparam int ST_SOLVE = 2;
  localparam int ST_CONVERT = 3;
  localparam int ST_UNLOAD = 4;
  localparam int ST_DONE = 5;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_LOW = 3;

  localparam int SOFT_FULL = 0;
  localparam int SOFT_RANDOM = 1;
  localparam int SOFT_BEATS = 2;

  localparam int SMP_BLOCK = 0;
  localparam int SMP_IDLE = 1;

  // ports
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic sample_marker = 1'b0;
  logic [11:0] sample_h_i = '0;
  logic [11:0] sample_h_q = '0;
  logic [11:0] sample_v_i = '0;
  logic [11:0] sample_v_q = '0;
  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;
  logic cfg_out_ready = 1'b1;
  logic tap_valid;
  logic [63:0] tap_data;
  logic tap_last;
  logic tap_ready = 1'b1;
  logic soft_in_valid = 1'b0;
  logic [159:0] soft_in_data = '0;
  logic soft_out_valid;
  logic [159:0] soft_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  xpic dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .sample_valid   (sample_valid),
    .sample_marker  (sample_marker),
    .sample_h_i     (sample_h_i),
    .sample_h_q     (sample_h_q),
    .sample_v_i     (sample_v_i),
    .sample_v_q     (sample_v_q),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_last    (cfg_in_last),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_ready  (cfg_out_ready),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_ready      (tap_ready),
    .soft_in_valid  (soft_in_valid),
    .soft_in_data   (soft_in_data),
    .soft_out_valid (soft_out_valid),
    .soft_out_data  (soft_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [31:0] shadow_run_config = RUN_CONFIG_RESET;
  logic [31:0] shadow_lambda = LAMBDA_RESET;
  real header_time = 0.0;
  int run_blocks = 1;
  int run_last_state = 0;
  int run_last_blocks = 0;
  bit run_tracking = 1'b0;

  localparam int JOB_RAW = 0;
  localparam int JOB_READ = 1;
  localparam int JOB_WRITE = 2;
  localparam int JOB_RELEASE = 3;
  logic [31:0] job_words [$];
  logic [31:0] job_response [$];
  logic [31:0] job_values [$];
  int job_kind = 0;
  int job_result = 0;
  bit job_valid = 1'b0;
  logic [31:0] pending_request = '0;

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 7.1428;
  int errors = 0;
  int max_errors = 30;
  bit finished = 1'b0;
  bit checks_on = 1'b0;
  bit trace = 1'b0;
  bit test_started = 1'b0;
  bit test_ended = 1'b0;
  int lanes = 0;

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors >= max_errors) begin
      finish_bench();
    end
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return $urandom_range(high, low);
  endfunction

  function automatic logic [159:0] random_soft();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // case vectors

  logic [63:0] case_mem [CASE_WORDS];
  string case_name = "";
  int case_blocks = 0;
  int case_blocks_cfg = 0;
  int case_forget = 0;
  int case_lambda = 0;
  int case_used = 0;
  logic [31:0] case_exponent = '0;

  task automatic load_case(input string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
    end
    $readmemh({"tests/cases/top/", name, ".hex"}, case_mem);
    case_name = name;
    case_blocks = int'(case_mem[0]);
    case_blocks_cfg = int'(case_mem[1]);
    case_forget = int'(case_mem[2]);
    case_lambda = int'(case_mem[3]);
    case_exponent = case_mem[4][31:0];
    case_used = int'(case_mem[5]);
    if (case_blocks < 1 || case_blocks > 8 || case_used < 1 || case_used > case_blocks) begin
      fatal($sformatf("case %s: missing or malformed vector file", name));
    end
  endtask

  function automatic logic [31:0] case_run_config();
    return {20'd0, case_forget[3:0], 4'd0, case_blocks_cfg[3:0]};
  endfunction

  // clocks

  real core_edge_time = 0.0;
  real smp_edge_time = 0.0;

  always @(posedge smp_clk) begin
    smp_edge_time = $realtime;
  end

  // soft-decision bus: driver and two-stage reference

  int soft_mode = SOFT_RANDOM;
  int soft_gap = 0;
  int soft_edges = 0;
  int soft_words = 0;
  logic model1_valid = 1'b0;
  logic model2_valid = 1'b0;
  logic [159:0] model1_data = '0;
  logic [159:0] model2_data = '0;
  bit model2_known = 1'b0;

  always @(posedge core_clk) begin
    if (!finished) begin
      soft_edges++;
      if (soft_edges > 3) begin
        if (soft_out_valid !== model2_valid) begin
          fail($sformatf("soft_out_valid is %b, expected %b (soft_in_valid two cycles earlier)",
                         soft_out_valid, model2_valid));
        end
        if (model2_known && soft_out_data !== model2_data) begin
          fail($sformatf("soft_out_data is %h, expected %h (last valid word two cycles back)",
                         soft_out_data, model2_data));
        end
        if (soft_out_valid) begin
          soft_words++;
        end
      end
      if (model1_valid) begin
        model2_data = model1_data;
        model2_known = 1'b1;
      end
      model2_valid = model1_valid;
      if (soft_in_valid) begin
        model1_data = soft_in_data;
      end
      model1_valid = soft_in_valid;

      case (soft_mode)
        SOFT_FULL: begin
          soft_in_valid <= 1'b1;
        end
        SOFT_BEATS: begin
          if (soft_gap > 0) begin
            soft_in_valid <= 1'b0;
            soft_gap--;
          end else begin
            soft_in_valid <= 1'b1;
            soft_gap = int'(pick(1, 30));
          end
        end
        default: begin
          soft_in_valid <= chance(70);
        end
      endcase
      soft_in_data <= random_soft();
    end
  end

  // reset bookkeeping

  int core_reset_edges = 1000;
  int core_release_edges = 1000;
  int smp_release_edges = 1000;

  always @(negedge core_rst_n) begin
    #0.01;
    if (cfg_in_ready !== 1'b0) begin
      fail("cfg_in_ready did not fall at once when core_rst_n was asserted");
    end
  end

  // outputs that may change only at a core_clk edge

  always @(tap_valid) begin
    if (checks_on && $realtime != core_edge_time) begin
      fail($sformatf("tap_valid changed to %b between core_clk edges", tap_valid));
    end
  end

  always @(cfg_out_valid) begin
    if (checks_on && $realtime != core_edge_time) begin
      fail($sformatf("cfg_out_valid changed to %b between core_clk edges", cfg_out_valid));
    end
  end

  always @(soft_out_valid) begin
    if (checks_on && $realtime != core_edge_time) begin
      fail($sformatf("soft_out_valid changed to %b between core_clk edges", soft_out_valid));
    end
  end

  // tap link monitor

  logic [63:0] tap_expect [64];
  logic [63:0] tap_seen [64];
  bit taps_armed = 1'b0;
  int tap_index = 0;
  int tap_sets = 0;
  int tap_mismatches = 0;
  int tap_transfers = 0;
  real last_tap_time = 0.0;
  bit tap_stalled = 1'b0;
  logic [63:0] tap_held_data = '0;
  logic tap_held_last = 1'b0;
  int tap_ready_mode = READY_HIGH;
  int tap_ready_count = 0;
  logic tap_ready_level = 1'b1;

  // configuration stream monitor

  bit cfg_pending = 1'b0;
  bit cfg_stalled = 1'b0;
  logic [31:0] cfg_held_data = '0;
  logic cfg_held_last = 1'b0;
  logic [31:0] resp_partial [$];
  logic [31:0] resp_words [$];
  int resp_lengths [$];
  int cfg_ready_mode = READY_HIGH;
  int cfg_ready_count = 0;
  logic cfg_ready_level = 1'b1;
  int cfg_gap_percent = 0;
  real cfg_taken_time = 0.0;

  function automatic string tap_text(input logic [63:0] word);
    return $sformatf("%h (n0 %0d,%0d n0+1 %0d,%0d)", word, $signed(word[63:48]),
                     $signed(word[47:32]), $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic void tap_transfer();
    tap_transfers++;
    if (trace) begin
      note($sformatf("tap %0d %h last %b", tap_index, tap_data, tap_last));
    end
    if (!taps_armed) begin
      fail($sformatf("tap transfer with no unload expected: tap_data %h tap_last %b", tap_data,
                     tap_last));
      return;
    end
    tap_seen[tap_index] = tap_data;
    if (tap_data !== tap_expect[tap_index]) begin
      tap_mismatches++;
      if (tap_mismatches <= 4) begin
        fail($sformatf("tap transfer %0d (set %0d, n0 %0d): expected %s, got %s", tap_index,
                       tap_index / 16, -16 + 2 * (tap_index % 16), tap_text(tap_expect[tap_index]),
                       tap_text(tap_data)));
      end
    end
    if (tap_last !== (tap_index == 63)) begin
      fail($sformatf("tap_last is %b on transfer %0d", tap_last, tap_index));
    end
    tap_index++;
    if (tap_last || tap_index == 64) begin
      if (tap_mismatches > 4) begin
        fail($sformatf("%0d of 64 tap transfers differ from the model", tap_mismatches));
      end
      if (tap_last && tap_index == 64) begin
        tap_sets++;
        last_tap_time = $realtime;
      end
      taps_armed = 1'b0;
      tap_index = 0;
    end
  endfunction

  function automatic logic next_tap_ready();
    case (tap_ready_mode)
      READY_HIGH: begin
        return 1'b1;
      end
      READY_LOW: begin
        return 1'b0;
      end
      READY_RANDOM: begin
        return chance(50);
      end
      default: begin
        if (tap_ready_count == 0) begin
          tap_ready_level = !tap_ready_level;
          tap_ready_count = tap_ready_level ? int'(pick(1, 40)) : int'(pick(20, 300));
        end
        tap_ready_count--;
        return tap_ready_level;
      end
    endcase
  endfunction

  function automatic logic next_cfg_ready();
    case (cfg_ready_mode)
      READY_HIGH: begin
        return 1'b1;
      end
      READY_LOW: begin
        return 1'b0;
      end
      READY_RANDOM: begin
        return chance(50);
      end
      default: begin
        if (cfg_ready_count == 0) begin
          cfg_ready_level = !cfg_ready_level;
          cfg_ready_count = cfg_ready_level ? int'(pick(1, 20)) : int'(pick(10, 120));
        end
        cfg_ready_count--;
        return cfg_ready_level;
      end
    endcase
  endfunction

  function automatic void check_core_edge();
    bit resetting;
    bit new_pending;
    resetting = !core_rst_n || core_release_edges <= 2;
    new_pending = 1'b0;

    if (resetting && cfg_in_ready) begin
      fail("cfg_in_ready high while the core reset or its synchronizer is active");
    end
    if ((!core_rst_n && core_reset_edges >= 2) || (core_rst_n && core_release_edges <= 2)) begin
      if (tap_valid) begin
        fail("tap_valid high after the first core_clk edge of a core reset");
      end
      if (cfg_out_valid) begin
        fail("cfg_out_valid high after the first core_clk edge of a core reset");
      end
    end

    // tap link
    if (!tap_valid && (tap_data != '0 || tap_last)) begin
      fail($sformatf("tap_data %h / tap_last %b not zero while tap_valid is low", tap_data,
                     tap_last));
    end
    if (tap_stalled && (!tap_valid || tap_data !== tap_held_data || tap_last !== tap_held_last)) begin
      fail($sformatf("tap link changed while stalled: valid %b data %h last %b, held %h last %b",
                     tap_valid, tap_data, tap_last, tap_held_data, tap_held_last));
    end
    tap_stalled = tap_valid && !tap_ready && core_rst_n;
    tap_held_data = tap_data;
    tap_held_last = tap_last;
    if (tap_valid && tap_ready) begin
      tap_transfer();
    end
    if (resetting) begin
      tap_index = 0;
      tap_mismatches = 0;
    end
    if (!core_rst_n) begin
      taps_armed = 1'b0;
    end

    // configuration response stream
    if (!cfg_out_valid && (cfg_out_data != '0 || cfg_out_last)) begin
      fail($sformatf("cfg_out_data %h / cfg_out_last %b not zero while cfg_out_valid is low",
                     cfg_out_data, cfg_out_last));
    end
    if (cfg_stalled && (!cfg_out_valid || cfg_out_data !== cfg_held_data ||
                        cfg_out_last !== cfg_held_last)) begin
      fail($sformatf("response changed while stalled: valid %b data %h last %b, held %h last %b",
                     cfg_out_valid, cfg_out_data, cfg_out_last, cfg_held_data, cfg_held_last));
    end
    cfg_stalled = cfg_out_valid && !cfg_out_ready && core_rst_n;
    cfg_held_data = cfg_out_data;
    cfg_held_last = cfg_out_last;
    if (cfg_pending && cfg_in_ready) begin
      fail("cfg_in_ready high between a request's last word and its response's last word");
    end
    if (cfg_in_valid && cfg_in_ready && cfg_in_last) begin
      new_pending = 1'b1;
    end
    if (cfg_out_valid && cfg_out_ready) begin
      if (!cfg_pending) begin
        fail($sformatf("response word %h with no complete request outstanding", cfg_out_data));
      end
      resp_partial.push_back(cfg_out_data);
      if (cfg_out_last) begin
        foreach (resp_partial[i]) begin
          resp_words.push_back(resp_partial[i]);
        end
        resp_lengths.push_back(resp_partial.size());
        resp_partial.delete();
        cfg_pending = 1'b0;
      end
    end
    if (new_pending) begin
      cfg_pending = 1'b1;
    end
    if (resetting) begin
      cfg_pending = 1'b0;
      resp_partial.delete();
      resp_words.delete();
      resp_lengths.delete();
    end
  endfunction

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (!core_rst_n) begin
      if (core_reset_edges < 1000) begin
        core_reset_edges++;
      end
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end
    if (trace && cfg_in_valid && cfg_in_ready) begin
      note($sformatf("cfg_in %h last %b", cfg_in_data, cfg_in_last));
    end
    if (trace && cfg_out_valid && cfg_out_ready) begin
      note($sformatf("cfg_out %h last %b", cfg_out_data, cfg_out_last));
    end
    if (checks_on && !finished) begin
      check_core_edge();
    end
    tap_ready <= next_tap_ready();
    cfg_out_ready <= next_cfg_ready();
  end

  // sample port driver

  typedef struct {
    int kind;
    int block;
    int count;
    int gap;
    int tag;
    int align;
  } smp_command_t;

  smp_command_t smp_queue [$];
  smp_command_t smp_command;
  bit smp_active = 1'b0;
  int smp_position = 0;
  bit smp_noisy = 1'b1;
  int driven_tag = -1;
  int driven_index = 0;
  int taken_tag = -1;
  int taken_index = -1;
  real marker_time [64];
  real last_time [64];

  task automatic drive_idle_sample();
    logic valid;
    valid = smp_noisy ? chance(60) : 1'b0;
    sample_valid <= valid;
    sample_marker <= valid ? 1'b0 : (smp_noisy ? chance(30) : 1'b0);
    sample_h_i <= 12'($urandom);
    sample_h_q <= 12'($urandom);
    sample_v_i <= 12'($urandom);
    sample_v_q <= 12'($urandom);
  endtask

  always @(posedge smp_clk) begin
    logic [63:0] word;
    if (sample_valid && driven_tag >= 0) begin
      taken_tag = driven_tag;
      taken_index = driven_index;
      if (driven_index == 0) begin
        marker_time[driven_tag] = $realtime;
        if (trace) begin
          note($sformatf("marker of block tag %0d", driven_tag));
        end
      end
      if (driven_index == 255) begin
        last_time[driven_tag] = $realtime;
        if (trace) begin
          note($sformatf("last sample of block tag %0d", driven_tag));
        end
      end
    end
    if (smp_rst_n && smp_release_edges < 1000) begin
      smp_release_edges++;
    end
    driven_tag = -1;
    if (!smp_active && smp_queue.size() > 0) begin
      smp_command = smp_queue.pop_front();
      smp_active = 1'b1;
      smp_position = 0;
    end
    if (smp_active && smp_command.kind == SMP_BLOCK) begin
      if (smp_position == 0 && smp_command.align != 0 && smp_release_edges != smp_command.align) begin
        drive_idle_sample();
        sample_valid <= 1'b0;
        sample_marker <= 1'b0;
        if (smp_release_edges > smp_command.align && smp_release_edges < 1000) begin
          fatal("sample driver missed its alignment to a sample reset release");
        end
      end else if (smp_position > 0 && chance(smp_command.gap)) begin
        drive_idle_sample();
        sample_valid <= 1'b0;
      end else begin
        word = case_mem[SAMPLES_AT + 256 * smp_command.block + smp_position];
        sample_valid <= 1'b1;
        sample_marker <= (smp_position == 0);
        sample_h_i <= word[47:36];
        sample_h_q <= word[35:24];
        sample_v_i <= word[23:12];
        sample_v_q <= word[11:0];
        driven_tag = smp_command.tag;
        driven_index = smp_position;
        smp_position++;
        if (smp_position >= smp_command.count) begin
          smp_active = 1'b0;
        end
      end
    end else if (smp_active) begin
      drive_idle_sample();
      smp_position++;
      if (smp_position >= smp_command.count) begin
        smp_active = 1'b0;
      end
    end else begin
      drive_idle_sample();
    end
  end

  task automatic queue_block(input int block, input int tag, input int count = 256,
                             input int gap = 0, input int align = 0);
    smp_command_t command;
    command.kind = SMP_BLOCK;
    command.block = block;
    command.count = count;
    command.gap = gap;
    command.tag = tag;
    command.align = align;
    marker_time[tag] = -1.0;
    last_time[tag] = -1.0;
    smp_queue.push_back(command);
  endtask

  task automatic queue_idle(input int cycles);
    smp_command_t command;
    command.kind = SMP_IDLE;
    command.block = 0;
    command.count = cycles;
    command.gap = 0;
    command.tag = -1;
    command.align = 0;
    smp_queue.push_back(command);
  endtask

  task automatic wait_samples_done();
    int waited;
    waited = 0;
    while (smp_active || smp_queue.size() > 0) begin
      @(posedge smp_clk);
      waited++;
      if (waited > 40000) begin
        fatal("sample driver did not finish");
      end
    end
  endtask

  task automatic wait_sample_taken(input int tag, input int index);
    int waited;
    waited = 0;
    while (!(taken_tag == tag && taken_index >= index)) begin
      @(posedge smp_clk);
      waited++;
      if (waited > 40000) begin
        fatal($sformatf("sample %0d of block tag %0d never taken", index, tag));
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // resets

  task automatic away_from_edges();
    real t;
    real from_core;
    real from_smp;
    forever begin
      t = $realtime;
      from_core = t - core_edge_time;
      from_smp = t - smp_edge_time;
      if (from_core > 0.3 && core_period - from_core > 0.3 && from_smp > 0.3 &&
          SMP_PERIOD - from_smp > 0.3) begin
        break;
      end
      #0.2;
    end
  endtask

  task automatic assert_resets(input bit core, input bit smp);
    away_from_edges();
    if (trace) begin
      note($sformatf("assert resets core %b smp %b", core, smp));
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_edges = 0;
      run_tracking = 1'b0;
      shadow_run_config = RUN_CONFIG_RESET;
      shadow_lambda = LAMBDA_RESET;
    end
    if (smp) begin
      smp_rst_n = 1'b0;
    end
  endtask

  task automatic release_resets(input bit core, input bit smp);
    away_from_edges();
    if (trace) begin
      note($sformatf("release resets core %b smp %b", core, smp));
    end
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edges = 0;
    end
    if (smp) begin
      smp_rst_n = 1'b1;
      smp_release_edges = 0;
    end
  endtask

  // asserts at a random phase, holds for at least the minimum length, releases mid-cycle
  task automatic pulse_resets(input bit core, input bit smp, input int extra_smp_cycles);
    #(pick(0, 9999) * SMP_PERIOD / 10000.0);
    assert_resets(core, smp);
    #(RESET_SMP_CYCLES * SMP_PERIOD + extra_smp_cycles * SMP_PERIOD + 0.05);
    release_resets(core, smp);
  endtask

  // configuration stream

  function automatic logic [31:0] header(input int op, input int count, input int address);
    return {op[3:0], 4'h0, count[7:0], 8'h00, address[7:0]};
  endfunction

  // Request inputs change only at falling edges of core_clk, because Verilator applies a
  // non-blocking assignment of a timed process before the clocked logic of the same edge.
  task automatic cfg_idle_now();
    cfg_in_valid = 1'b0;
    cfg_in_data = $urandom;
    cfg_in_last = chance(50);
  endtask

  task automatic cfg_drive_idle();
    @(negedge core_clk);
    cfg_idle_now();
  endtask

  task automatic cfg_put(input logic [31:0] word, input bit last);
    int waited;
    @(negedge core_clk);
    while (cfg_gap_percent > 0 && chance(cfg_gap_percent)) begin
      cfg_idle_now();
      @(negedge core_clk);
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    cfg_in_last = last;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fatal($sformatf("request word %h never taken (cfg_in_ready stays low)", word));
      end
    end while (!cfg_in_ready);
    cfg_taken_time = $realtime;
  endtask

  task automatic wait_response(output logic [31:0] response[$]);
    int waited;
    int length;
    waited = 0;
    while (resp_lengths.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fatal($sformatf("no response packet to request %h", pending_request));
      end
    end
    length = resp_lengths.pop_front();
    response.delete();
    for (int i = 0; i < length; i++) begin
      response.push_back(resp_words.pop_front());
    end
  endtask

  function automatic void check_response(input logic [31:0] request, input logic [31:0] response[$],
                                         input int result, input int length);
    logic [31:0] expected;
    expected = {request[31:28], result[3:0], request[23:16], 8'h00, request[7:0]};
    if (response.size() != length) begin
      fail($sformatf("request %h: response of %0d words, expected %0d", request, response.size(),
                     length));
    end
    if (response.size() > 0 && response[0] !== expected) begin
      fail($sformatf("request %h: response header %h, expected %h", request, response[0],
                     expected));
    end
  endfunction

  function automatic void check_status_value(input logic [31:0] value);
    int state;
    state = int'(value[2:0]);
    if ((value & ~STATUS_MASK) != 0) begin
      fail($sformatf("STATUS %h has reserved bits set", value));
    end
    if (state > ST_DONE) begin
      fail($sformatf("STATUS.STATE %0d is not a defined state", state));
    end
    if (value[8] !== (state >= ST_ACCUMULATE && state <= ST_UNLOAD)) begin
      fail($sformatf("STATUS %h: BUSY %b in state %0d", value, value[8], state));
    end
    if (value[9] !== (state == ST_DONE)) begin
      fail($sformatf("STATUS %h: DONE %b in state %0d", value, value[9], state));
    end
  endfunction

  function automatic void check_register(input int address, input logic [31:0] value);
    case (address)
      REG_CAPABILITY: begin
        if ((value & 32'hffff_fff0) !== CAPABILITY_FIXED || value[3:0] < 1 || value[3:0] > 3) begin
          fail($sformatf("CAPABILITY reads %h", value));
        end
        if (lanes != 0 && value[3:0] != lanes) begin
          fail($sformatf("CAPABILITY.LANES changed to %0d", value[3:0]));
        end
      end
      REG_CONTROL: begin
        if (value !== 32'h0) begin
          fail($sformatf("CONTROL reads %h, expected 0", value));
        end
      end
      REG_STATUS: begin
        check_status_value(value);
      end
      REG_RUN_CONFIG: begin
        if (value !== shadow_run_config) begin
          fail($sformatf("RUN_CONFIG reads %h, expected %h", value, shadow_run_config));
        end
      end
      REG_LAMBDA: begin
        if (value !== shadow_lambda) begin
          fail($sformatf("LAMBDA reads %h, expected %h", value, shadow_lambda));
        end
      end
      REG_EXPONENT: begin
        if ((value & ~EXPONENT_MASK) != 0) begin
          fail($sformatf("EXPONENT %h has reserved bits set", value));
        end
      end
      default: begin
        fail($sformatf("register %0d read, which does not exist", address));
      end
    endcase
  endfunction

  // run control

  function automatic void track_status(input logic [31:0] value);
    int state;
    int blocks_done;
    state = int'(value[2:0]);
    blocks_done = int'(value[27:24]);
    if (!run_tracking) begin
      return;
    end
    if (state < run_last_state) begin
      fail($sformatf("STATE went back from %0d to %0d during a run", run_last_state, state));
    end
    if (blocks_done < run_last_blocks || blocks_done > run_blocks) begin
      fail($sformatf("BLOCKS_DONE %0d after %0d, run of %0d blocks", blocks_done,
                     run_last_blocks, run_blocks));
    end
    if (state >= ST_SOLVE && blocks_done != run_blocks) begin
      fail($sformatf("STATE %0d with BLOCKS_DONE %0d of %0d", state, blocks_done, run_blocks));
    end
    if (state == ST_IDLE) begin
      fail("STATE went to idle during a run");
    end
    run_last_state = state;
    run_last_blocks = blocks_done;
  endfunction

  // configuration jobs, carried out by one server process

  task automatic run_job();
    int count;
    int address;
    pending_request = job_words[0];
    for (int i = 0; i < job_words.size(); i++) begin
      cfg_put(job_words[i], i == job_words.size() - 1);
      if (i == 0) begin
        header_time = cfg_taken_time;
      end
    end
    cfg_drive_idle();
    wait_response(job_response);
    job_values.delete();
    count = int'(job_words[0][23:16]);
    address = int'(job_words[0][7:0]);
    case (job_kind)
      JOB_READ: begin
        check_response(job_words[0], job_response, 0, count + 1);
        for (int i = 1; i < job_response.size(); i++) begin
          job_values.push_back(job_response[i]);
          check_register(address + i - 1, job_response[i]);
          if (address + i - 1 == REG_STATUS) begin
            track_status(job_response[i]);
          end
        end
      end
      JOB_WRITE: begin
        check_response(job_words[0], job_response, 0, 1);
        for (int i = 1; i < job_words.size(); i++) begin
          if (address + i - 1 == REG_RUN_CONFIG) begin
            shadow_run_config = job_words[i] & RUN_CONFIG_MASK;
          end
          if (address + i - 1 == REG_LAMBDA) begin
            shadow_lambda = job_words[i] & LAMBDA_MASK;
          end
        end
      end
      default: begin
        if (job_result >= 0) begin
          check_response(job_words[0], job_response, job_result, 1);
        end
      end
    endcase
  endtask

  initial begin
    forever begin
      wait (job_valid);
      if (job_kind == JOB_RELEASE) begin
        release_core_with_read();
      end else begin
        run_job();
      end
      job_valid = 1'b0;
    end
  end

  task automatic do_job(input int kind, input int result);
    job_kind = kind;
    job_result = result;
    job_valid = 1'b1;
    wait (!job_valid);
  endtask

  task automatic reg_read(input int address, input int count, output logic [31:0] values[$]);
    job_words = '{header(OP_READ, count, address)};
    do_job(JOB_READ, 0);
    values = job_values;
  endtask

  task automatic read_reg(input int address, output logic [31:0] value);
    job_words = '{header(OP_READ, 1, address)};
    do_job(JOB_READ, 0);
    value = job_values.size() > 0 ? job_values[0] : 32'h0;
  endtask

  task automatic reg_write(input int address, input logic [31:0] values[$]);
    job_words = '{header(OP_WRITE, values.size(), address)};
    foreach (values[i]) begin
      job_words.push_back(values[i]);
    end
    do_job(JOB_WRITE, 0);
  endtask

  task automatic write_reg(input int address, input logic [31:0] value);
    job_words = '{header(OP_WRITE, 1, address), value};
    do_job(JOB_WRITE, 0);
  endtask

  task automatic expect_reject(input logic [31:0] words[$], input int result);
    job_words = words;
    do_job(JOB_RAW, result);
  endtask

  task automatic cfg_request(input logic [31:0] words[$], output logic [31:0] response[$]);
    job_words = words;
    do_job(JOB_RAW, -1);
    response = job_response;
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(REG_STATUS, value);
  endtask

  task automatic status_now(output logic [31:0] value);
    read_reg(REG_STATUS, value);
  endtask

  task automatic configure_case();
    logic [31:0] values [$];
    values = '{case_run_config(), 32'(case_lambda)};
    reg_write(REG_RUN_CONFIG, values);
  endtask

  task automatic start_run();
    logic [31:0] status;
    write_reg(REG_CONTROL, 32'h1);
    read_status(status);
    if (status[2:0] != ST_ACCUMULATE || status[27:24] != 0 || status[9]) begin
      fail($sformatf("STATUS %h after START, expected accumulate with no blocks", status));
    end
    run_blocks = shadow_run_config[3:0] == 0 ? 1 : int'(shadow_run_config[3:0]);
    run_last_state = ST_ACCUMULATE;
    run_last_blocks = 0;
    run_tracking = 1'b1;
  endtask

  task automatic arm_taps();
    for (int i = 0; i < 64; i++) begin
      tap_expect[i] = case_mem[TAPS_AT + i];
    end
    tap_index = 0;
    tap_mismatches = 0;
    taps_armed = 1'b1;
  endtask

  task automatic poll_state(input int state, input int limit, output logic [31:0] status);
    int waited;
    real started;
    started = $realtime;
    forever begin
      status_now(status);
      if (int'(status[2:0]) == state) begin
        break;
      end
      if ($realtime - started > limit * core_period) begin
        fatal($sformatf("STATE %0d not reached within %0d cycles, STATUS %h", state, limit,
                        status));
      end
    end
  endtask

  task automatic poll_blocks(input int blocks, input int limit);
    logic [31:0] status;
    real started;
    started = $realtime;
    forever begin
      status_now(status);
      if (int'(status[27:24]) >= blocks) begin
        break;
      end
      if ($realtime - started > limit * core_period) begin
        fatal($sformatf("BLOCKS_DONE %0d not reached within %0d cycles, STATUS %h", blocks,
                        limit, status));
      end
    end
  endtask

  task automatic wait_taps(input int limit);
    int sets;
    int waited;
    sets = tap_sets;
    waited = 0;
    while (tap_sets == sets) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("tap set not complete within %0d cycles (%0d transfers so far)", limit,
                        tap_index));
      end
      if (!taps_armed && tap_sets == sets) begin
        fatal("tap set ended without a complete 64-transfer set");
      end
    end
  endtask

  // checks the end of a completed run
  task automatic check_done();
    logic [31:0] status;
    logic [31:0] exponent;
    read_status(status);
    if (status[2:0] != ST_DONE || !status[9] || status[8] || int'(status[27:24]) != run_blocks) begin
      fail($sformatf("STATUS %h after the last tap, expected done with %0d blocks", status,
                     run_blocks));
    end
    read_reg(REG_EXPONENT, exponent);
    if (exponent !== case_exponent) begin
      fail($sformatf("EXPONENT %h, model %h (case %s)", exponent, case_exponent, case_name));
    end
    run_tracking = 1'b0;
  endtask

  // sends blocks 0 to used - 1 of the case, two in flight at most
  task automatic send_case_blocks(input int first_tag, input int gap);
    for (int b = 0; b < case_used; b++) begin
      if (b >= 2) begin
        wait_samples_done();
        poll_blocks(b - 1, 20000);
        core_cycles(int'(pick(20, 60)));
      end
      queue_block(b, first_tag + b, 256, gap);
      queue_idle(int'(pick(1, 40)));
    end
    wait_samples_done();
  endtask

  // the inverse transform exponents can change only in convert, and BLOCK_EXP is known by solve
  task automatic case_run(input int first_tag, input int gap);
    logic [31:0] status;
    logic [31:0] at_start;
    logic [31:0] in_solve;
    configure_case();
    start_run();
    read_reg(REG_EXPONENT, at_start);
    arm_taps();
    send_case_blocks(first_tag, gap);
    poll_state(ST_SOLVE, 20000, status);
    read_reg(REG_EXPONENT, in_solve);
    if (in_solve[23:8] !== at_start[23:8]) begin
      fail($sformatf("EXPONENT %h in solve, %h after START: an inverse exponent changed before convert",
                     in_solve, at_start));
    end
    if (in_solve[3:0] !== case_exponent[3:0]) begin
      fail($sformatf("EXPONENT %h in solve, model BLOCK_EXP %0d", in_solve, case_exponent[3:0]));
    end
    wait_taps(60000);
    check_done();
  endtask

  task automatic full_case_run(input int gap);
    case_run(0, gap);
  endtask

  // start-up: random stimulus, then both resets at the minimum length

  task automatic random_start(input int cycles);
    soft_mode = SOFT_RANDOM;
    tap_ready_mode = READY_RANDOM;
    cfg_ready_mode = READY_RANDOM;
    smp_noisy = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      cfg_in_valid = chance(50);
      cfg_in_data = chance(50) ? header(int'(pick(0, 3)), int'(pick(0, 9)), int'(pick(0, 7))) :
                                 $urandom;
      cfg_in_last = chance(50);
    end
    if (chance(50)) begin
      queue_block(int'(pick(0, case_blocks - 1)), 63, int'(pick(10, 256)));
    end
  endtask

  task automatic release_core_with_read();
    logic [31:0] response [$];
    logic [31:0] request;
    int edges;
    request = header(OP_READ, 6, REG_CAPABILITY);
    pending_request = request;
    away_from_edges();
    if (trace) begin
      note("release core reset with a read");
    end
    core_rst_n = 1'b1;
    core_release_edges = 0;
    cfg_in_valid = 1'b1;
    cfg_in_data = request;
    cfg_in_last = 1'b1;
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
      if (trace) begin
        note($sformatf("release edge %0d ready %b valid %b rst %b", edges, cfg_in_ready, cfg_in_valid, core_rst_n));
      end
      if (edges > 50) begin
        fatal("no configuration word taken after the core reset");
      end
    end while (!cfg_in_ready);
    if (edges != 3) begin
      fail($sformatf("first request word after the core reset taken at edge %0d, expected 3",
                     edges));
    end
    cfg_drive_idle();
    wait_response(response);
    check_response(request, response, 0, 7);
    for (int i = 1; i < response.size(); i++) begin
      check_register(i - 1, response[i]);
    end
    if (response.size() == 7) begin
      if (lanes == 0) begin
        lanes = int'(response[1][3:0]);
      end
      if (response[3] !== 32'h0) begin
        fail($sformatf("STATUS %h after a core reset, expected 0", response[3]));
      end
      if (response[6] !== 32'h0) begin
        fail($sformatf("EXPONENT %h after a core reset, expected 0", response[6]));
      end
    end
  endtask

  task automatic core_reset_with_read(input int extra_smp_cycles);
    #(pick(0, 9999) * SMP_PERIOD / 10000.0);
    assert_resets(1'b1, 1'b0);
    #(RESET_SMP_CYCLES * SMP_PERIOD + extra_smp_cycles * SMP_PERIOD + 0.05);
    do_job(JOB_RELEASE, 0);
  endtask

  task automatic bring_up(input int order);
    random_start(int'(pick(20, 200)));
    #(pick(0, 9999) * SMP_PERIOD / 10000.0);
    case (order)
      0: begin
        assert_resets(1'b1, 1'b1);
      end
      1: begin
        assert_resets(1'b1, 1'b0);
        #(pick(0, 4000) / 1000.0);
        assert_resets(1'b0, 1'b1);
      end
      default: begin
        assert_resets(1'b0, 1'b1);
        #(pick(0, 4000) / 1000.0);
        assert_resets(1'b1, 1'b0);
      end
    endcase
    cfg_drive_idle();
    core_cycles(2);
    checks_on = 1'b1;
    #(RESET_SMP_CYCLES * SMP_PERIOD);
    if (order == 2) begin
      release_resets(1'b0, 1'b1);
      #(pick(0, 8000) / 1000.0);
    end
    if (order == 1) begin
      #(pick(0, 8000) / 1000.0);
    end
    if (order == 0) begin
      release_resets(1'b0, 1'b1);
    end
    do_job(JOB_RELEASE, 0);
    if (order == 1) begin
      release_resets(1'b0, 1'b1);
    end
    wait_samples_done();
    tap_ready_mode = READY_HIGH;
    cfg_ready_mode = READY_HIGH;
  endtask

  // runs

  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] cap;
    real start;
    real block_cycles;
    real latency;
    int seen;
    bit polling;
    load_case("workload");
    bring_up(0);
    soft_mode = SOFT_FULL;
    smp_noisy = 1'b1;
    read_reg(REG_CAPABILITY, cap);
    $display("FIGURE lanes %0d", cap[3:0]);
    configure_case();
    start_run();
    arm_taps();
    block_cycles = 0.0;
    seen = 0;
    polling = 1'b1;
    start = $realtime + 20.0 * core_period;
    fork
      begin
        for (int b = 0; b <= case_used; b++) begin
          #(start + b * 8192.0 * core_period - $realtime);
          queue_block(b, b, 256, 0);
        end
      end
      begin
        while (polling) begin
          status_now(status);
          while (seen < int'(status[27:24])) begin
            real cycles;
            cycles = (header_time + core_period - marker_time[seen]) / core_period;
            if (cycles > block_cycles) begin
              block_cycles = cycles;
            end
            seen++;
          end
          if (status[16] || status[17]) begin
            fail($sformatf("STATUS %h: OVERRUN or SAMPLE_RESET set in the workload", status));
          end
          if (int'(status[2:0]) == ST_DONE) begin
            polling = 1'b0;
          end
          if ($realtime - start > 60000.0 * core_period) begin
            fatal("workload run did not finish");
          end
        end
      end
    join
    if (tap_sets != 1) begin
      fail("workload run ended without its tap set");
    end
    latency = (last_tap_time - last_time[case_used - 1]) / core_period;
    $display("FIGURE block_cycles %0d", $rtoi($ceil(block_cycles)));
    $display("FIGURE latency_cycles %0d", $rtoi($ceil(latency)));
    check_done();
    read_status(status);
    if (status[16] || status[17] || int'(status[27:24]) != case_used) begin
      fail($sformatf("STATUS %h at the end of the workload", status));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] values [$];
    logic [31:0] request;
    logic [31:0] response [$];
    load_case("reset_core");
    bring_up(1);
    soft_mode = SOFT_RANDOM;

    // sticky bits set, then a core reset in the middle of a block's capture
    start_run();
    queue_block(1, 1, 256, 10);
    wait_sample_taken(1, 100);
    pulse_resets(1'b0, 1'b1, 0);
    core_cycles(50);
    read_status(status);
    if (!status[17]) begin
      fail($sformatf("STATUS %h: SAMPLE_RESET not set by a sample reset in mid-block", status));
    end
    queue_block(2, 2, 256, 0);
    wait_sample_taken(2, 150);
    core_reset_with_read(int'(pick(0, 3)));
    wait_samples_done();

    // core reset while an accepted block is transformed or accumulated
    start_run();
    queue_block(1, 3, 256, 0);
    wait_sample_taken(3, 255);
    core_cycles(int'(pick(1800, 2600)));
    read_status(status);
    note($sformatf("core reset in accumulate, STATUS %h", status));
    core_reset_with_read(int'(pick(0, 20)));
    run_tracking = 1'b0;

    // core reset during a write packet and during a stalled response
    cfg_put(header(OP_WRITE, 2, REG_RUN_CONFIG), 1'b0);
    cfg_put(32'h0000_0a02, 1'b0);
    cfg_drive_idle();
    core_cycles(int'(pick(1, 5)));
    core_reset_with_read(0);
    read_reg(REG_RUN_CONFIG, status);
    cfg_ready_mode = READY_LOW;
    request = header(OP_READ, 6, REG_CAPABILITY);
    cfg_put(request, 1'b1);
    cfg_drive_idle();
    while (!cfg_out_valid) begin
      @(posedge core_clk);
    end
    core_cycles(int'(pick(0, 5)));
    #(pick(0, 9999) * SMP_PERIOD / 10000.0);
    assert_resets(1'b1, 1'b0);
    core_cycles(1);
    cfg_ready_mode = READY_RANDOM;
    #(RESET_SMP_CYCLES * SMP_PERIOD + 0.05);
    do_job(JOB_RELEASE, 0);
    read_reg(REG_LAMBDA, status);
    cfg_ready_mode = READY_HIGH;

    // core reset in the unload: no tap_last, tap_valid falls on an edge
    start_run();
    arm_taps();
    tap_ready_mode = READY_RANDOM;
    queue_block(0, 4, 256, 0);
    wait_samples_done();
    poll_blocks(1, 20000);
    while (!(tap_index >= 20 && tap_index < 50)) begin
      @(posedge core_clk);
      if (tap_sets > 0) begin
        fatal("unload finished before the core reset could be applied");
      end
    end
    core_reset_with_read(int'(pick(0, 10)));
    run_tracking = 1'b0;
    tap_ready_mode = READY_HIGH;
    core_cycles(100);
    if (tap_sets != 0) begin
      fail("a tap set completed across a core reset");
    end

    // a run from the register reset values, START taken at the first edge after a reset
    assert_resets(1'b1, 1'b0);
    #(RESET_SMP_CYCLES * SMP_PERIOD + 0.05);
    away_from_edges();
    core_rst_n = 1'b1;
    core_release_edges = 0;
    cfg_in_valid = 1'b1;
    cfg_in_data = header(OP_WRITE, 1, REG_CONTROL);
    cfg_in_last = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge core_clk);
      if (edge_count == 3 && !cfg_in_ready) begin
        fail("START header not taken at the first edge after the core reset's synchronizer");
      end
    end
    while (!cfg_in_ready) begin
      @(posedge core_clk);
    end
    cfg_put(32'h1, 1'b1);
    cfg_drive_idle();
    wait_response(response);
    check_response(header(OP_WRITE, 1, REG_CONTROL), response, 0, 1);
    run_blocks = 1;
    run_last_state = ST_ACCUMULATE;
    run_last_blocks = 0;
    run_tracking = 1'b1;
    arm_taps();
    tap_ready_mode = READY_RANDOM;
    send_case_blocks(5, 5);
    wait_taps(60000);
    check_done();
  endtask

  task automatic test_reset_smp();
    logic [31:0] status;
    int points;
    load_case("reset_smp");
    bring_up(2);
    configure_case();
    start_run();

    // sample reset near the end of a block, swept over the last samples and the clock phases
    points = 24;
    for (int p = 0; p < points; p++) begin
      int index;
      real phase;
      index = 240 + (p * 7) % 14;
      queue_block(2 + p % 2, 16 + p, 256, p % 3 == 0 ? 10 : 0);
      wait_sample_taken(16 + p, index);
      phase = p * 0.37 + pick(0, 999) / 1000.0;
      phase = phase - $floor(phase);
      #(phase * SMP_PERIOD * 0.98);
      if (taken_index >= 255) begin
        fatal("sweep point missed the block's last sample");
      end
      assert_resets(1'b0, 1'b1);
      if (p % 4 == 0) begin
        status_now(status);
      end
      #(RESET_SMP_CYCLES * SMP_PERIOD + pick(0, 3) * SMP_PERIOD + 0.05);
      release_resets(1'b0, 1'b1);
      wait_samples_done();
      core_cycles(int'(pick(5, 30)));
      status_now(status);
      if (!status[17] || status[27:24] != 0 || status[2:0] != ST_ACCUMULATE || status[16]) begin
        fail($sformatf("sweep point %0d (reset after sample %0d): STATUS %h, expected accumulate, SAMPLE_RESET, no block",
                       p, index, status));
      end
      write_reg(REG_STATUS, 32'h0002_0000);
      status_now(status);
      if (status[17]) begin
        fail($sformatf("STATUS %h: SAMPLE_RESET not cleared by writing 1", status));
      end
    end

    // a read takes STATUS in the cycle after its header, however long its response is held
    queue_block(2, 40, 256, 0);
    wait_sample_taken(40, 100);
    cfg_ready_mode = READY_LOW;
    fork
      read_status(status);
      begin
        while (!cfg_out_valid) begin
          @(posedge core_clk);
        end
        pulse_resets(1'b0, 1'b1, 0);
        core_cycles(30);
        cfg_ready_mode = READY_HIGH;
      end
    join
    if (status[17]) begin
      fail($sformatf("STATUS %h: a read shows SAMPLE_RESET set after the read was taken", status));
    end
    wait_samples_done();
    status_now(status);
    if (!status[17]) begin
      fail($sformatf("STATUS %h: SAMPLE_RESET not set by a sample reset in mid-block", status));
    end
    write_reg(REG_STATUS, 32'h0002_0000);

    // a block in the middle, a marker during the reset, a marker one edge too early
    queue_block(2, 9, 132, 0);
    wait_sample_taken(9, 128);
    assert_resets(1'b0, 1'b1);
    queue_block(3, 10, 256, 0);
    #(RESET_SMP_CYCLES * SMP_PERIOD + 0.05);
    release_resets(1'b0, 1'b1);
    wait_samples_done();
    status_now(status);
    if (!status[17]) begin
      fail($sformatf("STATUS %h: SAMPLE_RESET not set by a sample reset in mid-block", status));
    end
    write_reg(REG_STATUS, 32'h0002_0000);
    pulse_resets(1'b0, 1'b1, 0);
    queue_block(3, 11, 256, 0, 1);
    wait_samples_done();
    core_cycles(3500);
    status_now(status);
    if (status[27:24] != 0) begin
      fail($sformatf("STATUS %h: a block whose marker came during or right after a sample reset was accumulated",
                     status));
    end
    write_reg(REG_STATUS, 32'h0002_0000);

    // the run's blocks, the first marker at the first edge after a sample reset
    arm_taps();
    tap_ready_mode = READY_RANDOM;
    assert_resets(1'b0, 1'b1);
    queue_block(0, 0, 256, 0, 2);
    queue_idle(int'(pick(1, 10)));
    #(RESET_SMP_CYCLES * SMP_PERIOD + 0.05);
    release_resets(1'b0, 1'b1);
    wait_samples_done();
    queue_block(1, 1, 256, 15);
    wait_samples_done();
    wait_taps(60000);
    check_done();
    read_status(status);
    if (status[16]) begin
      fail($sformatf("STATUS %h: OVERRUN set by the final run", status));
    end
  endtask

  task automatic test_xpol();
    load_case("xpol");
    bring_up(0);
    tap_ready_mode = READY_RANDOM;
    full_case_run(10);
  endtask

  task automatic test_abort();
    logic [31:0] status;
    logic [31:0] values [$];
    load_case("abort");
    bring_up(1);

    // accumulate: a block in capture while the one before it is transformed
    values = '{32'h0000_0002 | (32'(case_forget) << 8), 32'(case_lambda)};
    reg_write(REG_RUN_CONFIG, values);
    start_run();
    queue_block(1, 1, 256, 0);
    queue_block(2, 2, 256, 0);
    wait_sample_taken(2, int'(pick(20, 230)));
    abort_then_run("capture", ST_ACCUMULATE, 10);

    // forward transform
    start_run();
    queue_block(3, 3, 256, 0);
    wait_sample_taken(3, 255);
    core_cycles(int'(pick(30, 1500)));
    abort_then_run("forward transform", ST_ACCUMULATE, 11);

    // accumulation
    start_run();
    queue_block(4, 4, 256, 0);
    wait_sample_taken(4, 255);
    core_cycles(int'(pick(2160, 2540)));
    abort_then_run("accumulation", ST_ACCUMULATE, 12);

    // solve, copy and inverse transforms
    start_run();
    queue_block(1, 5, 256, 0);
    poll_state(ST_SOLVE, 20000, status);
    core_cycles(int'(pick(0, 600)));
    abort_then_run("solve", ST_SOLVE, 13);
    start_run();
    queue_block(2, 6, 256, 0);
    poll_state(ST_CONVERT, 30000, status);
    core_cycles(int'(pick(0, 150)));
    abort_then_run("copy", ST_CONVERT, 14);
    start_run();
    queue_block(3, 7, 256, 0);
    poll_state(ST_CONVERT, 30000, status);
    core_cycles(int'(pick(400, 3900)));
    abort_then_run("inverse transform", ST_CONVERT, 15);

    // a run aborted during a stalled unload must finish with tap_last
    configure_case();
    start_run();
    arm_taps();
    tap_ready_mode = READY_LOW;
    send_case_blocks(16, 0);
    poll_state(ST_UNLOAD, 30000, status);
    core_cycles(int'(pick(5, 40)));
    write_reg(REG_CONTROL, 32'h2);
    read_status(status);
    if (status[2:0] != ST_UNLOAD || !status[8]) begin
      fail($sformatf("STATUS %h after ABORT in a stalled unload, expected unload and BUSY", status));
    end
    write_reg(REG_CONTROL, 32'h1);
    read_status(status);
    if (status[2:0] != ST_UNLOAD || !status[8] || int'(status[27:24]) != run_blocks) begin
      fail($sformatf("STATUS %h after START during an aborted unload", status));
    end
    tap_ready_mode = READY_BURSTY;
    wait_taps(40000);
    tap_ready_mode = READY_HIGH;
    run_tracking = 1'b0;
    core_cycles(5);
    read_status(status);
    if (status[2:0] != ST_IDLE || status[9] || status[8]) begin
      fail($sformatf("STATUS %h after an aborted unload finished, expected idle without DONE",
                     status));
    end

    // ABORT while idle is ignored, START and ABORT together abort
    write_reg(REG_CONTROL, 32'h2);
    read_status(status);
    if (status[2:0] != ST_IDLE) begin
      fail($sformatf("STATUS %h after ABORT while idle", status));
    end
    start_run();
    run_tracking = 1'b0;
    write_reg(REG_CONTROL, 32'h3);
    read_status(status);
    if (status[2:0] != ST_IDLE || status[8]) begin
      fail($sformatf("STATUS %h after START and ABORT while busy, expected idle", status));
    end
    run_tracking = 1'b0;
  endtask

  // The run after the abort starts at once with its block right behind, so that a unit still
  // working for the aborted run would meet it. Its taps must be exact.
  task automatic abort_then_run(input string where, input int state, input int first_tag);
    logic [31:0] status;
    read_status(status);
    if (int'(status[2:0]) != state) begin
      fatal($sformatf("STATUS %h: the run is not in state %0d for its abort in %s", status, state,
                      where));
    end
    run_tracking = 1'b0;
    write_reg(REG_CONTROL, 32'h2);
    read_status(status);
    if (status[2:0] != ST_IDLE || status[8] || status[9]) begin
      fail($sformatf("STATUS %h after ABORT in %s, expected idle, not busy, not done", status,
                     where));
    end
    if (trace) begin
      note($sformatf("aborted in %s", where));
    end
    case_run(first_tag, 0);
  endtask

  task automatic test_wake();
    logic [31:0] status;
    load_case("wake");
    bring_up(0);
    soft_mode = SOFT_BEATS;
    smp_noisy = 1'b0;
    core_cycles(3000);
    configure_case();
    start_run();
    arm_taps();

    // three blocks back to back, each marker on the edge after the last sample before it,
    // and no packet in flight: the third finds no pair
    queue_block(0, 0, 256, 0);
    queue_block(1, 1, 256, 0);
    queue_block(3, 2, 256, 0);
    wait_samples_done();
    if (marker_time[1] - last_time[0] > 1.5 * SMP_PERIOD ||
        marker_time[2] - last_time[1] > 1.5 * SMP_PERIOD) begin
      fail("wake blocks were not sent back to back");
    end
    core_cycles(200);
    poll_blocks(2, 20000);
    status_now(status);
    if (!status[16]) begin
      fail($sformatf("STATUS %h: OVERRUN not set by a block with no free pair", status));
    end
    if (int'(status[27:24]) != 2) begin
      fail($sformatf("STATUS %h: expected two blocks accumulated before the overrun block", status));
    end
    write_reg(REG_STATUS, 32'h0001_0000);
    status_now(status);
    if (status[16]) begin
      fail($sformatf("STATUS %h: OVERRUN not cleared by writing 1", status));
    end
    core_cycles(500);

    // the run's last block, then two more: with BLOCKS reached they are ignored, no OVERRUN
    queue_block(2, 3, 256, 0);
    queue_idle(int'(pick(2, 4)));
    queue_block(3, 4, 256, 0);
    queue_block(3, 5, 256, 0);
    wait_samples_done();
    status_now(status);
    if (status[16]) begin
      fail($sformatf("STATUS %h: OVERRUN set by markers after the run's last block", status));
    end
    wait_taps(60000);
    check_done();

    // START from done after another idle stretch clears DONE
    core_cycles(2000);
    start_run();
    write_reg(REG_CONTROL, 32'h2);
    run_tracking = 1'b0;
    read_status(status);
    if (status[2:0] != ST_IDLE || status[9]) begin
      fail($sformatf("STATUS %h after START from done and ABORT", status));
    end
  endtask

  task automatic test_singular();
    load_case("singular_zero");
    bring_up(2);
    tap_ready_mode = READY_RANDOM;
    full_case_run(0);
    load_case("singular_tiny");
    full_case_run(5);
  endtask

  task automatic test_config();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] values [$];
    logic [31:0] words [$];
    load_case("config");
    bring_up(1);
    cfg_ready_mode = READY_BURSTY;
    cfg_gap_percent = 20;

    // reset values, one register at a time
    for (int address = 0; address <= REG_EXPONENT; address++) begin
      read_reg(address, value);
    end
    read_reg(REG_RUN_CONFIG, value);
    if (value !== RUN_CONFIG_RESET) begin
      fail($sformatf("RUN_CONFIG reset value %h", value));
    end
    read_reg(REG_LAMBDA, value);
    if (value !== LAMBDA_RESET) begin
      fail($sformatf("LAMBDA reset value %h", value));
    end
    read_reg(REG_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reset value %h", value));
    end
    read_reg(REG_EXPONENT, value);
    if (value !== 32'h0) begin
      fail($sformatf("EXPONENT reset value %h", value));
    end

    // reserved bits
    write_reg(REG_RUN_CONFIG, 32'hffff_ffff);
    write_reg(REG_LAMBDA, 32'hffff_ffff);
    write_reg(REG_STATUS, 32'hffff_ffff);
    write_reg(REG_CONTROL, 32'hffff_fffc);
    reg_read(REG_CAPABILITY, 6, values);

    // result codes, in the order of the checks
    for (int op = 0; op < 16; op++) begin
      if (op != OP_WRITE && op != OP_READ) begin
        words = '{header(op, 1, REG_STATUS)};
        expect_reject(words, 1);
      end
    end
    words = '{header(0, 0, 'h80), 32'h1, 32'h1};
    expect_reject(words, 1);
    words = '{header(OP_READ, 0, REG_STATUS)};
    expect_reject(words, 2);
    words = '{header(OP_READ, 9, REG_CAPABILITY)};
    expect_reject(words, 2);
    words = '{header(OP_READ, 1, REG_STATUS), header(OP_READ, 1, REG_STATUS)};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 0, REG_RUN_CONFIG)};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 9, REG_RUN_CONFIG), 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6,
              32'h7, 32'h8, 32'h9};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 1, REG_RUN_CONFIG)};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 2, REG_RUN_CONFIG), 32'h0000_0505};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 1, REG_RUN_CONFIG), 32'h0000_0505, 32'h0000_0606, 32'h0000_0707};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 2, REG_CAPABILITY), 32'h0};
    expect_reject(words, 2);
    words = '{header(OP_WRITE, 1, 'h40)};
    expect_reject(words, 2);
    words = '{header(OP_READ, 1, 6)};
    expect_reject(words, 3);
    words = '{header(OP_READ, 1, 'hff)};
    expect_reject(words, 3);
    words = '{header(OP_READ, 2, REG_EXPONENT)};
    expect_reject(words, 3);
    words = '{header(OP_READ, 8, REG_CAPABILITY)};
    expect_reject(words, 3);
    words = '{header(OP_READ, 4, 'hfe)};
    expect_reject(words, 3);
    words = '{header(OP_WRITE, 1, REG_CAPABILITY), 32'h0};
    expect_reject(words, 3);
    words = '{header(OP_WRITE, 1, REG_EXPONENT), 32'h0};
    expect_reject(words, 3);
    words = '{header(OP_WRITE, 2, REG_LAMBDA), 32'h0000_0077, 32'h0};
    expect_reject(words, 3);
    words = '{header(OP_WRITE, 2, REG_CAPABILITY), 32'h0, 32'h1};
    expect_reject(words, 3);
    words = '{header(OP_WRITE, 1, 6), 32'h1};
    expect_reject(words, 3);
    reg_read(REG_CAPABILITY, 6, values);
    if (values.size() == 6 && values[2][2:0] != ST_IDLE) begin
      fail($sformatf("STATUS %h: a rejected write started a run", values[2]));
    end

    // reserved header bits are ignored
    words = '{32'h2f01_ab04};
    cfg_request(words, values);
    check_response(words[0], values, 0, 2);
    if (values.size() == 2) begin
      check_register(REG_LAMBDA, values[1]);
    end

    // multi-register access
    values = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0c05, 32'h0012_3456};
    reg_write(REG_CONTROL, values);
    reg_read(REG_CONTROL, 5, values);
    values = '{32'h0000_0407, 32'h0065_4321};
    reg_write(REG_RUN_CONFIG, values);
    for (int count = 1; count <= 6; count++) begin
      reg_read(REG_CAPABILITY, count, values);
    end
    reg_read(REG_STATUS, 4, values);

    // a run with RUN_CONFIG and LAMBDA rewritten while busy
    cfg_gap_percent = 10;
    configure_case();
    start_run();
    arm_taps();
    values = '{32'h0000_0902, 32'h0000_0007};
    reg_write(REG_RUN_CONFIG, values);
    reg_read(REG_RUN_CONFIG, 2, values);
    write_reg(REG_CONTROL, 32'h1);
    read_status(status);
    if (status[2:0] != ST_ACCUMULATE) begin
      fail($sformatf("STATUS %h after START in accumulate", status));
    end
    queue_block(0, 0, 256, 10);
    wait_samples_done();
    poll_state(ST_SOLVE, 20000, status);
    write_reg(REG_CONTROL, 32'h1);
    status_now(status);
    write_reg(REG_LAMBDA, 32'h0040_0000);
    write_reg(REG_STATUS, 32'hffff_ffff);
    status_now(status);
    wait_taps(60000);
    check_done();

    // DONE is not cleared by writing 1, START and ABORT together from done do nothing
    write_reg(REG_STATUS, 32'h0000_0200);
    write_reg(REG_CONTROL, 32'h3);
    read_status(status);
    if (status[2:0] != ST_DONE || !status[9]) begin
      fail($sformatf("STATUS %h: expected done to stay", status));
    end

    // both sticky bits, cleared one at a time
    values = '{32'h0000_0303, 32'h0000_1000};
    reg_write(REG_RUN_CONFIG, values);
    start_run();
    queue_block(1, 1, 256, 0);
    queue_idle(int'(pick(2, 20)));
    queue_block(0, 2, 256, 0);
    queue_idle(int'(pick(2, 20)));
    queue_block(1, 3, 256, 0);
    wait_samples_done();
    poll_blocks(1, 20000);
    core_cycles(50);
    queue_block(0, 4, 256, 0);
    wait_sample_taken(4, 60);
    pulse_resets(1'b0, 1'b1, 0);
    wait_samples_done();
    core_cycles(20);
    read_status(status);
    if (status[17:16] != 2'b11) begin
      fail($sformatf("STATUS %h: expected OVERRUN and SAMPLE_RESET", status));
    end
    write_reg(REG_STATUS, 32'h0000_0000);
    read_status(status);
    if (status[17:16] != 2'b11) begin
      fail($sformatf("STATUS %h: writing 0 cleared a sticky bit", status));
    end
    write_reg(REG_STATUS, 32'h0001_0000);
    read_status(status);
    if (status[17:16] != 2'b10) begin
      fail($sformatf("STATUS %h: expected SAMPLE_RESET alone after clearing OVERRUN", status));
    end
    write_reg(REG_STATUS, 32'h0002_0000);
    read_status(status);
    if (status[17:16] != 2'b00) begin
      fail($sformatf("STATUS %h: expected both sticky bits clear", status));
    end
    run_tracking = 1'b0;
    write_reg(REG_CONTROL, 32'h3);
    read_status(status);
    if (status[2:0] != ST_IDLE || status[8] || status[9]) begin
      fail($sformatf("STATUS %h after START and ABORT while busy", status));
    end
    run_tracking = 1'b0;
    cfg_ready_mode = READY_RANDOM;
    cfg_gap_percent = 0;
    reg_read(REG_CAPABILITY, 6, values);
  endtask

  task automatic test_taps();
    logic [31:0] status;
    load_case("taps");
    bring_up(0);
    configure_case();
    start_run();
    arm_taps();
    tap_ready_mode = READY_LOW;

    // with BLOCKS blocks captured and no pair free, a marker a few samples after the last
    // block is ignored and sets no OVERRUN
    queue_block(0, 0, 256, 20);
    queue_idle(int'(pick(1, 40)));
    queue_block(1, 1, 256, 20);
    queue_idle(int'(pick(2, 4)));
    queue_block(4, 5, 256, 0);
    wait_samples_done();
    status_now(status);
    if (status[16]) begin
      fail($sformatf("STATUS %h: OVERRUN set by a marker after the run's last block", status));
    end

    // preambles during solve, convert and a stalled unload are ignored
    poll_state(ST_SOLVE, 20000, status);
    queue_block(2, 2, 256, 0);
    poll_state(ST_CONVERT, 20000, status);
    wait_samples_done();
    queue_block(3, 3, 256, 0);
    poll_state(ST_UNLOAD, 20000, status);
    queue_block(4, 4, 256, 0);
    wait_samples_done();
    core_cycles(400);
    status_now(status);
    if (status[2:0] != ST_UNLOAD || status[16]) begin
      fail($sformatf("STATUS %h in a stalled unload", status));
    end
    if (!tap_valid) begin
      fail("tap_valid low in a stalled unload");
    end
    tap_ready_mode = READY_BURSTY;
    wait_taps(40000);
    check_done();
    read_status(status);
    if (status[16] || status[17]) begin
      fail($sformatf("STATUS %h: ignored preambles set a sticky bit", status));
    end
  endtask

  task automatic test_forget();
    logic [31:0] status;
    logic [31:0] values [$];
    load_case("forget");
    bring_up(2);
    tap_ready_mode = READY_RANDOM;

    // a block already in progress when START is written is not accepted
    queue_block(4, 9, 256, 0);
    wait_sample_taken(9, 40);
    values = '{32'h1, 32'h0, case_run_config(), 32'(case_lambda)};
    reg_write(REG_CONTROL, values);
    read_status(status);
    if (status[2:0] != ST_ACCUMULATE) begin
      fail($sformatf("STATUS %h after a write of START with RUN_CONFIG and LAMBDA", status));
    end
    run_blocks = case_used;
    run_last_state = ST_ACCUMULATE;
    run_last_blocks = 0;
    run_tracking = 1'b1;
    arm_taps();
    wait_samples_done();

    // a marker inside a block cuts it, and one right after a block's last sample starts the next
    queue_block(4, 10, 100, 0);
    queue_block(0, 0, 256, 10);
    queue_block(1, 1, 256, 0);
    wait_samples_done();
    poll_blocks(1, 20000);
    queue_block(4, 11, 180, 0);
    queue_block(2, 2, 256, 0);
    wait_samples_done();
    poll_blocks(2, 20000);
    queue_block(3, 3, 256, 0);
    wait_samples_done();
    wait_taps(60000);
    check_done();
  endtask

  // closed form of the tap link

  function automatic real closed_tap(input int tap, input bit quadrature);
    logic [63:0] word;
    word = case_mem[CLOSED_AT + tap];
    return $itor(quadrature ? $signed(word[31:0]) : $signed(word[63:32])) / 256.0;
  endfunction

  function automatic int seen_tap(input int tap, input bit quadrature);
    logic [63:0] word;
    word = tap_seen[tap / 2] << (32 * (tap % 2));
    return quadrature ? int'($signed(word[47:32])) : int'($signed(word[63:48]));
  endfunction

  function automatic string tap_name(input int tap, input bit quadrature);
    string sets [4] = '{"HH", "HV", "VH", "VV"};
    string parts [2] = '{"in-phase", "quadrature"};
    return $sformatf("%s tap %0d %s", sets[tap / 32], tap % 32 - 16, parts[quadrature]);
  endfunction

  // Taps within 5 units of the closed form pass. The convert rounds by 0.5, the solve's
  // truncations take up to 1.6, the inverse transform's rounding and twiddles about 2, and the
  // forward transform's rounding, which the closed form does not have, 0.4.
  localparam real CLOSED_TOLERANCE = 5.0;
  localparam int HH_MAIN = 16;
  localparam int VV_MAIN = 112;

  function automatic void check_closed_form();
    int outside;
    int worst_tap;
    bit worst_part;
    bit quadrature;
    real worst;
    real difference;
    string message;
    note($sformatf("main taps, in-phase: HH %0d (closed form %0.2f), VV %0d (closed form %0.2f)",
                   seen_tap(HH_MAIN, 1'b0), closed_tap(HH_MAIN, 1'b0), seen_tap(VV_MAIN, 1'b0),
                   closed_tap(VV_MAIN, 1'b0)));
    outside = 0;
    worst = 0.0;
    worst_tap = 0;
    worst_part = 1'b0;
    for (int tap = 0; tap < 128; tap++) begin
      for (int part = 0; part < 2; part++) begin
        quadrature = part[0];
        difference = $itor(seen_tap(tap, quadrature)) - closed_tap(tap, quadrature);
        difference = difference < 0.0 ? -difference : difference;
        message = $sformatf("%s is %0d, closed form %0.2f", tap_name(tap, quadrature),
                            seen_tap(tap, quadrature), closed_tap(tap, quadrature));
        if (tap == HH_MAIN || tap == VV_MAIN) begin
          if (difference > CLOSED_TOLERANCE) begin
            fail({"main ", message});
          end
        end else begin
          if (difference > worst) begin
            worst = difference;
            worst_tap = tap;
            worst_part = quadrature;
          end
          if (difference > CLOSED_TOLERANCE) begin
            outside++;
            if (outside <= 4) begin
              fail(message);
            end
          end
        end
      end
    end
    if (outside > 4) begin
      fail($sformatf("%0d of the 252 other tap components are off the closed form by over %0.1f",
                     outside, CLOSED_TOLERANCE));
    end
    note($sformatf("%0d of 252 other tap components within %0.1f, largest difference %0.2f (%s)",
                   252 - outside, CLOSED_TOLERANCE, worst, tap_name(worst_tap, worst_part)));
  endfunction

  // Markers come 3,400 core cycles apart, so that each block's accumulation, about 2,940 cycles
  // from its marker, ends before the next block arrives.
  localparam int BLOCK_SPACING = 3400;

  // the case's blocks, one sample a cycle
  task automatic send_spaced_blocks(input int first_tag);
    int idle;
    idle = $rtoi(BLOCK_SPACING * core_period / SMP_PERIOD) - 256;
    for (int b = 0; b < case_used; b++) begin
      if (b > 0) begin
        queue_idle(idle);
      end
      queue_block(b, first_tag + b, 256, 0);
    end
    wait_samples_done();
  endtask

  task automatic closed_form_run(input int first_tag);
    logic [31:0] exponent;
    note($sformatf("case %s: RUN_CONFIG %h, LAMBDA %h", case_name, case_run_config(),
                   case_lambda));
    configure_case();
    start_run();
    arm_taps();
    send_spaced_blocks(first_tag);
    wait_taps(60000);
    check_done();
    read_reg(REG_EXPONENT, exponent);
    note($sformatf("EXPONENT %h", exponent));
    if (exponent[3:0] != case_mem[CLOSED_EXP_AT][3:0]) begin
      fail($sformatf("EXPONENT %h, the closed form takes BLOCK_EXP %0d", exponent,
                     case_mem[CLOSED_EXP_AT][3:0]));
    end
    check_closed_form();
  endtask

  // the preamble alone on the register reset values, then a working link at two levels
  task automatic test_main_taps();
    load_case("main_taps");
    bring_up(0);
    closed_form_run(0);
    load_case("main_taps_link10");
    closed_form_run(1);
    load_case("main_taps_link90");
    closed_form_run(4);
  endtask

  // Power-up. A run given +verilator+rand+reset+2 starts every register and memory of the
  // design at a random value. The resets are asserted only after both synchronizers are out of
  // reset, because an asynchronous reset that is low from time zero has no falling edge, and
  // event-driven simulation then never applies it to a register whose gated clock is idle.
  task automatic test_power_up();
    logic [31:0] values [$];
    load_case("reset_core");
    bring_up(int'(pick(0, 2)));
    soft_mode = SOFT_RANDOM;
    smp_noisy = 1'b1;

    // idle with sample noise and the tap link ready, longer than any unit's own sequence
    core_cycles(1200);
    cfg_ready_mode = READY_HIGH;
    reg_read(REG_CAPABILITY, 6, values);
    if (values.size() == 6 && (values[2] !== 32'h0 || values[5] !== 32'h0)) begin
      fail($sformatf("STATUS %h, EXPONENT %h idle after power-up, expected 0", values[2],
                     values[5]));
    end

    // a run on the register reset values, with the memories' start content never read
    start_run();
    arm_taps();
    tap_ready_mode = READY_RANDOM;
    send_case_blocks(0, 5);
    wait_taps(60000);
    check_done();
  endtask

  initial begin
    real smp_offset;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 30;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.1428;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    smp_offset = pick(1, 999) / 1000.0 * SMP_PERIOD;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(smp_offset);
        forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
      end
      begin
        #(200000.0 * core_period);
        fatal("watchdog: run did not end within 200000 core cycles");
      end
    join_none

    if (!(test_name inside {"workload", "reset_core", "reset_smp", "xpol", "abort", "wake",
                            "singular", "config", "taps", "forget", "main_taps",
                            "power_up"})) begin
      fatal($sformatf("unknown test %s", test_name));
    end
    test_started = 1'b1;
    wait (test_ended);
    core_cycles(20);
    note($sformatf("%0d soft-bus words, %0d tap transfers, %0d tap sets", soft_words,
                   tap_transfers, tap_sets));
    finish_bench();
  end

  // one process a run keeps each run's code apart
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_smp") begin
      test_reset_smp();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "xpol") begin
      test_xpol();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "abort") begin
      test_abort();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "wake") begin
      test_wake();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "singular") begin
      test_singular();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "taps") begin
      test_taps();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "forget") begin
      test_forget();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "main_taps") begin
      test_main_taps();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power_up") begin
      test_power_up();
      test_ended = 1'b1;
    end
  end

endmodule
