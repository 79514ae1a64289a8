// Unit testbench of one rate bank, logging every operation for the model replay.
module tb_rate_bank;
  import rtg_pkg::*;

  localparam int NUM_BANKS = 4;
  localparam int LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS);
  localparam int WORDS = NUM_QPS / NUM_BANKS;
  localparam int RATE_PERIOD = 20;
  localparam int KIND_SEND = 1;
  localparam int KIND_CNP = 2;
  localparam int KIND_STATE = 3;
  localparam int KIND_GAP = 4;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [TIME_WIDTH-1:0] now = '0;
  int now_step = 1;
  config_t configuration;
  logic ready = 1'b0;
  logic init_done;
  logic cnp_valid;
  logic [LOCAL_WIDTH-1:0] cnp_qp;
  logic cnp_ready;
  logic send_valid = 1'b0;
  logic [LOCAL_WIDTH-1:0] send_qp = '0;
  logic send_credit;
  logic rate_update_valid;
  logic [LOCAL_WIDTH-1:0] rate_update_qp;
  logic rate_update_eligible;
  logic rate_update_send;
  logic state_valid = 1'b0;
  logic [LOCAL_WIDTH-1:0] state_qp = '0;
  logic state_ready;
  rate_word_t state_rate_word;

  rtg_rate_bank #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clock                (clock),
    .reset                (reset),
    .scan_enable          (1'b0),
    .now                  (now),
    .configuration        (configuration),
    .ready                (ready),
    .init_done            (init_done),
    .cnp_valid            (cnp_valid),
    .cnp_qp               (cnp_qp),
    .cnp_ready            (cnp_ready),
    .send_valid           (send_valid),
    .send_qp              (send_qp),
    .send_credit          (send_credit),
    .rate_update_valid    (rate_update_valid),
    .rate_update_qp       (rate_update_qp),
    .rate_update_eligible (rate_update_eligible),
    .rate_update_send     (rate_update_send),
    .state_valid          (state_valid),
    .state_qp             (state_qp),
    .state_ready          (state_ready),
    .state_rate_word      (state_rate_word)
  );

  always #5 clock = !clock;

  // TIME BASE AND CYCLE COUNT
  longint cycle = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    now <= now + TIME_WIDTH'(now_step);
  end

  // EVENT QUEUE
  // One pending bit per QP, served lowest first, as the event queue does.
  logic [WORDS-1:0] cnp_pending = '0;
  logic [WORDS-1:0] cnp_post = '0;
  longint cnp_head_cycle [WORDS];
  logic [LOCAL_WIDTH-1:0] cnp_head_qp;
  logic cnp_head_valid = 1'b0;

  always_comb begin
    cnp_valid = |cnp_pending;
    cnp_qp = '0;
    for (int q = WORDS - 1; q >= 0; q--) begin
      if (cnp_pending[q]) begin
        cnp_qp = LOCAL_WIDTH'(q);
      end
    end
  end

  always @(posedge clock) begin
    logic [WORDS-1:0] next_pending;
    next_pending = cnp_pending;
    if (cnp_ready) begin
      next_pending[cnp_qp] = 1'b0;
    end
    next_pending = next_pending | cnp_post;
    cnp_pending <= next_pending;
    cnp_post <= '0;
    if (cnp_valid && (!cnp_head_valid || (cnp_head_qp != cnp_qp))) begin
      cnp_head_cycle[cnp_qp] <= cycle;
    end
    cnp_head_valid <= cnp_valid && !cnp_ready;
    cnp_head_qp <= cnp_qp;
  end

  // SCHEDULER SIDE
  int credits = 6;
  int send_queue [$];

  always @(posedge clock) begin
    int returned;
    returned = send_credit ? 1 : 0;
    if (!reset && ready && (send_queue.size() != 0) && (credits + returned > 0)) begin
      send_valid <= 1'b1;
      send_qp <= LOCAL_WIDTH'(send_queue.pop_front());
      credits <= credits + returned - 1;
    end else begin
      send_valid <= 1'b0;
      credits <= credits + returned;
    end
  end

  // STATE PORT SIDE
  longint state_start;
  int state_latency_max = 0;

  always @(posedge clock) begin
    if (state_ready) begin
      state_valid <= 1'b0;
      if (int'(cycle - state_start) > state_latency_max) begin
        state_latency_max = int'(cycle - state_start);
      end
    end
  end

  // MEASUREMENTS
  logic w_is_cnp = 1'b0;
  int cnp_latency_max_quiet = 0;
  int cnp_latency_min_quiet = 99;
  int cnp_latency_max_load = 0;
  int cnp_count = 0;
  int measure_phase = 0;                // 1 without contention, 2 incast
  int failures = 0;

  always @(posedge clock) begin
    w_is_cnp <= dut.m2_valid && (dut.m2_kind == KIND_CNP);
    if (rate_update_valid && w_is_cnp) begin
      int latency;
      latency = int'(cycle - cnp_head_cycle[rate_update_qp]);
      cnp_count++;
      if (measure_phase == 2) begin
        if (latency > cnp_latency_max_load) cnp_latency_max_load = latency;
      end
      if (measure_phase == 1) begin
        if (latency > cnp_latency_max_quiet) cnp_latency_max_quiet = latency;
        if (latency < cnp_latency_min_quiet) cnp_latency_min_quiet = latency;
      end
    end
  end

  // LOG
  int log_file;

  always @(posedge clock) begin
    if (dut.issue_valid) begin
      $fdisplay(log_file, "ISSUE %0d %0d %0d", cycle, dut.issue_kind, dut.issue_qp);
    end
    if (dut.odd_grant[3]) begin
      $fdisplay(log_file, "GAPISSUE %0d %0d %0d", dut.gap_qp, dut.gap_rate, dut.gap_cycles_per_byte);
    end
    if (dut.m2_valid) begin
      rate_word_t result;
      result = dut.m2_word;
      result.next_time = dut.m2_result_time;
      result.gap_stale = dut.m2_result_stale;
      $fdisplay(log_file, "OP %0d %0d %0d %0d %0d %0d %0d %032h %0d %0d %0d",
                cycle, dut.m2_kind, dut.m2_qp, dut.time_now, dut.frame_bytes, dut.reciprocal_free,
                dut.m2_valid && (dut.m2_kind == 0 || dut.m2_kind == KIND_SEND || dut.m2_kind == KIND_CNP),
                result, dut.m2_result_eligible, dut.m2_submit, dut.reciprocal_rate);
    end
    if (state_ready) begin
      $fdisplay(log_file, "STATE %032h", state_rate_word);
    end
  end

  // WATCHDOG
  // A starved request leaves the stimulus waiting; end the run as a failure.
  always @(posedge clock) begin
    if (cycle > 400000) begin
      $display("ERROR watchdog: stimulus stuck at cycle %0d, %0d CNPs pending, state request %0d",
               cycle, $countones(cnp_pending), state_valid);
      $display("TB FAIL watchdog");
      $finish;
    end
  end

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  // Posts and backdoor writes happen at the falling edge, away from the
  // testbench and design processes of the rising edge.
  task automatic post_cnp(input int q);
    @(negedge clock);
    cnp_post[q] = 1'b1;
  endtask

  task automatic wait_quiet();
    while ((cnp_pending != '0) || (cnp_post != '0) || (send_queue.size() != 0) || send_valid
           || (dut.send_count != 0) || state_valid) begin
      @(posedge clock);
    end
    wait_cycles(6);
  endtask

  task automatic preload(input int q, input rate_word_t word);
    @(negedge clock);
    dut.g_pair[0].high.macro.memory[q] = word[127:64];
    dut.g_pair[0].low.macro.memory[q] = word[63:0];
    $fdisplay(log_file, "PRELOAD %0d %032h", q, word);
  endtask

  function automatic logic [CPB_WIDTH-1:0] reciprocal_of(input int rate);
    return CPB_WIDTH'((7200 * 32768) / rate);
  endfunction

  function automatic rate_word_t expiring_word(input int current, input int target, input int alpha);
    rate_word_t word;
    word = '0;
    word.current_rate = RATE_WIDTH'(current);
    word.target_rate = RATE_WIDTH'(target);
    word.alpha = ALPHA_WIDTH'(alpha);
    word.cycles_per_byte = reciprocal_of(current);
    word.next_time = now;
    word.rate_timer = VISIT_COUNT_WIDTH'(RATE_PERIOD - 1);
    return word;
  endfunction

  // A QP whose sweep visit is about 2 * ahead cycles away and not touched since it was last visited.
  function automatic int quiet_qp(input int ahead);
    return (int'(dut.sweep_index) + ahead) % WORDS;
  endfunction

  task automatic wait_submit(input int q);
    while (!(dut.m2_submit && (int'(dut.m2_qp) == q))) begin
      @(posedge clock);
    end
  endtask

  task automatic wait_free();
    while (!dut.reciprocal_free) begin
      @(posedge clock);
    end
  endtask

  task automatic log_config();
    $fdisplay(log_file, "CONFIG %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              cycle, configuration.payload_length, configuration.vlan_enable, configuration.alpha_shift,
              configuration.rate_period, configuration.alpha_period, configuration.byte_threshold,
              configuration.fast_recovery_steps, configuration.additive_step, configuration.hyper_step,
              configuration.minimum_rate, configuration.maximum_rate, NUM_BANKS);
  endtask

  // STIMULUS
  initial begin
    longint reset_end;
    int init_cycles;
    string log_name;

    if (!$value$plusargs("log=%s", log_name)) log_name = "rate_bank.log";
    log_file = $fopen(log_name, "w");

    configuration = '0;
    configuration.payload_length = 13'd1024;
    configuration.alpha_shift = 4'd4;
    configuration.rate_period = 8'(RATE_PERIOD);
    configuration.alpha_period = 8'd2;
    configuration.byte_threshold = 11'd4;
    configuration.fast_recovery_steps = 3'd2;
    configuration.additive_step = 19'd40;
    configuration.hyper_step = 19'd400;
    configuration.minimum_rate = 19'd100;
    configuration.maximum_rate = 19'd400000;
    log_config();

    // INIT
    wait_cycles(8);
    reset <= 1'b0;
    reset_end = cycle + 1;
    while (!init_done) @(posedge clock);
    init_cycles = int'(cycle - reset_end);
    $fdisplay(log_file, "INIT %0d", cycle);
    $display("MEASURE init_cycles %0d (limit 256)", init_cycles);
    if (init_cycles > 256) begin
      $display("ERROR init took %0d cycles", init_cycles);
      failures++;
    end
    ready <= 1'b1;
    wait_cycles(4);

    // CNP LATENCY WITHOUT CONTENTION
    measure_phase = 1;
    for (int i = 0; i < 16; i++) begin
      wait_cycles(3 + (i % 2));
      post_cnp(100 + i);
      wait_cycles(12);
    end
    wait_quiet();
    measure_phase = 0;

    // SAME-QP DISTANCES (DR-1)
    for (int i = 0; i < 4000; i++) begin
      int window_qp;
      window_qp = (int'(dut.sweep_index) + $urandom_range(0, 4) + WORDS - 2) % WORDS;
      if ($urandom_range(0, 99) < 35 && send_queue.size() < 4) begin
        send_queue.push_back(window_qp);
      end
      if ($urandom_range(0, 99) < 12) begin
        post_cnp((int'(dut.sweep_index) + $urandom_range(0, 4) + WORDS - 2) % WORDS);
      end
      if ($urandom_range(0, 99) < 3 && !state_valid) begin
        state_valid <= 1'b1;
        state_qp <= LOCAL_WIDTH'((int'(dut.sweep_index) + $urandom_range(0, 2)) % WORDS);
        state_start = cycle;
      end
      @(posedge clock);
    end
    wait_quiet();

    // DCQCN STEPS
    preload(60, expiring_word(150, 300, 1000));
    post_cnp(60);
    for (int i = 0; i < 40; i++) begin
      post_cnp(40 + (i % 8));
    end
    wait_quiet();
    for (int i = 0; i < 14000; i++) begin
      if ((i % 12) == 0) begin
        send_queue.push_back(40 + ((i / 12) % 4));
      end
      @(posedge clock);
    end
    wait_quiet();

    // CNP AT EVERY OFFSET OF A RECIPROCAL (DR-2)
    for (int offset = 0; offset < 44; offset++) begin
      int q;
      wait_free();
      q = quiet_qp(10);
      preload(q, expiring_word(10000 + 100 * offset, 40000, 512));
      wait_submit(q);
      wait_cycles(offset);
      post_cnp(q);
      wait_quiet();
    end

    // GAP STALE CASE
    begin
      int q;
      wait_free();
      q = quiet_qp(10);
      $fdisplay(log_file, "CASE stale %0d %0d", q, cycle);
      preload(q, expiring_word(10000, 40000, 1023));
      wait_submit(q);
      post_cnp(q);
      wait_quiet();
    end

    // BUSY RECIPROCAL CASE
    begin
      int q;
      wait_free();
      q = quiet_qp(10);
      $fdisplay(log_file, "CASE busy %0d %0d", q, cycle);
      preload(q, expiring_word(10000, 40000, 512));
      preload((q + 1) % WORDS, expiring_word(20000, 40000, 512));
      wait_cycles(600);
    end

    // PAYLOAD LENGTH CHANGE AFTER INIT
    begin
      int q;
      q = quiet_qp(64);
      configuration.payload_length = 13'd64;
      log_config();
      wait_cycles(4);
      $fdisplay(log_file, "CASE payload %0d %0d", q, cycle);
      post_cnp(q);
      wait_quiet();
      for (int i = 0; i < 8; i++) begin
        send_queue.push_back(q);
        wait_cycles(8);
      end
      wait_quiet();
    end

    // CNP INCAST UNDER SEND LOAD (DR-3)
    measure_phase = 2;
    state_valid <= 1'b1;
    state_qp <= LOCAL_WIDTH'(5);
    state_start = cycle;
    for (int i = 0; i < 64; i++) begin
      post_cnp(2 * i);
    end
    for (int i = 0; i < 600; i++) begin
      if (send_queue.size() < 6) begin
        send_queue.push_back($urandom_range(0, WORDS - 1));
      end
      @(posedge clock);
    end
    if (cnp_pending != '0) begin
      $display("ERROR CNPs still pending after the incast");
      failures++;
    end
    wait_quiet();
    measure_phase = 0;

    // NEXT TIME FLOOR AFTER A LONG IDLE (DR-8)
    begin
      int q;
      q = 77;
      $fdisplay(log_file, "CASE idle %0d %0d", q, now);
      now_step = 97;
      wait_cycles(100000);
      now_step = 1;
      $fdisplay(log_file, "CASE idle_end %0d %0d", q, now);
      wait_cycles(600);
      send_queue.push_back(q);
      wait_quiet();
    end

    // SETTLE
    // Increases stop, so the reciprocal can clear every stale QP before the dump.
    configuration.rate_period = 8'd255;
    configuration.byte_threshold = 11'd2047;
    log_config();
    wait_cycles(8000);
    $fdisplay(log_file, "DUMP %0d", cycle);
    for (int q = 0; q < WORDS; q++) begin
      $fdisplay(log_file, "FINAL %0d %016h%016h", q,
                dut.g_pair[0].high.macro.memory[q], dut.g_pair[0].low.macro.memory[q]);
    end

    $display("MEASURE cnp_latency_quiet min %0d max %0d cycles, cnp_valid to rate_update_valid (limit 5)",
             cnp_latency_min_quiet, cnp_latency_max_quiet);
    $display("MEASURE cnp_latency_incast max %0d cycles under 2-beat send load with a state read",
             cnp_latency_max_load);
    $display("MEASURE state_read_latency max %0d cycles", state_latency_max);
    $display("MEASURE cnp_count %0d", cnp_count);
    if (cnp_latency_max_quiet > 5) begin
      $display("ERROR CNP latency without contention %0d > 5", cnp_latency_max_quiet);
      failures++;
    end
    $fdisplay(log_file, "END %0d", failures);
    $fclose(log_file);
    if (failures != 0) begin
      $display("TB FAIL %0d", failures);
    end else begin
      $display("TB DONE");
    end
    $finish;
  end

endmodule
