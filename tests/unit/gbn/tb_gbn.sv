// Unit testbench of one tracker bank: runs a command script as scheduler, event queue, state port and send merge, and logs every operation for the model replay.
`timescale 1ns / 100ps
module tb_gbn;
  import rtg_pkg::*;

  localparam int BANK = 2;
  localparam int WORDS = 128;
  localparam int CREDITS = 4;
  // Packets between the grant and the departure that the block allows; the
  // tracker's list of waiting packets holds 16.
  localparam int HELD_LIMIT = 13;
  localparam int DEPART_DELAY = 8;
  localparam int WAIT_LIMIT = 400000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  config_t configuration;
  logic init_done;
  logic ready = 1'b0;
  logic ack_valid = 1'b0;
  logic ack_nak = 1'b0;
  logic [TRACK_LOCAL_WIDTH-1:0] ack_qp = '0;
  logic [PSN_WIDTH-1:0] ack_psn = '0;
  logic ack_ready;
  logic track_send_valid = 1'b0;
  logic [TRACK_LOCAL_WIDTH-1:0] track_send_qp = '0;
  logic departure_valid = 1'b0;
  logic [1:0] departure_bank = '0;
  logic window_update_valid;
  logic [TRACK_LOCAL_WIDTH-1:0] window_update_qp;
  logic window_update_eligible;
  logic window_update_send;
  logic packet_valid;
  logic [QP_WIDTH-1:0] packet_qp;
  logic [PSN_WIDTH-1:0] packet_psn;
  logic packet_resend;
  logic state_valid = 1'b0;
  logic [TRACK_LOCAL_WIDTH-1:0] state_qp = '0;
  logic state_ready;
  logic [63:0] state_track_word;
  logic stale_ack;
  logic timeout;
  logic qp_stopped;

  rtg_gbn #(
    .BANK(BANK)
  ) dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .configuration(configuration),
    .ready(ready),
    .init_done(init_done),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_qp(ack_qp),
    .ack_psn(ack_psn),
    .ack_ready(ack_ready),
    .track_send_valid(track_send_valid),
    .track_send_qp(track_send_qp),
    .departure_valid(departure_valid),
    .departure_bank(departure_bank),
    .window_update_valid(window_update_valid),
    .window_update_qp(window_update_qp),
    .window_update_eligible(window_update_eligible),
    .window_update_send(window_update_send),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(packet_psn),
    .packet_resend(packet_resend),
    .state_valid(state_valid),
    .state_qp(state_qp),
    .state_ready(state_ready),
    .state_track_word(state_track_word),
    .stale_ack(stale_ack),
    .timeout(timeout),
    .qp_stopped(qp_stopped)
  );

  always #1 clock = ~clock;

  // TESTBENCH STATE
  int log_file;
  int cycle = 0;
  int errors = 0;
  int credits = CREDITS;
  logic window_bit [WORDS];
  logic pending [WORDS];
  logic [PSN_WIDTH-1:0] last_psn [WORDS];
  logic sent_any [WORDS];
  int packets = 0;
  int timeouts = 0;
  int stops = 0;
  int stales = 0;
  logic [63:0] last_state_word = '0;
  logic state_done = 1'b0;

  // event queue: {nak, qp, psn}
  logic [31:0] event_queue [$];
  int send_queue [$];

  // DEPARTURES
  // Each packet leaves DEPART_DELAY cycles after the bank sends it, in order,
  // unless the MAC stall is on. Other banks' departures are driven in between.
  int depart_queue [$];
  int outstanding = 0;
  logic stall = 1'b0;
  logic random_stall = 1'b0;
  logic other_departures = 1'b0;
  int auto_qp = -1;

  logic init_seen = 1'b0;
  logic ready_seen = 1'b0;

  function automatic void present();
    ack_valid = event_queue.size() != 0;
    if (ack_valid) begin
      ack_nak = event_queue[0][31];
      ack_qp = event_queue[0][30:24];
      ack_psn = event_queue[0][23:0];
    end
  endfunction

  // MONITOR
  // Samples every interface in the cycle before the edge and applies the handshakes.
  always @(posedge clock) begin
    if (!reset) begin
      if (dut.issue_valid) begin
        $fdisplay(log_file, "I %0d %0d %0d %0d", cycle, dut.issue_operation, dut.issue_qp, ack_psn);
      end
      if (ack_valid && ack_ready) begin
        $fdisplay(log_file, "H %0d %0d %0d %0d", cycle, ack_nak, ack_qp, ack_psn);
        void'(event_queue.pop_front());
      end
      if (track_send_valid) begin
        $fdisplay(log_file, "G %0d %0d", cycle, track_send_qp);
        outstanding++;
      end
      if (departure_valid) begin
        $fdisplay(log_file, "L %0d %0d", cycle, departure_bank);
        if (departure_bank == 2'(BANK)) begin
          outstanding--;
          void'(depart_queue.pop_front());
        end
      end
      if (dut.s3_writes) begin
        $fdisplay(log_file, "W %0d %0d %h", cycle, dut.s3_qp, dut.s3_word);
      end
      if (window_update_valid) begin
        $fdisplay(log_file, "U %0d %0d %0d %0d", cycle, window_update_qp, window_update_eligible, window_update_send);
        if (window_update_send) begin
          window_bit[window_update_qp] = window_update_eligible;
          pending[window_update_qp] = 1'b0;
        end else if (!window_update_eligible) begin
          window_bit[window_update_qp] = 1'b0;
        end else if (!pending[window_update_qp]) begin
          window_bit[window_update_qp] = 1'b1;
        end
      end
      if (packet_valid) begin
        $fdisplay(log_file, "K %0d %0d %0d %0d", cycle, packet_qp, packet_psn, packet_resend);
        if (packet_qp[1:0] != 2'(BANK)) begin
          $display("ERROR packet QP %0d not of bank %0d", packet_qp, BANK);
          errors++;
        end
        last_psn[packet_qp[8:2]] = packet_psn;
        sent_any[packet_qp[8:2]] = 1'b1;
        depart_queue.push_back(cycle + DEPART_DELAY);
        packets++;
        credits++;
      end
      if (stale_ack || timeout || qp_stopped) begin
        $fdisplay(log_file, "A %0d %0d %0d %0d", cycle, stale_ack, timeout, qp_stopped);
        stales += int'(stale_ack);
        timeouts += int'(timeout);
        stops += int'(qp_stopped);
      end
      if (state_valid && state_ready) begin
        $fdisplay(log_file, "D %0d %h", cycle, state_track_word);
        last_state_word = state_track_word;
        state_done = 1'b1;
      end
      if (ready && !ready_seen) begin
        $fdisplay(log_file, "Y %0d", cycle);
        ready_seen = 1'b1;
      end
      if (init_seen && !init_done) begin
        $display("ERROR init_done fell");
        errors++;
      end
    end
    cycle <= cycle + 1;
  end

  always @(posedge clock) begin
    if (!reset && init_done && !init_seen) begin
      $fdisplay(log_file, "F %0d", cycle);
      init_seen <= 1'b1;
    end
  end

  // DRIVER
  // Inputs change at the falling edge; a scripted send waits for a credit.
  function automatic logic can_grant();
    return credits > 0 && outstanding < HELD_LIMIT;
  endfunction

  task automatic step();
    @(negedge clock);
    if (state_done) begin
      state_valid = 1'b0;
      state_done = 1'b0;
    end
    track_send_valid = 1'b0;
    if (send_queue.size() != 0 && can_grant()) begin
      track_send_qp = TRACK_LOCAL_WIDTH'(send_queue.pop_front());
      track_send_valid = 1'b1;
      credits--;
      window_bit[track_send_qp] = 1'b0;
      pending[track_send_qp] = 1'b1;
    end else if (auto_qp >= 0 && window_bit[auto_qp] && !pending[auto_qp] && can_grant()) begin
      // Scheduler mode: the QP is granted whenever its window allows.
      track_send_qp = TRACK_LOCAL_WIDTH'(auto_qp);
      track_send_valid = 1'b1;
      credits--;
      window_bit[track_send_qp] = 1'b0;
      pending[track_send_qp] = 1'b1;
    end
    if (random_stall && $urandom_range(599) == 0) begin
      stall = !stall;
    end
    departure_valid = 1'b0;
    if (!stall && depart_queue.size() != 0 && depart_queue[0] <= cycle) begin
      departure_valid = 1'b1;
      departure_bank = 2'(BANK);
    end else if (other_departures && $urandom_range(3) == 0) begin
      departure_valid = 1'b1;
      departure_bank = 2'(BANK + 1 + $urandom_range(2));
    end
    present();
  endtask

  task automatic random_cycle(input int qps, input int rate);
    int qp;
    int kind;
    logic [PSN_WIDTH-1:0] psn;
    step();
    qp = $urandom_range(qps - 1);
    if (!track_send_valid && can_grant() && window_bit[qp] && !pending[qp] && ($urandom_range(99) < rate)) begin
      track_send_qp = TRACK_LOCAL_WIDTH'(qp);
      track_send_valid = 1'b1;
      credits--;
      window_bit[qp] = 1'b0;
      pending[qp] = 1'b1;
    end
    qp = $urandom_range(qps - 1);
    if (sent_any[qp] && event_queue.size() < 3 && $urandom_range(99) < rate / 2) begin
      kind = $urandom_range(9);
      psn = last_psn[qp] - PSN_WIDTH'($urandom_range(4));
      if (kind == 9) begin
        psn = last_psn[qp] + PSN_WIDTH'($urandom_range(40));
      end
      event_queue.push_back({kind >= 7, 7'(qp), psn});
    end
    if (!state_valid && $urandom_range(299) == 0) begin
      state_qp = TRACK_LOCAL_WIDTH'($urandom_range(qps - 1));
      state_valid = 1'b1;
      $fdisplay(log_file, "R %0d %0d", cycle, state_qp);
    end
    present();
  endtask

  task automatic quiet();
    int waited = 0;
    while (event_queue.size() != 0 || send_queue.size() != 0 || state_valid || dut.send_count != 0
           || (!stall && depart_queue.size() != 0)) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("ERROR quiet wait timed out");
        errors++;
        break;
      end
    end
    repeat (4) step();
  endtask

  // COMMANDS
  initial begin
    string script;
    string log_name;
    string command;
    int script_file;
    int a;
    int b;
    int c;
    int waited;
    logic [63:0] value;
    track_word_t expected;

    if (!$value$plusargs("script=%s", script)) begin
      $display("ERROR no +script");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "gbn.log";
    end
    script_file = $fopen(script, "r");
    log_file = $fopen(log_name, "w");
    if (script_file == 0 || log_file == 0) begin
      $display("ERROR cannot open %s or %s", script, log_name);
      $finish;
    end

    for (int q = 0; q < WORDS; q++) begin
      window_bit[q] = 1'b1;
      pending[q] = 1'b0;
      last_psn[q] = '0;
      sent_any[q] = 1'b0;
    end
    configuration = '0;
    configuration.window = 10'd64;
    configuration.retry_timeout = 16'd1758;
    configuration.retry_limit = 3'd7;
    $fdisplay(log_file, "C %0d %0d %0d %0d", 0, 64, 1758, 7);
    // A NAK of PSN 0 on QP 0 is offered from reset on and must wait for ready; it changes no word.
    event_queue.push_back({1'b1, 7'd0, 24'd0});
    repeat (4) @(negedge clock);
    reset = 1'b0;
    waited = 0;
    while (!init_done) begin
      step();
      waited++;
      if (waited > 200) begin
        $display("ERROR init_done not raised");
        errors++;
        break;
      end
    end
    repeat (20) step();
    ready = 1'b1;

    while ($fscanf(script_file, "%s", command) == 1) begin
      case (command)
        "#": begin
          void'($fgets(command, script_file));
        end
        "C": begin
          void'($fscanf(script_file, "%d %d %d", a, b, c));
          quiet();
          @(negedge clock);
          configuration.window = 10'(a);
          configuration.retry_timeout = 16'(b);
          configuration.retry_limit = 3'(c);
          $fdisplay(log_file, "C %0d %0d %0d %0d", cycle, a, b, c);
        end
        "S": begin
          void'($fscanf(script_file, "%d %d", a, b));
          repeat (b) send_queue.push_back(a);
        end
        "E": begin
          void'($fscanf(script_file, "%d %d %d", a, b, c));
          event_queue.push_back({a != 0, 7'(b), 24'(c)});
        end
        "R": begin
          void'($fscanf(script_file, "%d", a));
          while (state_valid) step();
          step();
          state_qp = 7'(a);
          state_valid = 1'b1;
          $fdisplay(log_file, "R %0d %0d", cycle, a);
        end
        "W": begin
          void'($fscanf(script_file, "%d", a));
          repeat (a) step();
        end
        "Q": begin
          quiet();
        end
        "P": begin
          void'($fscanf(script_file, "%d", a));
          waited = 0;
          while (packets < a && waited < WAIT_LIMIT) begin
            step();
            waited++;
          end
          if (packets < a) begin
            $display("ERROR waiting for %0d packets, saw %0d", a, packets);
            errors++;
          end
        end
        "T": begin
          void'($fscanf(script_file, "%d", a));
          waited = 0;
          while (timeouts < a && waited < WAIT_LIMIT) begin
            step();
            waited++;
          end
          if (timeouts < a) begin
            $display("ERROR waiting for %0d timeouts, saw %0d", a, timeouts);
            errors++;
          end
        end
        "X": begin
          void'($fscanf(script_file, "%d %d %d", a, b, c));
          random_stall = 1'b1;
          other_departures = 1'b1;
          repeat (a) random_cycle(b, c);
          random_stall = 1'b0;
          other_departures = 1'b0;
          stall = 1'b0;
          quiet();
        end
        "M": begin
          // MAC stall on (1) or off (0): no packet of the bank leaves while it is on.
          void'($fscanf(script_file, "%d", a));
          @(negedge clock);
          stall = a != 0;
          $fdisplay(log_file, "M %0d %0d", cycle, a);
        end
        "A": begin
          // Scheduler mode for QP a on (b = 1) or off (b = 0).
          void'($fscanf(script_file, "%d %d", a, b));
          auto_qp = (b != 0) ? a : -1;
        end
        "B": begin
          // Backdoor write right after the sweep has passed the word, so no operation is in flight on it.
          void'($fscanf(script_file, "%d %h", a, value));
          quiet();
          while (dut.sweep_qp != 7'(a + 2) || dut.s1_valid || dut.s2_valid || dut.s3_valid) step();
          dut.memory.macro.memory[a] = value;
          $fdisplay(log_file, "B %0d %0d %h", cycle, a, value);
        end
        "V": begin
          // Expected fields of the last QP state read: unacked PSN, next offset, sent offset, stopped.
          void'($fscanf(script_file, "%d %d %d %d", a, b, c, waited));
          expected = last_state_word;
          if (expected.unacked_psn != 24'(a) || expected.next_offset != 10'(b)
              || expected.sent_offset != 10'(c) || expected.stopped != 1'(waited)) begin
            $display("ERROR state word %h: expected unacked %0d next %0d sent %0d stopped %0d",
                     last_state_word, a, b, c, waited);
            errors++;
          end
        end
        "U": begin
          // Expected retry count of the last QP state read.
          void'($fscanf(script_file, "%d", a));
          expected = last_state_word;
          if (expected.retry_count != 3'(a)) begin
            $display("ERROR state word %h: expected retry count %0d", last_state_word, a);
            errors++;
          end
        end
        "N": begin
          // Expected totals: timeouts, stops, stale ACKs and NAKs.
          void'($fscanf(script_file, "%d %d %d", a, b, c));
          if (timeouts != a || stops != b || stales != c) begin
            $display("ERROR totals: timeouts %0d stops %0d stale %0d, expected %0d %0d %0d",
                     timeouts, stops, stales, a, b, c);
            errors++;
          end
        end
        default: begin
          $display("ERROR unknown command %s", command);
          errors++;
        end
      endcase
    end

    quiet();
    $fdisplay(log_file, "Z %0d", cycle);
    $fclose(log_file);
    $display("TB DONE cycles %0d packets %0d timeouts %0d stops %0d stale %0d errors %0d",
             cycle, packets, timeouts, stops, stales, errors);
    if (errors != 0) begin
      $display("TB FAIL");
    end
    $finish;
  end

endmodule
