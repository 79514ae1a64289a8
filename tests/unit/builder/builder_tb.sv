// Unit testbench of rtg_packet_builder driven by a command file.
module builder_tb;
  import rtg_pkg::*;

  localparam int CREDITS = 8;
  localparam int CREDIT_DELAY = 6;     // scheduler, tracker and merge stages
  localparam int STALL_LIMIT = 20000;
  localparam int IDLE_LIMIT = 2000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  config_t configuration;
  logic packet_valid = 1'b0;
  logic [QP_WIDTH-1:0] packet_qp = '0;
  logic [PSN_WIDTH-1:0] packet_psn = '0;
  logic packet_credit;
  logic stop = 1'b0;
  logic stop_request = 1'b0;           // stop comes from a control unit register
  logic tx_idle;
  logic [511:0] tx_axis_tdata;
  logic [63:0] tx_axis_tkeep;
  logic tx_axis_tvalid;
  logic tx_axis_tlast;
  logic tx_axis_tready = 1'b0;
  logic tx_axis_tready_registered = 1'b0;
  logic departure_valid;
  logic [1:0] departure_bank;
  logic builder_ready;
  logic bad_ready;                     // checks the checks: ready reaches the builder a cycle early

  assign bad_ready = $test$plusargs("bad_ready");
  assign builder_ready = bad_ready ? tx_axis_tready : tx_axis_tready_registered;

  rtg_packet_builder dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .configuration(configuration),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(packet_psn),
    .packet_credit(packet_credit),
    .stop(stop),
    .tx_idle(tx_idle),
    .tx_axis_tdata(tx_axis_tdata),
    .tx_axis_tkeep(tx_axis_tkeep),
    .tx_axis_tvalid(tx_axis_tvalid),
    .tx_axis_tlast(tx_axis_tlast),
    .tx_axis_tready_registered(builder_ready),
    .departure_valid(departure_valid),
    .departure_bank(departure_bank)
  );

  // A run with the header clock gate held off must fail the frame check.
  initial begin
    if ($test$plusargs("header_gate_off")) begin
      force dut.header_gate.enable = 1'b0;
    end
    // A run with the frames' bank bits crossed must fail the departure check.
    if ($test$plusargs("bank_crossed")) begin
      force dut.departure_bank = {dut.shown_bank[0], dut.shown_bank[1]};
    end
  end

  always #1 clock = ~clock;

  // TOP PIN REGISTER
  always @(posedge clock) begin
    tx_axis_tready_registered <= reset ? 1'b0 : tx_axis_tready;
  end

  // CONTROL REGISTER
  always @(posedge clock) begin
    stop <= stop_request;
  end

  // STATE
  longint cycle = 0;
  int errors = 0;
  int beat_file;
  int ready_mode = 0;                  // 0 high, 1 random, 2 low for a count
  int ready_percent = 100;
  int ready_low_left = 0;
  int credits = CREDITS;
  logic [CREDIT_DELAY-1:0] credit_pipe = '0;
  logic [32:0] pending [$];
  logic [1:0] sent_banks [$];
  longint packets_sent = 0;
  longint frames_received = 0;
  longint beats_received = 0;
  longint last_progress = 0;
  logic in_frame = 1'b0;
  logic measuring = 1'b0;
  logic measure_started = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_beats = 0;
  logic stop_idle_seen = 1'b0;

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("TB packets %0d frames %0d beats %0d errors %0d", packets_sent, frames_received, beats_received, errors);
      $fclose(beat_file);
      $finish;
    end
  endtask

  // MAC MODEL
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (ready_mode == 0) begin
      tx_axis_tready <= 1'b1;
    end else if (ready_mode == 1) begin
      tx_axis_tready <= ($urandom_range(99) < ready_percent);
    end else if (ready_low_left > 0) begin
      tx_axis_tready <= 1'b0;
      ready_low_left <= ready_low_left - 1;
    end else begin
      tx_axis_tready <= 1'b1;
    end
  end

  // SENDER
  always @(posedge clock) begin
    int returned;
    int taken;
    credit_pipe <= {credit_pipe[CREDIT_DELAY-2:0], packet_credit};
    returned = int'(credit_pipe[CREDIT_DELAY-1]);
    taken = 0;
    if (!reset && pending.size() > 0 && credits > 0) begin
      packet_valid <= 1'b1;
      {packet_qp, packet_psn} <= pending[0];
      sent_banks.push_back(pending[0][25:24]);
      void'(pending.pop_front());
      packets_sent <= packets_sent + 1;
      taken = 1;
    end else begin
      packet_valid <= 1'b0;
    end
    credits <= credits + returned - taken;
  end

  // DEPARTURES
  // Each frame's departure follows its last handshake by one cycle, with the
  // tracker bank of its QP.
  logic departure_expected = 1'b0;
  logic [1:0] departure_expected_bank = '0;

  always @(posedge clock) begin
    if (!reset) begin
      if (departure_valid !== departure_expected) begin
        error($sformatf("departure_valid %b, expected %b", departure_valid, departure_expected));
      end else if (departure_expected && departure_bank !== departure_expected_bank) begin
        error($sformatf("departure of bank %0d, expected bank %0d", departure_bank, departure_expected_bank));
      end
    end
    departure_expected <= !reset && tx_axis_tvalid && tx_axis_tready && tx_axis_tlast;
    if (!reset && tx_axis_tvalid && tx_axis_tready && tx_axis_tlast) begin
      departure_expected_bank <= sent_banks.pop_front();
    end
  end

  // MONITOR
  logic shown_valid = 1'b0;
  logic shown_ready = 1'b0;
  logic [576:0] shown_beat;

  always @(posedge clock) begin
    if (!reset) begin
      // tvalid and the beat hold until the handshake
      if (shown_valid && !shown_ready) begin
        if (!tx_axis_tvalid) begin
          error("tvalid dropped before a handshake");
        end else if ({tx_axis_tlast, tx_axis_tkeep, tx_axis_tdata} !== shown_beat) begin
          error("beat changed before a handshake");
        end
      end
      if ($isunknown(tx_axis_tvalid) || $isunknown(tx_idle) || $isunknown(packet_credit)) begin
        error("unknown control output");
      end
      if (tx_axis_tvalid && tx_axis_tready) begin
        $fdisplay(beat_file, "beat %0d %0d %016h %0128h", cycle, tx_axis_tlast, tx_axis_tkeep, tx_axis_tdata);
        beats_received <= beats_received + 1;
        last_progress <= cycle;
        in_frame <= !tx_axis_tlast;
        if (tx_axis_tlast) begin
          frames_received <= frames_received + 1;
        end
        if (measuring) begin
          if (!measure_started) begin
            measure_first <= cycle;
          end
          measure_started <= 1'b1;
          measure_last <= cycle;
          measure_beats <= measure_beats + 1;
        end
        if (stop && stop_idle_seen) begin
          error("beat sent after tx_idle while stop is held");
        end
      end
      // stop: nothing starts, and the block reports idle once drained
      if (stop && dut.start) begin
        error("frame started while stop is high");
      end
      if (stop && tx_idle) begin
        stop_idle_seen <= 1'b1;
      end
      if (!stop) begin
        stop_idle_seen <= 1'b0;
      end
      if (pending.size() > 0 && cycle - last_progress > STALL_LIMIT && ready_mode != 2) begin
        error("no beat for too long");
        $finish;
      end
    end
    shown_valid <= tx_axis_tvalid;
    shown_ready <= tx_axis_tready;
    shown_beat <= {tx_axis_tlast, tx_axis_tkeep, tx_axis_tdata};
  end

  // COMMANDS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic drain();
    longint start_cycle;
    start_cycle = cycle;
    while (pending.size() > 0 || frames_received < packets_sent || !tx_idle) begin
      @(posedge clock);
      if (cycle - start_cycle > STALL_LIMIT) begin
        error($sformatf("drain timed out: %0d packets sent, %0d frames received", packets_sent, frames_received));
        $finish;
      end
    end
  endtask

  initial begin
    int command_file;
    string path;
    string command;
    int status;
    logic [63:0] values [13];
    int count;
    int percent;

    if (!$value$plusargs("commands=%s", path)) begin
      $display("ERROR no +commands file");
      $finish;
    end
    command_file = $fopen(path, "r");
    if (command_file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    if (!$value$plusargs("beats=%s", path)) begin
      $display("ERROR no +beats file");
      $finish;
    end
    beat_file = $fopen(path, "w");

    configuration = '0;
    configuration.payload_length = 13'd1024;
    wait_cycles(4);
    reset <= 1'b0;
    wait_cycles(4);

    while (!$feof(command_file)) begin
      status = $fscanf(command_file, "%s", command);
      if (status != 1) begin
        break;
      end
      if (command == "config") begin
        for (int i = 0; i < 13; i++) begin
          status = $fscanf(command_file, "%h", values[i]);
        end
        drain();
        configuration.local_mac <= values[0][47:0];
        configuration.peer_mac <= values[1][47:0];
        configuration.local_ip <= values[2][31:0];
        configuration.peer_ip <= values[3][31:0];
        configuration.vlan_enable <= values[4][0];
        configuration.vlan_priority <= values[5][2:0];
        configuration.vlan_id <= values[6][11:0];
        configuration.dscp <= values[7][5:0];
        configuration.udp_source_high <= values[8][6:0];
        configuration.remote_qpn_base <= values[9][23:0];
        configuration.rkey <= values[10][31:0];
        configuration.address_base <= values[11];
        configuration.payload_length <= values[12][12:0];
        wait_cycles(8);
      end else if (command == "length") begin
        status = $fscanf(command_file, "%h %h", values[0], values[1]);
        while (pending.size() > 0) begin
          @(posedge clock);
        end
        configuration.payload_length <= values[0][12:0];
        configuration.vlan_enable <= values[1][0];
      end else if (command == "packet") begin
        status = $fscanf(command_file, "%h %h", values[0], values[1]);
        pending.push_back({values[0][8:0], values[1][23:0]});
      end else if (command == "ready") begin
        status = $fscanf(command_file, "%d %d", count, percent);
        ready_mode <= count;
        ready_percent <= percent;
        ready_low_left <= percent;
      end else if (command == "wait") begin
        status = $fscanf(command_file, "%d", count);
        wait_cycles(count);
      end else if (command == "stop") begin
        status = $fscanf(command_file, "%d", count);
        // hold stop from a beat in the middle of a frame
        do begin
          @(posedge clock);
        end while (!(in_frame && tx_axis_tvalid && tx_axis_tready && !tx_axis_tlast));
        stop_request <= 1'b1;
        wait_cycles(count);
        if (!stop_idle_seen && !tx_idle) begin
          error($sformatf("tx_idle not set %0d cycles after stop", count));
        end
        if (in_frame) begin
          error("frame left open under stop");
        end
        $display("STOP held %0d cycles: %0d frames received, %0d packets waiting", count, frames_received, packets_sent - frames_received);
        stop_request <= 1'b0;
      end else if (command == "measure") begin
        status = $fscanf(command_file, "%s", command);
        if (command == "begin") begin
          drain();
          measuring <= 1'b1;
          measure_started <= 1'b0;
          measure_beats <= 0;
        end else begin
          drain();
          measuring <= 1'b0;
          $display("UTILIZATION %0d beats %0d cycles", measure_beats, measure_last - measure_first + 1);
        end
      end else if (command == "drain") begin
        drain();
      end else begin
        error($sformatf("unknown command %s", command));
        break;
      end
    end
    drain();
    wait_cycles(4);
    $display("TB packets %0d frames %0d beats %0d errors %0d", packets_sent, frames_received, beats_received, errors);
    $fclose(beat_file);
    $finish;
  end

endmodule
