// First-beat RX parser that issues one ACK, NAK or CNP event per frame.
module rtg_rx_parser
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  config_t configuration,

  // RX PIN REGISTERS
  input  logic [RX_DATA_READ_WIDTH-1:0] rx_data_read,
  input  logic [RX_KEEP_READ_WIDTH-1:0] rx_keep_read,
  input  logic rx_valid,
  input  logic rx_last,
  input  logic rx_user,

  // EVENT
  output logic event_valid,
  output logic [1:0] event_kind,
  output logic [QP_WIDTH-1:0] event_qp,
  output logic [PSN_WIDTH-1:0] event_psn,

  // CNP AHEAD OF THE EVENT REGISTER
  output logic cnp_early_valid,
  output logic [QP_WIDTH-1:0] cnp_early_qp,

  // COUNTERS
  output logic frame_seen,
  output logic frame_dropped
);

  // CONFIGURATION
  logic [47:0] local_mac;
  logic [31:0] local_ip;
  logic [23:0] local_qpn_base;

  always_ff @(posedge clock) begin
    local_mac <= configuration.local_mac;
    local_ip <= configuration.local_ip;
    local_qpn_base <= configuration.local_qpn_base;
  end

  // FRAME POSITION
  // A reset can end in mid-frame, so every beat up to and including the next
  // tlast is discarded before a beat is taken as the start of a frame.
  logic discarding;
  logic in_frame;
  logic first_beat;

  assign first_beat = rx_valid & ~discarding & ~in_frame;

  always_ff @(posedge clock) begin
    if (reset) begin
      discarding <= 1'b1;
      in_frame <= 1'b0;
    end else if (rx_valid) begin
      if (rx_last) begin
        discarding <= 1'b0;
        in_frame <= 1'b0;
      end else if (first_beat) begin
        in_frame <= 1'b1;
      end
    end
  end

  // BEAT
  // The pin registers hold only the bits that the decode below reads. The
  // others are zero here, and no logic reads them.
  logic [511:0] rx_data;
  logic [63:0] rx_keep;

  for (genvar i = 0; i < 512; i++) begin : data_bits
    if (RX_DATA_READ[i]) begin : read
      assign rx_data[i] = rx_data_read[read_position(RX_DATA_READ, i)];
    end else begin : unread
      assign rx_data[i] = 1'b0;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : keep_bits
    if (RX_KEEP_READ[i]) begin : read
      assign rx_keep[i] = rx_keep_read[read_position(512'(RX_KEEP_READ), i)];
    end else begin : unread
      assign rx_keep[i] = 1'b0;
    end
  end

  // BEAT BYTES
  logic [7:0] beat_byte [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_byte[i] = rx_data[8*i +: 8];
    end
  end

  // FIELDS AT BOTH TAG OFFSETS
  // Index 0 assumes no 802.1Q tag and index 1 a 4-byte tag. Both are decoded
  // in parallel and the tag test picks one, so the tag choice adds one mux
  // level instead of shifting the beat.
  logic vlan_tagged;
  logic mac_match;
  logic [1:0] header_match;
  logic [1:0] is_ack;
  logic [1:0] is_nak;
  logic [1:0] is_cnp;
  logic [1:0] ack_long_enough;
  logic [1:0][23:0] qpn_difference;
  logic [1:0][PSN_WIDTH-1:0] bth_psn;

  assign vlan_tagged = {beat_byte[12], beat_byte[13]} == 16'h8100;
  assign mac_match = {beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]} == local_mac;

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      int v;
      logic [7:0] opcode;
      logic [7:0] syndrome;
      logic [23:0] destination_qpn;
      v = 4 * tag;
      opcode = beat_byte[42 + v];
      syndrome = beat_byte[54 + v];
      destination_qpn = {beat_byte[47 + v], beat_byte[48 + v], beat_byte[49 + v]};

      header_match[tag] = ({beat_byte[12 + v], beat_byte[13 + v]} == 16'h0800)
                        & (beat_byte[14 + v] == 8'h45)
                        & (beat_byte[20 + v][5:0] == 6'd0)
                        & (beat_byte[21 + v] == 8'd0)
                        & (beat_byte[23 + v] == 8'd17)
                        & ({beat_byte[30 + v], beat_byte[31 + v], beat_byte[32 + v], beat_byte[33 + v]} == local_ip)
                        & ({beat_byte[36 + v], beat_byte[37 + v]} == 16'd4791);
      is_ack[tag] = (opcode == 8'h11) & (syndrome[7:5] == 3'b000);
      is_nak[tag] = (opcode == 8'h11) & (syndrome == 8'h60);
      is_cnp[tag] = opcode == 8'h81;
      ack_long_enough[tag] = rx_keep[57 + v];
      qpn_difference[tag] = destination_qpn - local_qpn_base;
      bth_psn[tag] = {beat_byte[51 + v], beat_byte[52 + v], beat_byte[53 + v]};
    end
  end

  // STAGE 1
  logic parse_fresh;        // first beat registered last cycle
  logic parse_pending;      // first beat waits for its tlast
  logic parse_one_beat;
  logic parse_user;
  logic parse_header_match;
  logic parse_tagged;
  logic [1:0] parse_kind;
  logic parse_kind_match;
  logic parse_one_beat_long_enough;
  logic [23:0] parse_qpn_difference;
  logic [PSN_WIDTH-1:0] parse_psn;
  logic awaiting_second;    // the next beat is the frame's second

  logic frame_complete;

  always_ff @(posedge clock) begin
    if (reset) begin
      parse_fresh <= 1'b0;
      parse_pending <= 1'b0;
      parse_one_beat <= 1'b0;
      awaiting_second <= 1'b0;
    end else begin
      parse_fresh <= first_beat;
      if (first_beat) begin
        parse_pending <= 1'b1;
        parse_one_beat <= rx_last;
        awaiting_second <= ~rx_last;
      end else begin
        if (frame_complete) begin
          parse_pending <= 1'b0;
        end
        if (rx_valid) begin
          awaiting_second <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (first_beat) begin
      parse_user <= rx_user;
      parse_tagged <= vlan_tagged;
      parse_header_match <= mac_match & header_match[vlan_tagged];
      parse_kind_match <= is_ack[vlan_tagged] | is_nak[vlan_tagged] | is_cnp[vlan_tagged];
      parse_kind <= is_cnp[vlan_tagged] ? EVENT_CNP : (is_nak[vlan_tagged] ? EVENT_NAK : EVENT_ACK);
      parse_one_beat_long_enough <= ~is_cnp[vlan_tagged] & ack_long_enough[vlan_tagged];
      parse_qpn_difference <= qpn_difference[vlan_tagged];
      parse_psn <= bth_psn[vlan_tagged];
    end
  end

  // STAGE 2
  // A one-beat frame completes in the cycle after its first beat. A longer
  // frame completes in the cycle its tlast is at the pins, so a two-beat CNP
  // gets its event register in the same cycle as a one-beat ACK.
  logic complete_user;
  logic long_enough;
  logic qp_in_range;
  logic accept;

  always_comb begin
    if (parse_one_beat) begin
      frame_complete = parse_fresh;
      complete_user = parse_user;
      long_enough = parse_one_beat_long_enough;
    end else begin
      frame_complete = parse_pending & rx_valid & rx_last;
      complete_user = rx_user;
      long_enough = (parse_kind != EVENT_CNP)
                  | ~awaiting_second
                  | (parse_tagged ? rx_keep[13] : rx_keep[9]);
    end
    qp_in_range = parse_qpn_difference[23:QP_WIDTH] == '0;
    accept = parse_header_match
           & parse_kind_match
           & qp_in_range
           & long_enough
           & ~complete_user;
  end

  // EVENT REGISTER
  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
      frame_seen <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      event_valid <= frame_complete & accept;
      frame_seen <= frame_complete;
      frame_dropped <= frame_complete & ~accept;
    end
  end

  always_ff @(posedge clock) begin
    if (frame_complete) begin
      event_kind <= parse_kind;
      event_qp <= parse_qpn_difference[QP_WIDTH-1:0];
      event_psn <= parse_psn;
    end
  end

  // CNP AHEAD OF THE EVENT REGISTER
  // The event queue takes a CNP from stage 2, in the cycle before the event
  // register holds it, to keep the CNP path within its budget. It is held low
  // in a reset cycle, in which the event register is cleared instead of loaded.
  assign cnp_early_valid = frame_complete & accept & (parse_kind == EVENT_CNP) & ~reset;
  assign cnp_early_qp = parse_qpn_difference[QP_WIDTH-1:0];

  logic cnp_early_seen;
  logic [QP_WIDTH-1:0] cnp_early_seen_qp;

  always_ff @(posedge clock) begin
    cnp_early_seen <= cnp_early_valid;
    cnp_early_seen_qp <= cnp_early_qp;
  end

  always_ff @(posedge clock) begin
    if (cnp_early_seen) begin
      cnp_early_matches_event : assert (event_valid && (event_kind == EVENT_CNP)
                                        && (event_qp == cnp_early_seen_qp));
    end
  end

  // LATENCY BOUND
  // The event register of a one-beat frame, and of a two-beat frame whose
  // beats arrive back to back, is valid two cycles after the first beat.
  logic started_one_beat;
  logic started_two_beat;
  logic verdict_due;

  always_ff @(posedge clock) begin
    started_one_beat <= ~reset & first_beat & rx_last;
    started_two_beat <= ~reset & first_beat & ~rx_last;
    verdict_due <= ~reset & (started_one_beat | (started_two_beat & rx_valid & rx_last));
  end

  always_ff @(posedge clock) begin
    if (verdict_due) begin
      assert (frame_seen);
    end
  end

endmodule
