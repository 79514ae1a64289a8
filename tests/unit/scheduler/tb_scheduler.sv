// Unit testbench of rtg_scheduler with behavioural banks and builder.
module tb_scheduler
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  output bit done,
  output int errors
);

  localparam int LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS);

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic grant_enable = 1'b0;
  logic [NUM_QPS-1:0] qp_active = '0;
  logic [NUM_BANKS-1:0] send_valid;
  logic [NUM_BANKS-1:0][LOCAL_WIDTH-1:0] send_qp;
  logic [NUM_BANKS-1:0] send_credit = '0;
  logic [NUM_BANKS-1:0] rate_update_valid = '0;
  logic [NUM_BANKS-1:0][LOCAL_WIDTH-1:0] rate_update_qp = '0;
  logic [NUM_BANKS-1:0] rate_update_eligible = '0;
  logic [NUM_BANKS-1:0] rate_update_send = '0;
  logic [TRACK_BANKS-1:0] track_send_valid;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] track_send_qp;
  logic [TRACK_BANKS-1:0] track_send_credit = '0;
  logic [TRACK_BANKS-1:0] window_update_valid = '0;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] window_update_qp = '0;
  logic [TRACK_BANKS-1:0] window_update_eligible = '0;
  logic [TRACK_BANKS-1:0] window_update_send = '0;
  logic packet_credit = 1'b0;
  logic idle;

  rtg_scheduler #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clock(clock),
    .reset(reset),
    .grant_enable(grant_enable),
    .qp_active(qp_active),
    .send_valid(send_valid),
    .send_qp(send_qp),
    .send_credit(send_credit),
    .rate_update_valid(rate_update_valid),
    .rate_update_qp(rate_update_qp),
    .rate_update_eligible(rate_update_eligible),
    .rate_update_send(rate_update_send),
    .track_send_valid(track_send_valid),
    .track_send_qp(track_send_qp),
    .track_send_credit(track_send_credit),
    .window_update_valid(window_update_valid),
    .window_update_qp(window_update_qp),
    .window_update_eligible(window_update_eligible),
    .window_update_send(window_update_send),
    .packet_credit(packet_credit),
    .idle(idle)
  );

  always #5 clock = ~clock;

  // MODEL SETTINGS
  int cycle = 0;
  bit [NUM_BANKS-1:0] rate_credit_on = '1;
  bit [TRACK_BANKS-1:0] track_credit_on = '1;
  bit builder_credit_on = 1'b1;
  bit rate_writeback_on = 1'b1;
  bit rate_writeback_eligible = 1'b1;
  bit window_writeback_on = 1'b1;
  int credit_delay = 3;
  int writeback_delay = 6;

  // EVENT QUEUES
  // Each entry is {due cycle, qp, eligible, send}; one update per bank per cycle.
  typedef struct {
    int due;
    int qp;
    bit eligible;
    bit send;
  } update_t;

  update_t rate_queue[NUM_BANKS][$];
  update_t window_queue[TRACK_BANKS][$];
  int rate_credit_due[NUM_BANKS][$];
  int track_credit_due[TRACK_BANKS][$];
  int builder_credit_due[$];
  int rate_credit_held[NUM_BANKS];
  int track_credit_held[TRACK_BANKS];
  int builder_credit_held;

  // GRANT LOG
  int grant_qp[$];
  int grant_cycle[$];
  int grants_of[NUM_QPS];

  task automatic rate_update(input int qp, input bit eligible, input bit send, input int due);
    update_t entry;
    entry.due = due;
    entry.qp = qp;
    entry.eligible = eligible;
    entry.send = send;
    rate_queue[qp % NUM_BANKS].push_back(entry);
  endtask

  task automatic window_update(input int qp, input bit eligible, input bit send, input int due);
    update_t entry;
    entry.due = due;
    entry.qp = qp;
    entry.eligible = eligible;
    entry.send = send;
    window_queue[qp % TRACK_BANKS].push_back(entry);
  endtask

  // One step per cycle at the falling edge: read the outputs of the last
  // rising edge, then drive the inputs of the next.
  always @(negedge clock) begin
    cycle <= cycle + 1;

    if (!reset) begin
      if (|(dut.rate_eligible & dut.rate_pending) || |(dut.window_eligible & dut.track_pending)) begin
        $display("FAIL NUM_BANKS=%0d cycle %0d: eligible bit set while its pending bit is", NUM_BANKS, cycle);
        errors++;
      end
      if ($countones(dut.grant) > 1) begin
        $display("FAIL NUM_BANKS=%0d cycle %0d: grant not one-hot", NUM_BANKS, cycle);
        errors++;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (send_valid[b]) begin
          int qp;
          qp = int'(send_qp[b]) * NUM_BANKS + b;
          grant_qp.push_back(qp);
          grant_cycle.push_back(cycle);
          grants_of[qp]++;
          if (!track_send_valid[qp % TRACK_BANKS] || int'(track_send_qp[qp % TRACK_BANKS]) != qp / TRACK_BANKS) begin
            $display("FAIL NUM_BANKS=%0d cycle %0d: QP %0d granted to rate bank without its tracker bank", NUM_BANKS, cycle, qp);
            errors++;
          end
          if (rate_credit_on[b]) begin
            rate_credit_due[b].push_back(cycle + credit_delay);
          end else begin
            rate_credit_held[b]++;
          end
          if (track_credit_on[qp % TRACK_BANKS]) begin
            track_credit_due[qp % TRACK_BANKS].push_back(cycle + credit_delay);
          end else begin
            track_credit_held[qp % TRACK_BANKS]++;
          end
          if (builder_credit_on) begin
            builder_credit_due.push_back(cycle + credit_delay + 1);
          end else begin
            builder_credit_held++;
          end
          if (rate_writeback_on) begin
            rate_update(qp, rate_writeback_eligible, 1'b1, cycle + writeback_delay);
          end
          if (window_writeback_on) begin
            window_update(qp, 1'b1, 1'b1, cycle + writeback_delay - 1);
          end
        end
      end
      if ($countones(send_valid) > 1) begin
        $display("FAIL NUM_BANKS=%0d cycle %0d: more than one rate bank send", NUM_BANKS, cycle);
        errors++;
      end
      if ($countones(track_send_valid) != $countones(send_valid)) begin
        $display("FAIL NUM_BANKS=%0d cycle %0d: tracker sends differ from rate bank sends", NUM_BANKS, cycle);
        errors++;
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      send_credit[b] <= 1'b0;
      if (rate_credit_due[b].size() > 0 && rate_credit_due[b][0] <= cycle) begin
        void'(rate_credit_due[b].pop_front());
        send_credit[b] <= 1'b1;
      end
      rate_update_valid[b] <= 1'b0;
      for (int i = 0; i < rate_queue[b].size(); i++) begin
        if (rate_queue[b][i].due <= cycle) begin
          rate_update_valid[b] <= 1'b1;
          rate_update_qp[b] <= LOCAL_WIDTH'(rate_queue[b][i].qp / NUM_BANKS);
          rate_update_eligible[b] <= rate_queue[b][i].eligible;
          rate_update_send[b] <= rate_queue[b][i].send;
          rate_queue[b].delete(i);
          break;
        end
      end
    end
    for (int t = 0; t < TRACK_BANKS; t++) begin
      track_send_credit[t] <= 1'b0;
      if (track_credit_due[t].size() > 0 && track_credit_due[t][0] <= cycle) begin
        void'(track_credit_due[t].pop_front());
        track_send_credit[t] <= 1'b1;
      end
      window_update_valid[t] <= 1'b0;
      for (int i = 0; i < window_queue[t].size(); i++) begin
        if (window_queue[t][i].due <= cycle) begin
          window_update_valid[t] <= 1'b1;
          window_update_qp[t] <= TRACK_LOCAL_WIDTH'(window_queue[t][i].qp / TRACK_BANKS);
          window_update_eligible[t] <= window_queue[t][i].eligible;
          window_update_send[t] <= window_queue[t][i].send;
          window_queue[t].delete(i);
          break;
        end
      end
    end
    packet_credit <= 1'b0;
    if (builder_credit_due.size() > 0 && builder_credit_due[0] <= cycle) begin
      void'(builder_credit_due.pop_front());
      packet_credit <= 1'b1;
    end
  end

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic restart();
    @(negedge clock);
    reset <= 1'b1;
    grant_enable <= 1'b0;
    qp_active <= '0;
    rate_credit_on = '1;
    track_credit_on = '1;
    builder_credit_on = 1'b1;
    rate_writeback_on = 1'b1;
    rate_writeback_eligible = 1'b1;
    window_writeback_on = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rate_queue[b].delete();
      rate_credit_due[b].delete();
      rate_credit_held[b] = 0;
    end
    for (int t = 0; t < TRACK_BANKS; t++) begin
      window_queue[t].delete();
      track_credit_due[t].delete();
      track_credit_held[t] = 0;
    end
    builder_credit_due.delete();
    builder_credit_held = 0;
    wait_cycles(3);
    reset <= 1'b0;
    wait_cycles(1);
    grant_qp.delete();
    grant_cycle.delete();
    for (int q = 0; q < NUM_QPS; q++) begin
      grants_of[q] = 0;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL NUM_BANKS=%0d cycle %0d: %s", NUM_BANKS, cycle, message);
      errors++;
    end
  endtask

  task automatic arm_all();
    for (int q = 0; q < NUM_QPS; q++) begin
      rate_update(q, 1'b1, 1'b0, cycle);
    end
  endtask

  // FAIRNESS AND BACK-TO-BACK GRANTS
  task automatic test_fairness();
    int first;
    int window_start;
    restart();
    qp_active <= '1;
    arm_all();
    grant_enable <= 1'b1;
    wait_cycles(700);
    window_start = grant_qp.size();
    wait_cycles(1024);
    check(grant_qp.size() - window_start == 1024, $sformatf("%0d grants in 1024 cycles", grant_qp.size() - window_start));
    first = grant_qp[window_start];
    for (int i = window_start + 1; i < grant_qp.size(); i++) begin
      if (grant_qp[i] != (grant_qp[i-1] + 1) % NUM_QPS || grant_cycle[i] != grant_cycle[i-1] + 1) begin
        check(1'b0, $sformatf("grant %0d is QP %0d at cycle %0d after QP %0d at cycle %0d",
                              i, grant_qp[i], grant_cycle[i], grant_qp[i-1], grant_cycle[i-1]));
        break;
      end
    end
    $display("NUM_BANKS=%0d fairness: %0d back-to-back grants in order from QP %0d", NUM_BANKS, grant_qp.size() - window_start, first);
  endtask

  // SPARSE ROUND ROBIN
  // Active QPs far apart, with holes and group boundaries, each granted in turn.
  task automatic test_sparse();
    int expected[$] = '{3, 31, 32, 200, 480, 511};
    int position;
    restart();
    foreach (expected[i]) begin
      qp_active[expected[i]] <= 1'b1;
      rate_update(expected[i], 1'b1, 1'b0, cycle);
    end
    grant_enable <= 1'b1;
    wait_cycles(200);
    check(grant_qp.size() > 60, $sformatf("only %0d sparse grants", grant_qp.size()));
    position = 0;
    foreach (grant_qp[i]) begin
      if (grant_qp[i] != expected[position]) begin
        check(1'b0, $sformatf("sparse grant %0d is QP %0d, expected %0d", i, grant_qp[i], expected[position]));
        break;
      end
      position = (position + 1) % expected.size();
    end
    $display("NUM_BANKS=%0d sparse: %0d grants in turn over %0d QPs", NUM_BANKS, grant_qp.size(), expected.size());
  endtask

  // CREDITS
  task automatic test_credits();
    int granted_before;
    restart();
    qp_active <= '1;
    arm_all();
    rate_credit_on[1] = 1'b0;
    grant_enable <= 1'b1;
    wait_cycles(300);
    check(rate_credit_held[1] == 6, $sformatf("rate bank 1 took %0d sends without credit return", rate_credit_held[1]));

    restart();
    qp_active <= '1;
    arm_all();
    track_credit_on[2] = 1'b0;
    grant_enable <= 1'b1;
    wait_cycles(300);
    check(track_credit_held[2] == 4, $sformatf("tracker bank 2 took %0d sends without credit return", track_credit_held[2]));

    restart();
    qp_active <= '1;
    arm_all();
    builder_credit_on = 1'b0;
    grant_enable <= 1'b1;
    wait_cycles(300);
    check(builder_credit_held == 8, $sformatf("builder took %0d packets without credit return", builder_credit_held));
    check(!idle, "idle with builder credits out");

    builder_credit_on = 1'b1;
    for (int i = 0; i < builder_credit_held; i++) begin
      builder_credit_due.push_back(cycle + i);
    end
    builder_credit_held = 0;
    granted_before = grant_qp.size();
    wait_cycles(100);
    check(grant_qp.size() - granted_before > 80, "grants did not resume after credit return");
    grant_enable <= 1'b0;
    wait_cycles(40);
    check(idle, "not idle with grants stopped and credits home");
    $display("NUM_BANKS=%0d credits: rate bank 6, tracker bank 4, builder 8 held; idle checked", NUM_BANKS);
  endtask

  // PENDING RULES
  task automatic test_pending();
    int q = 5;
    restart();
    rate_writeback_on = 1'b0;
    window_writeback_on = 1'b0;
    qp_active[q] <= 1'b1;
    rate_update(q, 1'b1, 1'b0, cycle);
    grant_enable <= 1'b1;
    wait_cycles(6);
    check(grants_of[q] == 1, "QP 5 not granted once");
    check(dut.rate_pending[q] && dut.track_pending[q], "grant did not set both pending bits");
    check(!dut.rate_eligible[q] && !dut.window_eligible[q], "grant did not clear rate and window bits");

    rate_update(q, 1'b1, 1'b0, cycle);
    window_update(q, 1'b1, 1'b0, cycle + 1);
    wait_cycles(6);
    check(!dut.rate_eligible[q], "rate set acted while rate-pending");
    check(!dut.window_eligible[q], "window set acted while track-pending");

    window_update(q, 1'b1, 1'b1, cycle);
    wait_cycles(4);
    check(dut.window_eligible[q] && !dut.track_pending[q], "window write-back did not set and release");
    window_update(q, 1'b0, 1'b0, cycle);
    wait_cycles(4);
    check(!dut.window_eligible[q], "window clear did not act");
    window_update(q, 1'b1, 1'b0, cycle);
    wait_cycles(4);
    check(dut.window_eligible[q], "window set without pending did not act");

    rate_update(q, 1'b0, 1'b1, cycle);
    wait_cycles(6);
    check(!dut.rate_pending[q] && !dut.rate_eligible[q], "write-back with the QP not eligible");
    check(grants_of[q] == 1, "QP 5 granted while not rate-eligible");

    rate_update(q, 1'b1, 1'b0, cycle);
    wait_cycles(6);
    check(grants_of[q] == 2, "set after release did not lead to a grant");

    rate_update(q, 1'b1, 1'b1, cycle);
    window_update(q, 1'b1, 1'b1, cycle);
    wait_cycles(6);
    check(grants_of[q] == 3, "write-back with the QP eligible did not lead to a grant");

    // clear acts while pending
    grant_enable <= 1'b0;
    rate_update(q, 1'b1, 1'b1, cycle);
    window_update(q, 1'b1, 1'b1, cycle);
    wait_cycles(5);
    check(dut.rate_eligible[q], "rate bit not set granted_before the clear");
    rate_update(q, 1'b0, 1'b0, cycle);
    wait_cycles(4);
    check(!dut.rate_eligible[q], "rate clear did not act");
    $display("NUM_BANKS=%0d pending: set, clear and write-back rules checked on QP %0d", NUM_BANKS, q);
  endtask

  // DR-7
  // A sweep visit of QP 8 sets its rate bit at a fixed cycle while its grant
  // falls in each cycle from 6 granted_before to 6 after. The send write-back leaves
  // the QP not eligible, so exactly one grant may come granted_before the next sweep.
  task automatic test_sweep_race();
    int q = 8;
    int grant_at;
    int sweep_at;
    for (int offset = -6; offset <= 6; offset++) begin
      restart();
      rate_writeback_on = 1'b0;
      qp_active[q] <= 1'b1;
      rate_update(q, 1'b1, 1'b0, cycle);
      wait_cycles(10);
      sweep_at = cycle + 10;
      rate_update(q, 1'b1, 1'b0, sweep_at);
      // grant_enable set at the falling edge of cycle c gives a grant at c + 2
      wait_cycles(10 + offset - 2);
      grant_enable <= 1'b1;
      wait_cycles(3);
      check(grants_of[q] == 1, $sformatf("offset %0d: %0d grants at first", offset, grants_of[q]));
      grant_at = grant_cycle[0];
      rate_update(q, 1'b0, 1'b1, grant_at + writeback_delay);
      wait_cycles(60);
      check(grants_of[q] == 1, $sformatf("offset %0d: QP granted %0d times in 60 cycles against one sweep visit",
                                          offset, grants_of[q]));
      rate_update(q, 1'b1, 1'b0, cycle);
      wait_cycles(6);
      check(grants_of[q] == 2, $sformatf("offset %0d: next sweep visit did not re-arm the QP", offset));
      if (grant_cycle.size() > 1) begin
        check(grant_cycle[1] > grant_at + writeback_delay,
              $sformatf("offset %0d: second grant at %0d granted_before write-back at %0d", offset, grant_cycle[1],
                        grant_at + writeback_delay));
      end
    end
    $display("NUM_BANKS=%0d DR-7: grant at each offset -6 to 6 around a sweep visit, one grant per visit", NUM_BANKS);
  endtask

  // ENABLE LATENCY
  // grant_enable is registered once in the scheduler. Set at the falling edge
  // of cycle c, the first send is seen at c + 2, one cycle later than with the
  // enable used directly. Cleared there, exactly one more send is seen.
  task automatic test_enable();
    int enable_cycle;
    int sends;
    restart();
    qp_active <= '1;
    arm_all();
    wait_cycles(4);
    grant_enable <= 1'b1;
    enable_cycle = cycle;
    wait_cycles(6);
    check(grant_cycle.size() > 0 && grant_cycle[0] == enable_cycle + 2,
          $sformatf("enable at %0d, first send at %0d", enable_cycle, grant_cycle.size() > 0 ? grant_cycle[0] : -1));
    wait_cycles(20);
    grant_enable <= 1'b0;
    enable_cycle = cycle;
    wait_cycles(10);
    sends = 0;
    foreach (grant_cycle[i]) begin
      if (grant_cycle[i] > enable_cycle) begin
        sends++;
      end
    end
    check(sends == 1, $sformatf("%0d sends after the enable fell, expected 1", sends));
    $display("NUM_BANKS=%0d enable: first send 2 cycles after grant_enable rises, 1 send after it falls", NUM_BANKS);
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    test_enable();
    test_fairness();
    test_sparse();
    test_credits();
    test_pending();
    test_sweep_race();
    done = 1'b1;
  end

endmodule

// Both bank counts in one simulation.
module tb_scheduler_top;
  bit done_four;
  bit done_two;
  int errors_four;
  int errors_two;

  tb_scheduler #(.NUM_BANKS(4)) four (.done(done_four), .errors(errors_four));
  tb_scheduler #(.NUM_BANKS(2)) two (.done(done_two), .errors(errors_two));

  initial begin
    wait (done_four && done_two);
    if (errors_four + errors_two == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors_four + errors_two);
    end
    $finish;
  end
endmodule
