// Self-checking top-level testbench of rtg, acting as the remote RoCE peer.
`timescale 1ns / 1ps

class rx_frame;
  logic [7:0] data [];
  int kind;
  int qp;
  logic [23:0] psn;
  int vlan_offset;
  bit tuser;
  bit accepted;        // the parser must turn it into an event
  bit discarded;       // first frame after a reset, neither seen nor dropped
  int idle_before;     // cycles of tvalid low ahead of the frame
  int stall_beat;      // beat ahead of which tvalid drops for one cycle, -1 for none
  longint due_cycle;
endclass

module rtg_tb;

  // REGISTER MAP

  localparam logic [15:0] REG_CTRL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h00C;
  localparam logic [15:0] REG_LOCAL_MAC_LOW = 16'h010;
  localparam logic [15:0] REG_LOCAL_MAC_HIGH = 16'h014;
  localparam logic [15:0] REG_PEER_MAC_LOW = 16'h018;
  localparam logic [15:0] REG_PEER_MAC_HIGH = 16'h01C;
  localparam logic [15:0] REG_LOCAL_IP = 16'h020;
  localparam logic [15:0] REG_PEER_IP = 16'h024;
  localparam logic [15:0] REG_VLAN = 16'h028;
  localparam logic [15:0] REG_DSCP = 16'h02C;
  localparam logic [15:0] REG_UDP_SOURCE = 16'h030;
  localparam logic [15:0] REG_LOCAL_QPN_BASE = 16'h034;
  localparam logic [15:0] REG_REMOTE_QPN_BASE = 16'h038;
  localparam logic [15:0] REG_RKEY = 16'h03C;
  localparam logic [15:0] REG_ADDRESS_BASE_LOW = 16'h040;
  localparam logic [15:0] REG_ADDRESS_BASE_HIGH = 16'h044;
  localparam logic [15:0] REG_PAYLOAD_LENGTH = 16'h048;
  localparam logic [15:0] REG_DCQCN_G = 16'h050;
  localparam logic [15:0] REG_DCQCN_PERIODS = 16'h054;
  localparam logic [15:0] REG_DCQCN_BYTES = 16'h058;
  localparam logic [15:0] REG_DCQCN_F = 16'h05C;
  localparam logic [15:0] REG_RATE_AI = 16'h060;
  localparam logic [15:0] REG_RATE_HAI = 16'h064;
  localparam logic [15:0] REG_RATE_MIN = 16'h068;
  localparam logic [15:0] REG_RATE_MAX = 16'h06C;
  localparam logic [15:0] REG_WINDOW = 16'h070;
  localparam logic [15:0] REG_RETRY_TIMEOUT = 16'h074;
  localparam logic [15:0] REG_RETRY_LIMIT = 16'h078;
  localparam logic [15:0] REG_TIME_BASE = 16'h07C;
  localparam logic [15:0] REG_QP_ACTIVE0 = 16'h080;
  localparam logic [15:0] REG_QP_SELECT = 16'h0C0;
  localparam logic [15:0] REG_QP_RATE0 = 16'h0C4;
  localparam logic [15:0] REG_QP_RATE1 = 16'h0C8;
  localparam logic [15:0] REG_QP_RATE2 = 16'h0CC;
  localparam logic [15:0] REG_QP_RATE3 = 16'h0D0;
  localparam logic [15:0] REG_QP_TRACK0 = 16'h0D4;
  localparam logic [15:0] REG_QP_TRACK1 = 16'h0D8;
  localparam logic [15:0] REG_RX_FRAMES = 16'h100;
  localparam logic [15:0] REG_RX_ACKS = 16'h104;
  localparam logic [15:0] REG_RX_NAKS = 16'h108;
  localparam logic [15:0] REG_RX_CNPS = 16'h10C;
  localparam logic [15:0] REG_RX_DROPPED = 16'h110;
  localparam logic [15:0] REG_STALE_ACKS = 16'h114;
  localparam logic [15:0] REG_EVENTS_DROPPED = 16'h118;
  localparam logic [15:0] REG_TX_PACKETS = 16'h11C;
  localparam logic [15:0] REG_TX_RESENT = 16'h120;
  localparam logic [15:0] REG_TIMEOUTS = 16'h124;
  localparam logic [15:0] REG_QPS_STOPPED = 16'h128;

  localparam int KIND_OTHER = 0;
  localparam int KIND_ACK = 1;
  localparam int KIND_NAK = 2;
  localparam int KIND_CNP = 3;

  localparam int NUM_QPS = 512;
  localparam int SWEEP_VISIT_TRACK = 512;  // cycles between tracker sweep visits of one QP

  // BENCH STATE

  logic [31:0] register_value [128];
  logic [31:0] register_mask [128];
  logic [31:0] register_reset [128];

  longint core_cycle;
  int error_count;
  bit rx_vlan;
  string test_name;
  int seed;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
  endtask

  `include "rtg_tb_packets.svh"

  // CLOCKS AND RESET

  real period_ns;
  real core_high_ns;
  real core_low_ns;
  logic core_clk;
  logic cfg_clk;
  logic rst_n;

  // Bench tasks sample 50 ps ahead of an edge and drive 50 ps after it, never at the edge.
  event core_sample_event;
  event core_drive_event;
  event cfg_sample_event;
  event cfg_drive_event;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    core_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_clk = 0;
    cfg_clk = 0;
    forever begin
      #(core_low_ns - 0.05);
      ->core_sample_event;
      if (!cfg_clk)
        ->cfg_sample_event;
      #0.05;
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #0.05;
      ->core_drive_event;
      if (cfg_clk)
        ->cfg_drive_event;
      #(core_high_ns - 0.05);
      core_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // DESIGN

  logic [511:0] rx_axis_tdata;
  logic [63:0] rx_axis_tkeep;
  logic rx_axis_tvalid;
  logic rx_axis_tlast;
  logic rx_axis_tuser;
  logic [511:0] tx_axis_tdata;
  logic [63:0] tx_axis_tkeep;
  logic tx_axis_tvalid;
  logic tx_axis_tlast;
  logic tx_axis_tready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rtg dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tready (tx_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "rtg_tb_axil.svh"

  // RX DRIVER

  rx_frame rx_test_queue[$];
  rx_frame rx_peer_queue[$];
  rx_frame rx_sending[$];     // the frame on the port, at most one
  logic [7:0] rx_bytes [2048];
  int rx_length;
  bit rx_user_bit;
  int rx_stall_beat;
  int rx_beat;
  int rx_idle;
  bit rx_stalled;
  bit rx_enable;

  // Expected counters
  longint expected_rx_frames;
  longint expected_rx_acks;
  longint expected_rx_naks;
  longint expected_rx_cnps;
  longint expected_rx_dropped;
  longint last_cnp_cycle [NUM_QPS];
  longint last_cnp_start [NUM_QPS];

  // A class handle held across cycles in this block did not persist under Verilator, so the frame is copied.
  always @(posedge core_clk) begin
    if (rx_sending.size() == 0 && rx_enable) begin
      rx_frame next_frame;
      bit peer_due;
      peer_due = 0;
      next_frame = null;
      if (rx_peer_queue.size() > 0)
        peer_due = rx_peer_queue[0].due_cycle <= core_cycle;
      if (peer_due)
        next_frame = rx_peer_queue.pop_front();
      else if (rx_test_queue.size() > 0)
        next_frame = rx_test_queue.pop_front();
      if (next_frame != null) begin
        rx_sending.push_back(next_frame);
        rx_length = next_frame.data.size();
        for (int i = 0; i < rx_length && i < 2048; i++)
          rx_bytes[i] = next_frame.data[i];
        rx_user_bit = next_frame.tuser;
        rx_stall_beat = next_frame.stall_beat;
        rx_idle = next_frame.idle_before;
        rx_beat = 0;
        rx_stalled = 0;
      end
    end

    if (rx_sending.size() == 0 || rx_idle > 0) begin
      if (rx_idle > 0)
        rx_idle--;
      rx_axis_tvalid <= 0;
      rx_axis_tlast <= 0;
      rx_axis_tuser <= 0;
      rx_axis_tdata <= '0;
      rx_axis_tkeep <= '0;
    end else if (rx_stall_beat == rx_beat && !rx_stalled) begin
      rx_stalled = 1;
      rx_axis_tvalid <= 0;
    end else begin
      logic [511:0] data;
      logic [63:0] keep;
      bit last;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 64; lane++)
        if (64 * rx_beat + lane < rx_length) begin
          data[8 * lane +: 8] = rx_bytes[64 * rx_beat + lane];
          keep[lane] = 1;
        end
      last = (64 * (rx_beat + 1) >= rx_length);
      rx_axis_tdata <= data;
      rx_axis_tkeep <= keep;
      rx_axis_tvalid <= 1;
      rx_axis_tlast <= last;
      rx_axis_tuser <= last ? rx_user_bit : 1'b0;
      if (rx_beat == 0 && rx_sending[0].qp >= 0 && rx_sending[0].qp < NUM_QPS)
        last_cnp_start[rx_sending[0].qp] = core_cycle;
      rx_beat++;
      if (last) begin
        rx_frame_delivered(rx_sending[0]);
        void'(rx_sending.pop_front());
      end
    end
  end

  // TX MONITOR

  logic [7:0] tx_bytes [8192];
  int tx_length;
  int tx_beats_in_frame;
  bit tx_monitor_enable;
  bit tx_held;
  logic [511:0] tx_held_data;
  logic [63:0] tx_held_keep;
  logic tx_held_last;
  int tready_mode;            // 0 high, 1 random, 2 random with long low stretches
  int tready_percent;
  int tready_stretch;
  longint window_start_cycle;
  longint window_end_cycle;
  longint window_beats;
  longint tx_frames_seen;
  longint tx_resent_seen;
  longint tx_beats_seen;
  int corrupt_beat;           // bench self-test: flip one bit of this accepted beat
  longint frame_start_cycle;

  always @(posedge core_clk) begin
    if (tx_monitor_enable) begin
      if (tx_held) begin
        if (!tx_axis_tvalid)
          fail("tx_axis_tvalid dropped before the handshake");
        else if (tx_axis_tdata !== tx_held_data || tx_axis_tkeep !== tx_held_keep || tx_axis_tlast !== tx_held_last)
          fail("TX beat changed while tx_axis_tready was low");
      end

      if (tx_axis_tvalid && tx_axis_tready) begin
        logic [511:0] data;
        data = tx_axis_tdata;
        if (tx_beats_seen == longint'(corrupt_beat))
          data[0] = ~data[0];
        tx_beats_seen++;
        if (core_cycle >= window_start_cycle && core_cycle < window_end_cycle)
          window_beats++;
        if (tx_length == 0)
          frame_start_cycle = core_cycle;
        if (!tx_axis_tlast && tx_axis_tkeep !== '1)
          fail($sformatf("tkeep 0x%016h on a beat that is not the last", tx_axis_tkeep));
        if (tx_axis_tlast && (tx_axis_tkeep == 0 || ((tx_axis_tkeep + 64'd1) & tx_axis_tkeep) != 0))
          fail($sformatf("tkeep 0x%016h on the last beat is not contiguous from lane 0", tx_axis_tkeep));
        for (int lane = 0; lane < 64; lane++)
          if (tx_axis_tkeep[lane] && tx_length < 8192) begin
            tx_bytes[tx_length] = data[8 * lane +: 8];
            tx_length++;
          end
        tx_beats_in_frame++;
        if (tx_beats_in_frame > 70) begin
          fail("TX frame longer than 70 beats");
          tx_length = 0;
          tx_beats_in_frame = 0;
        end
        if (tx_axis_tlast) begin
          check_tx_frame();
          tx_length = 0;
          tx_beats_in_frame = 0;
        end
      end
      tx_held = tx_axis_tvalid && !tx_axis_tready;
      tx_held_data = tx_axis_tdata;
      tx_held_keep = tx_axis_tkeep;
      tx_held_last = tx_axis_tlast;
    end else begin
      tx_held = 0;
      tx_length = 0;
      tx_beats_in_frame = 0;
    end

    case (tready_mode)
      0: tx_axis_tready <= 1;
      1: tx_axis_tready <= ($urandom_range(99) < 32'(tready_percent));
      default: begin
        if (tready_stretch > 0) begin
          tready_stretch--;
          tx_axis_tready <= 0;
        end else if ($urandom_range(999) < 3) begin
          tready_stretch = $urandom_range(400, 40);
          tx_axis_tready <= 0;
        end else
          tx_axis_tready <= ($urandom_range(99) < 32'(tready_percent));
      end
    endcase
  end

  // PEER STATE PER QP

  logic [23:0] sent_next [NUM_QPS];       // next new PSN of the requester
  logic [23:0] last_psn [NUM_QPS];
  bit qp_started [NUM_QPS];
  logic [23:0] peer_expected [NUM_QPS];   // responder's expected PSN
  bit peer_nak_outstanding [NUM_QPS];
  logic [23:0] ack_delivered [NUM_QPS];   // every PSN below this is acknowledged on the RX port
  bit rewind_allowed [NUM_QPS];
  longint progress_cycle [NUM_QPS];       // last delivered ACK that advanced
  int peer_drop [NUM_QPS];                // data packets the wire loses
  bit peer_silent [NUM_QPS];
  int peer_ack_drop [NUM_QPS];            // ACKs and NAKs the wire loses
  int max_in_flight [NUM_QPS];
  bit qp_ever_active [NUM_QPS];
  longint qp_tx_count [NUM_QPS];
  longint qp_last_start [NUM_QPS];
  logic [44:0] sent_icrc [longint];       // {length, ICRC} of each (QP, PSN) sent
  int peer_latency;
  int peer_ack_every;
  int peer_ack_count [NUM_QPS];
  int allowed_length [$];
  bit allowed_tag [2];                    // untagged, tagged
  bit watch_enable [NUM_QPS];             // record frame starts of this QP
  longint watch_count [NUM_QPS];
  longint watch_first [NUM_QPS];
  longint watch_last [NUM_QPS];
  longint watch_closest [NUM_QPS];
  bit psn_checks_enable;
  bit quiet_qp_check;

  function automatic bit psn_behind(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return difference != 0 && difference[23] == 0;
  endfunction

  task automatic schedule_response(input int kind, input int qp, input logic [23:0] psn);
    rx_frame frame;
    if (peer_ack_drop[qp] > 0) begin
      peer_ack_drop[qp]--;
      return;
    end
    frame = new;
    build_rx_frame(frame, kind, qp, psn, kind == KIND_NAK ? 8'h60 : 8'h00);
    frame.idle_before = 0;
    frame.stall_beat = -1;
    frame.due_cycle = core_cycle + peer_latency;
    rx_peer_queue.push_back(frame);
  endtask

  task automatic queue_test_frame(input rx_frame frame);
    if (frame.stall_beat == 0)
      frame.stall_beat = -1;
    rx_test_queue.push_back(frame);
  endtask

  task automatic rx_frame_delivered(input rx_frame frame);
    if (frame.discarded)
      return;
    expected_rx_frames++;
    if (!frame.accepted) begin
      expected_rx_dropped++;
      return;
    end
    case (frame.kind)
      KIND_ACK: begin
        expected_rx_acks++;
        if (psn_behind(ack_delivered[frame.qp], frame.psn + 24'd1) && psn_behind(frame.psn, sent_next[frame.qp])) begin
          ack_delivered[frame.qp] = frame.psn + 24'd1;
          progress_cycle[frame.qp] = core_cycle;
        end
      end
      KIND_NAK: begin
        expected_rx_naks++;
        rewind_allowed[frame.qp] = 1;
        if (psn_behind(ack_delivered[frame.qp], frame.psn) && !psn_behind(sent_next[frame.qp], frame.psn)) begin
          ack_delivered[frame.qp] = frame.psn;
          progress_cycle[frame.qp] = core_cycle;
        end
      end
      KIND_CNP: begin
        expected_rx_cnps++;
        last_cnp_cycle[frame.qp] = core_cycle;
      end
      default: ;
    endcase
  endtask

  // Responder: in-order packets are acknowledged, a duplicate gets the newest PSN, a gap gets one NAK.
  task automatic peer_receive(input int qp, input logic [23:0] psn);
    if (peer_drop[qp] > 0) begin
      peer_drop[qp]--;
      return;
    end
    if (peer_silent[qp])
      return;
    if (psn == peer_expected[qp]) begin
      peer_expected[qp] = psn + 24'd1;
      peer_nak_outstanding[qp] = 0;
      peer_ack_count[qp]++;
      if (peer_ack_count[qp] >= peer_ack_every) begin
        peer_ack_count[qp] = 0;
        schedule_response(KIND_ACK, qp, psn);
      end
    end else if (psn_behind(psn, peer_expected[qp])) begin
      schedule_response(KIND_ACK, qp, peer_expected[qp] - 24'd1);
    end else if (!peer_nak_outstanding[qp]) begin
      peer_nak_outstanding[qp] = 1;
      schedule_response(KIND_NAK, qp, peer_expected[qp]);
    end
  endtask

  function automatic int timeout_cycles_minimum();
    int visits;
    visits = int'(register_value[REG_RETRY_TIMEOUT >> 2][15:0]);
    return (visits > 1) ? (visits - 1) * SWEEP_VISIT_TRACK : 0;
  endfunction

  task automatic check_tx_frame();
    int v;
    int length_bytes;
    int qp;
    logic [23:0] psn;
    bit length_ok;
    longint key;
    logic [31:0] icrc;

    v = (tx_bytes[12] == 8'h81 && tx_bytes[13] == 8'h00) ? 4 : 0;
    tx_frames_seen++;
    if (!allowed_tag[v / 4])
      fail($sformatf("TX frame %s a VLAN tag against VLAN[16]", v == 4 ? "has" : "lacks"));
    if (tx_length < 74 + v + 4) begin
      fail($sformatf("TX frame of %0d bytes is too short", tx_length));
      return;
    end
    qp = {tx_bytes[34 + v][0], tx_bytes[35 + v]};
    psn = {tx_bytes[51 + v], tx_bytes[52 + v], tx_bytes[53 + v]};
    length_bytes = tx_length - 74 - v;
    length_ok = 0;
    foreach (allowed_length[i])
      if (allowed_length[i] == length_bytes)
        length_ok = 1;
    if (!length_ok) begin
      fail($sformatf("TX frame of QP %0d PSN 0x%06h has payload %0d bytes, PAYLOAD_LENGTH is %0d",
                     qp, psn, length_bytes, register_value[REG_PAYLOAD_LENGTH >> 2]));
      return;
    end

    build_tx_frame(qp, psn, length_bytes, v == 4);
    for (int i = 0; i < tx_length; i++)
      if (tx_bytes[i] !== expected_bytes[i]) begin
        fail($sformatf("QP %0d PSN 0x%06h byte %0d (%s) is 0x%02h, expected 0x%02h", qp, psn, i,
                       tx_field_name(i, v, length_bytes), tx_bytes[i], expected_bytes[i]));
        return;
      end

    if (!qp_ever_active[qp])
      fail($sformatf("TX frame of QP %0d, which was never active", qp));
    qp_tx_count[qp]++;
    if (watch_enable[qp]) begin
      if (watch_count[qp] == 0)
        watch_first[qp] = frame_start_cycle;
      else if (frame_start_cycle - watch_last[qp] < watch_closest[qp])
        watch_closest[qp] = frame_start_cycle - watch_last[qp];
      watch_last[qp] = frame_start_cycle;
      watch_count[qp]++;
    end
    qp_last_start[qp] = frame_start_cycle;

    // PSN order per QP
    icrc = {tx_bytes[tx_length - 1], tx_bytes[tx_length - 2], tx_bytes[tx_length - 3], tx_bytes[tx_length - 4]};
    key = longint'(qp) * 64'h1000000 + longint'(psn);
    if (psn_checks_enable) begin
      if (!qp_started[qp]) begin
        qp_started[qp] = 1;
        if (psn != sent_next[qp])
          fail($sformatf("first PSN of QP %0d is 0x%06h, expected 0x%06h", qp, psn, sent_next[qp]));
        sent_next[qp] = psn;
        last_psn[qp] = psn - 24'd1;
      end
      if (psn == sent_next[qp]) begin
        logic [23:0] in_flight;
        in_flight = psn + 24'd1 - ack_delivered[qp];
        if (in_flight > 24'(register_value[REG_WINDOW >> 2][9:0]))
          fail($sformatf("QP %0d sent PSN 0x%06h with %0d packets unacknowledged, WINDOW is %0d", qp, psn,
                         in_flight, register_value[REG_WINDOW >> 2][9:0]));
        if (int'(in_flight) > max_in_flight[qp])
          max_in_flight[qp] = int'(in_flight);
        sent_next[qp] = psn + 24'd1;
        sent_icrc[key] = {13'(length_bytes), icrc};
      end else if (psn_behind(psn, sent_next[qp])) begin
        tx_resent_seen++;
        if (psn != last_psn[qp] + 24'd1) begin
          if (!rewind_allowed[qp] && core_cycle - progress_cycle[qp] < longint'(timeout_cycles_minimum()))
            fail($sformatf("QP %0d went back to PSN 0x%06h with no NAK and before a timeout", qp, psn));
          if (psn_behind(peer_expected[qp], psn))
            fail($sformatf("QP %0d went back to PSN 0x%06h, past the peer's expected 0x%06h", qp, psn,
                           peer_expected[qp]));
          rewind_allowed[qp] = 0;
        end
        if (sent_icrc.exists(key) && sent_icrc[key] !== {13'(length_bytes), icrc})
          fail($sformatf("resend of QP %0d PSN 0x%06h differs from the first send", qp, psn));
      end else
        fail($sformatf("QP %0d skipped ahead to PSN 0x%06h, next new PSN is 0x%06h", qp, psn, sent_next[qp]));
      last_psn[qp] = psn;
    end

    peer_receive(qp, psn);
  endtask

  task automatic reset_peer();
    for (int q = 0; q < NUM_QPS; q++) begin
      sent_next[q] = 0;
      last_psn[q] = 0;
      qp_started[q] = 0;
      peer_expected[q] = 0;
      peer_nak_outstanding[q] = 0;
      ack_delivered[q] = 0;
      rewind_allowed[q] = 0;
      progress_cycle[q] = core_cycle;
      peer_ack_count[q] = 0;
      max_in_flight[q] = 0;
      peer_drop[q] = 0;
      peer_silent[q] = 0;
      peer_ack_drop[q] = 0;
    end
    sent_icrc.delete();
    rx_peer_queue.delete();
  endtask

  `include "rtg_tb_runs.svh"

  // WATCHDOG AND RUN SELECTION

  longint watchdog_cycles = 400000;

  initial begin
    rst_n = 0;
    rx_enable = 1;
    rx_axis_tvalid = 0;
    rx_axis_tlast = 0;
    rx_axis_tuser = 0;
    rx_axis_tdata = '0;
    rx_axis_tkeep = '0;
    tx_axis_tready = 1;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    s_axil_awaddr = 0;
    s_axil_araddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    scan_en = 0;
    scan_in = '0;
    core_cycle = 0;
    corrupt_beat = -1;
    peer_latency = 100;
    peer_ack_every = 1;
    psn_checks_enable = 1;
    window_end_cycle = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corrupt_beat=%d", corrupt_beat))
      corrupt_beat = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    init_register_table();
    reset_peer();
    for (int q = 0; q < NUM_QPS; q++) begin
      last_cnp_cycle[q] = -1;
      qp_ever_active[q] = 0;
      qp_tx_count[q] = 0;
      watch_enable[q] = 0;
    end
    check_bench_functions();

    case (test_name)
      "workload": run_workload();
      "cnp": run_cnp();
      "reaction": run_reaction();
      "replay": run_replay();
      "backpressure": run_backpressure();
      "rxframes": run_rxframes();
      "registers": run_registers();
      "resets": run_resets();
      "overload": run_overload();
      "pacing": run_pacing();
      "incast": run_incast();
      "grants": run_grants();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d cycles, %0d TX frames, %0d resends, %0d errors", test_name, core_cycle,
             tx_frames_seen, tx_resent_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, core_cycle));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
