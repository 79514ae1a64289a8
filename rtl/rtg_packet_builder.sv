// RDMA WRITE Only frames with PRBS payload and ICRC on the 512-bit TX stream.
module rtg_packet_builder
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  config_t configuration,

  // SEND MERGE
  input  logic packet_valid,
  input  logic [QP_WIDTH-1:0] packet_qp,
  input  logic [PSN_WIDTH-1:0] packet_psn,
  output logic packet_credit,

  // CONTROL
  input  logic stop,
  output logic tx_idle,

  // TX STREAM
  output logic [511:0] tx_axis_tdata,
  output logic [63:0] tx_axis_tkeep,
  output logic tx_axis_tvalid,
  output logic tx_axis_tlast,
  input  logic tx_axis_tready_registered,

  // DEPARTURES TO THE TRACKER BANKS
  output logic departure_valid,
  output logic [1:0] departure_bank
);

  localparam int QUEUE_DEPTH = 8;
  localparam int BEAT_COUNT_WIDTH = 8;
  localparam logic [3:0] SPILL_GROUP = 4'd15;

  // CONFIGURATION REGISTERS
  logic [47:0] local_mac;
  logic [47:0] peer_mac;
  logic [31:0] local_ip;
  logic [31:0] peer_ip;
  logic vlan_enable;
  logic [2:0] vlan_priority;
  logic [11:0] vlan_id;
  logic [5:0] dscp;
  logic [6:0] udp_source_high;
  logic [23:0] remote_qpn_base;
  logic [31:0] rkey;
  logic [63:0] address_base;
  logic [12:0] payload_length;

  always_ff @(posedge clock) begin
    local_mac <= configuration.local_mac;
    peer_mac <= configuration.peer_mac;
    local_ip <= configuration.local_ip;
    peer_ip <= configuration.peer_ip;
    vlan_enable <= configuration.vlan_enable;
    vlan_priority <= configuration.vlan_priority;
    vlan_id <= configuration.vlan_id;
    dscp <= configuration.dscp;
    udp_source_high <= configuration.udp_source_high;
    remote_qpn_base <= configuration.remote_qpn_base;
    rkey <= configuration.rkey;
    address_base <= configuration.address_base;
    payload_length <= {configuration.payload_length[12:2], 2'b00};
  end

  // FRAME CONSTANTS
  // Length, tag, IPv4 checksum, beat count and ICRC lane move through one
  // five-stage pipeline, so a frame always takes a consistent set of them.
  localparam int STAGES = 5;

  logic [STAGES-1:0][12:0] length_stage;
  logic [STAGES-1:0] vlan_stage;
  logic [16:0] local_ip_sum;
  logic [16:0] peer_ip_sum;
  logic [16:0] fixed_sum;
  logic [17:0] ip_sum;
  logic [16:0] fixed_sum_stage2;
  logic [18:0] full_sum;
  logic [16:0] folded_sum;
  logic [13:0] frame_bytes;
  logic [BEAT_COUNT_WIDTH-1:0] beats_stage;
  logic [3:0] group_stage;
  logic [BEAT_COUNT_WIDTH-1:0] frame_beats;
  logic [3:0] frame_group;
  logic [15:0] frame_checksum;
  logic [12:0] frame_length;
  logic frame_vlan;

  // Bytes before the ICRC less 2, so bits 5:2 give the ICRC lane group.
  assign frame_bytes = 14'(length_stage[2]) + 14'(vlan_stage[2] ? 4 : 0) + 14'd68;

  always_ff @(posedge clock) begin
    length_stage <= {length_stage[STAGES-2:0], payload_length};
    vlan_stage <= {vlan_stage[STAGES-2:0], vlan_enable};

    // IPv4 header sum: 0x4500, 0x4000 and 0x4011 are fixed words
    local_ip_sum <= 17'(local_ip[31:16]) + 17'(local_ip[15:0]);
    peer_ip_sum <= 17'(peer_ip[31:16]) + 17'(peer_ip[15:0]);
    fixed_sum <= 17'h0C511 + 17'd60 + 17'({dscp, 2'b10}) + 17'(payload_length);

    ip_sum <= 18'(local_ip_sum) + 18'(peer_ip_sum);
    fixed_sum_stage2 <= fixed_sum;

    full_sum <= 19'(ip_sum) + 19'(fixed_sum_stage2);
    beats_stage <= BEAT_COUNT_WIDTH'((frame_bytes + 14'd69) >> 6);
    group_stage <= frame_bytes[5:2];

    folded_sum <= 17'(full_sum[15:0]) + 17'(full_sum[18:16]);
    frame_beats <= beats_stage;
    frame_group <= group_stage;

    frame_checksum <= ~(folded_sum[15:0] + 16'(folded_sum[16]));
  end

  assign frame_length = length_stage[STAGES-1];
  assign frame_vlan = vlan_stage[STAGES-1];

  // GRANT QUEUE
  logic queue_valid;
  logic [QP_WIDTH-1:0] queue_qp;
  logic [PSN_WIDTH-1:0] queue_psn;
  logic pop;

  rtg_grant_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(QP_WIDTH + PSN_WIDTH)
  ) grant_queue (
    .clock(clock),
    .reset(reset),
    .push(packet_valid),
    .push_data({packet_qp, packet_psn}),
    .pop(pop),
    .head_valid(queue_valid),
    .head_data({queue_qp, queue_psn})
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      packet_credit <= 1'b0;
    end else begin
      packet_credit <= pop;
    end
  end

  // HEADER STAGE
  // Holds the next frame's own fields from its pop until its beat 1 is built.
  logic header_valid;
  logic [QP_WIDTH-1:0] header_qp;
  logic [PSN_WIDTH-1:0] header_psn;
  logic [23:0] header_qpn;
  logic [63:0] header_address;
  logic [30:0] header_seed;
  logic header_vlan;
  logic [12:0] header_length;
  logic [15:0] header_checksum;
  logic [BEAT_COUNT_WIDTH-1:0] header_beats;
  logic [3:0] header_group;
  logic header_release;
  logic advance;

  assign pop = advance && queue_valid && !stop && (!header_valid || header_release);

  // The header fields load on a pop and on no other edge, so their clock is
  // gated with pop itself and they need no load enable of their own.
  logic header_clock;

  rtg_clock_gate header_gate (
    .clock(clock),
    .enable(pop),
    .scan_enable(scan_enable),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_qp <= queue_qp;
    header_psn <= queue_psn;
    header_qpn <= remote_qpn_base + 24'(queue_qp);
    header_address <= address_base + {35'd0, queue_qp, queue_psn[7:0], 12'd0};
    header_seed <= {1'b1, queue_qp, queue_psn[20:0]};
    header_vlan <= frame_vlan;
    header_length <= frame_length;
    header_checksum <= frame_checksum;
    header_beats <= frame_beats;
    header_group <= frame_group;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else if (pop) begin
      header_valid <= 1'b1;
    end else if (advance && header_release) begin
      header_valid <= 1'b0;
    end
  end

  logic [73:0][7:0] header;

  rtg_header header_bytes (
    .local_mac(local_mac),
    .peer_mac(peer_mac),
    .local_ip(local_ip),
    .peer_ip(peer_ip),
    .vlan_priority(vlan_priority),
    .vlan_id(vlan_id),
    .dscp(dscp),
    .udp_source_high(udp_source_high),
    .rkey(rkey),
    .vlan(header_vlan),
    .qp(header_qp),
    .destination_qpn(header_qpn),
    .psn(header_psn),
    .address(header_address),
    .length(header_length),
    .checksum(header_checksum),
    .header(header)
  );

  // BEAT GENERATOR
  logic frame_open;                    // beats after beat 0 remain
  logic frame_second;                  // the next beat is beat 1
  logic [BEAT_COUNT_WIDTH-1:0] frame_beats_left;
  logic [3:0] frame_open_group;
  logic frame_open_vlan;
  logic [1:0] frame_open_bank;
  logic [30:0] prbs_state;

  logic start;
  logic generate_beat;
  logic [BEAT_COUNT_WIDTH-1:0] beats_left;
  logic [3:0] group_now;
  logic vlan_now;
  logic [1:0] bank_now;
  logic spill_frame;
  logic is_last;
  logic is_data_last;
  logic is_spill;

  assign start = !frame_open && header_valid && !stop;
  assign generate_beat = start || frame_open;
  assign beats_left = start ? header_beats : frame_beats_left;
  assign group_now = start ? header_group : frame_open_group;
  assign vlan_now = start ? header_vlan : frame_open_vlan;
  assign bank_now = start ? header_qp[1:0] : frame_open_bank;
  assign spill_frame = group_now == SPILL_GROUP;
  assign is_last = beats_left == BEAT_COUNT_WIDTH'(1);
  assign is_data_last = spill_frame ? beats_left == BEAT_COUNT_WIDTH'(2) : is_last;
  assign is_spill = spill_frame && is_last;
  assign header_release = frame_open && frame_second;

  logic [30:0] prbs_input;
  logic [30:0] prbs_next;
  logic [511:0] prbs_beat;

  assign prbs_input = start ? header_seed : prbs_state;

  rtg_prbs payload (
    .state(prbs_input),
    .beat(prbs_beat),
    .next_state(prbs_next)
  );

  // Beat 0 is all header. Beat 1 takes header bytes 64 to 69 + V in its low
  // lanes and the sequence in the rest. Later beats are all sequence.
  logic [511:0] beat_next;

  always_comb begin
    beat_next = prbs_beat;
    if (start) begin
      beat_next = header[63:0];
    end else if (frame_second) begin
      for (int lane = 0; lane < 10; lane++) begin
        if (lane < 6 || frame_open_vlan) begin
          beat_next[8 * lane +: 8] = header[64 + lane];
        end
      end
    end
  end

  // Same rule for the frame's own counters and PRBS window, which move only
  // while a beat is generated.
  logic beat_clock;

  rtg_clock_gate beat_gate (
    .clock(clock),
    .enable(advance && generate_beat),
    .scan_enable(scan_enable),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    frame_beats_left <= beats_left - BEAT_COUNT_WIDTH'(1);
    frame_open_group <= group_now;
    frame_open_vlan <= vlan_now;
    frame_open_bank <= bank_now;
    prbs_state <= prbs_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_second <= 1'b0;
    end else if (advance && generate_beat) begin
      frame_open <= !is_last;
      frame_second <= start;
    end
  end

  // STAGE B
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  logic beat_data_last;
  logic beat_spill;
  logic [3:0] beat_group;
  logic beat_vlan;
  logic [1:0] beat_bank;
  logic [511:0] beat_data;

  always_ff @(posedge clock) begin
    if (advance) begin
      beat_first <= start;
      beat_last <= is_last;
      beat_data_last <= is_data_last;
      beat_spill <= is_spill;
      beat_group <= group_now;
      beat_vlan <= vlan_now;
      beat_bank <= bank_now;
      beat_data <= beat_next;
    end
  end

  // STAGE B1
  logic final_valid;
  logic final_last;
  logic final_data_last;
  logic final_spill;
  logic [3:0] final_group;
  logic [1:0] final_bank;
  logic [511:0] final_data;

  always_ff @(posedge clock) begin
    if (advance) begin
      final_last <= beat_last;
      final_data_last <= beat_data_last;
      final_spill <= beat_spill;
      final_group <= beat_group;
      final_bank <= beat_bank;
      final_data <= beat_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      final_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= generate_beat;
      final_valid <= beat_valid;
    end
  end

  // ICRC
  logic [31:0] icrc;

  rtg_icrc frame_icrc (
    .clock(clock),
    .reset(reset),
    .advance(advance),
    .beat_covered(beat_valid && !beat_spill),
    .beat_first(beat_first),
    .beat_data_last(beat_data_last),
    .beat_vlan(beat_vlan),
    .beat_group(beat_group),
    .beat_data(beat_data),
    .final_group(final_group),
    .icrc(icrc)
  );

  // ICRC INSERTION
  // Lane l can only hold ICRC byte (l + 2) % 4, because the ICRC starts in a
  // lane 2 + 4j. The spill beat carries bytes 2 and 3 in lanes 0 and 1.
  logic [5:0] icrc_lane;
  logic [63:0] icrc_lanes;
  logic [63:0] last_keep;
  logic [511:0] final_with_icrc;
  logic [63:0] final_keep;

  assign icrc_lane = {final_group, 2'b10};

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      icrc_lanes[lane] = (final_data_last && lane >= int'(icrc_lane) && lane < int'(icrc_lane) + 4) || (final_spill && lane < 2);
      last_keep[lane] = lane < int'(icrc_lane) + 4;
    end
    for (int lane = 0; lane < 64; lane++) begin
      if (icrc_lanes[lane]) begin
        final_with_icrc[8 * lane +: 8] = icrc[8 * ((lane + 2) % 4) +: 8];
      end else begin
        final_with_icrc[8 * lane +: 8] = final_data[8 * lane +: 8];
      end
    end
    if (!final_last) begin
      final_keep = '1;
    end else if (final_spill) begin
      final_keep = 64'h3;
    end else begin
      final_keep = last_keep;
    end
  end

  // SKID BUFFER
  logic skid_space;
  logic skid_empty;
  logic skid_write;
  logic skid_last;
  logic [1:0] skid_bank;

  assign advance = skid_space;
  assign skid_write = advance && final_valid;

  rtg_skid_buffer #(
    .WIDTH(2 + 1 + 64 + 512)
  ) skid_buffer (
    .clock(clock),
    .reset(reset),
    .space(skid_space),
    .write(skid_write),
    .write_data({final_bank, final_last, final_keep, final_with_icrc}),
    .empty(skid_empty),
    .ready_registered(tx_axis_tready_registered),
    .out_valid(tx_axis_tvalid),
    .out_data({skid_bank, skid_last, tx_axis_tkeep, tx_axis_tdata})
  );

  // The entries have no reset, so tlast is qualified to be known after reset.
  assign tx_axis_tlast = skid_last && tx_axis_tvalid;

  // DEPARTURES
  // A frame has left once the MAC takes its last beat. The registered ready
  // tells that a cycle later, so the last beat shown is kept for that cycle.
  logic shown_last;
  logic [1:0] shown_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      shown_last <= 1'b0;
    end else begin
      shown_last <= tx_axis_tlast;
    end
  end

  always_ff @(posedge clock) begin
    shown_bank <= skid_bank;
  end

  assign departure_valid = shown_last && tx_axis_tready_registered;
  assign departure_bank = shown_bank;

  // IDLE
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_idle <= 1'b1;
    end else begin
      tx_idle <= !frame_open && !beat_valid && !final_valid && skid_empty && (stop || (!header_valid && !queue_valid));
    end
  end

endmodule
