// Bluethroat-RTG top: unit wiring and the pin registers.
module rtg
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 2,
  localparam int RATE_LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS)
) (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic rst_n,

  // RX STREAM
  input  logic [511:0] rx_axis_tdata,
  input  logic [63:0] rx_axis_tkeep,
  input  logic rx_axis_tvalid,
  input  logic rx_axis_tlast,
  input  logic rx_axis_tuser,

  // TX STREAM
  output logic [511:0] tx_axis_tdata,
  output logic [63:0] tx_axis_tkeep,
  output logic tx_axis_tvalid,
  output logic tx_axis_tlast,
  input  logic tx_axis_tready,

  // AXI4-LITE
  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  // SCAN
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // SCAN
  // Chains are stitched after placement; the inputs are unused until then.
  assign scan_out = '0;

  // PIN REGISTERS
  // Only the rx_axis_tdata and rx_axis_tkeep bits that the parser reads are
  // registered. The other bits of those ports are left unread.
  logic [RX_DATA_READ_WIDTH-1:0] rx_data_pins;
  logic [RX_KEEP_READ_WIDTH-1:0] rx_keep_pins;

  for (genvar i = 0; i < 512; i++) begin : rx_data_pick
    if (RX_DATA_READ[i]) begin : read
      assign rx_data_pins[read_position(RX_DATA_READ, i)] = rx_axis_tdata[i];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : rx_keep_pick
    if (RX_KEEP_READ[i]) begin : read
      assign rx_keep_pins[read_position(512'(RX_KEEP_READ), i)] = rx_axis_tkeep[i];
    end
  end

  logic [RX_DATA_READ_WIDTH-1:0] rx_data_read;
  logic [RX_KEEP_READ_WIDTH-1:0] rx_keep_read;
  logic rx_valid;
  logic rx_last;
  logic rx_user;
  logic tx_ready;

  always_ff @(posedge core_clk) begin
    rx_data_read <= rx_data_pins;
    rx_keep_read <= rx_keep_pins;
    rx_valid <= rx_axis_tvalid;
    rx_last <= rx_axis_tlast;
    rx_user <= rx_axis_tuser;
    tx_ready <= tx_axis_tready;
  end

  // CONTROL
  logic reset_regs;
  logic regs_reset_pending;
  logic reset_timebase;
  logic reset_rx_parser;
  logic reset_event_queue;
  logic [NUM_BANKS-1:0] reset_rate_bank;
  logic [TRACK_BANKS-1:0] reset_gbn;
  logic reset_send_merge;
  logic reset_scheduler;
  logic reset_packet_builder;
  logic reset_state_port;
  logic soft_reset_request;
  logic soft_reset_busy;
  logic ready;
  logic tx_quiet;
  logic [NUM_BANKS-1:0] rate_init_done;
  logic [TRACK_BANKS-1:0] track_init_done;
  logic tx_idle;
  logic scheduler_idle;
  logic grant_enable;
  logic builder_stop;
  logic state_abort;
  config_t configuration;

  rtg_control #(
    .NUM_BANKS(NUM_BANKS)
  ) control (
    .clock(core_clk),
    .rst_n(rst_n),
    .enable(configuration.enable),
    .soft_reset_request(soft_reset_request),
    .soft_reset_busy(soft_reset_busy),
    .ready(ready),
    .tx_quiet(tx_quiet),
    .rate_init_done(rate_init_done),
    .track_init_done(track_init_done),
    .tx_idle(tx_idle),
    .scheduler_idle(scheduler_idle),
    .grant_enable(grant_enable),
    .builder_stop(builder_stop),
    .state_abort(state_abort),
    .reset_regs(reset_regs),
    .regs_reset_pending(regs_reset_pending),
    .reset_timebase(reset_timebase),
    .reset_rx_parser(reset_rx_parser),
    .reset_event_queue(reset_event_queue),
    .reset_rate_bank(reset_rate_bank),
    .reset_gbn(reset_gbn),
    .reset_send_merge(reset_send_merge),
    .reset_scheduler(reset_scheduler),
    .reset_packet_builder(reset_packet_builder),
    .reset_state_port(reset_state_port)
  );

  // REGISTERS
  logic [NUM_QPS-1:0] qp_active;
  logic time_load_request;
  logic [TIME_WIDTH-1:0] time_load_value;
  logic time_load_done;
  logic [TIME_WIDTH-1:0] now;
  logic state_request;
  logic [QP_WIDTH-1:0] state_qp;
  logic state_done;
  logic state_error;
  logic [127:0] rate_word;
  logic [63:0] track_word;
  logic irq_clear_request;
  logic [2:0] irq_clear_mask;
  logic irq_clear_done;
  logic [2:0] irq_status;
  logic [10:0][31:0] counters;

  rtg_regs regs (
    .clock(cfg_clk),
    .reset(reset_regs),
    .reset_pending(regs_reset_pending),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .configuration(configuration),
    .qp_active(qp_active),
    .soft_reset_request(soft_reset_request),
    .soft_reset_busy(soft_reset_busy),
    .ready(ready),
    .tx_quiet(tx_quiet),
    .time_load_request(time_load_request),
    .time_load_value(time_load_value),
    .time_load_done(time_load_done),
    .now(now),
    .state_request(state_request),
    .state_qp(state_qp),
    .state_done(state_done),
    .state_error(state_error),
    .rate_word(rate_word),
    .track_word(track_word),
    .irq_clear_request(irq_clear_request),
    .irq_clear_mask(irq_clear_mask),
    .irq_clear_done(irq_clear_done),
    .irq_status(irq_status),
    .counters(counters)
  );

  // TIME BASE
  rtg_timebase timebase (
    .clock(core_clk),
    .reset(reset_timebase),
    .load_request(time_load_request),
    .load_value(time_load_value),
    .load_done(time_load_done),
    .now(now)
  );

  // RX PARSER
  logic event_valid;
  logic [1:0] event_kind;
  logic [QP_WIDTH-1:0] event_qp;
  logic [PSN_WIDTH-1:0] event_psn;
  logic cnp_early_valid;
  logic [QP_WIDTH-1:0] cnp_early_qp;
  logic frame_seen;
  logic frame_dropped;

  rtg_rx_parser rx_parser (
    .clock(core_clk),
    .reset(reset_rx_parser),
    .configuration(configuration),
    .rx_data_read(rx_data_read),
    .rx_keep_read(rx_keep_read),
    .rx_valid(rx_valid),
    .rx_last(rx_last),
    .rx_user(rx_user),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_qp(event_qp),
    .event_psn(event_psn),
    .cnp_early_valid(cnp_early_valid),
    .cnp_early_qp(cnp_early_qp),
    .frame_seen(frame_seen),
    .frame_dropped(frame_dropped)
  );

  // EVENT QUEUE
  logic [NUM_BANKS-1:0] cnp_valid;
  logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] cnp_qp;
  logic [NUM_BANKS-1:0] cnp_ready;
  logic [TRACK_BANKS-1:0] ack_valid;
  logic [TRACK_BANKS-1:0] ack_nak;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] ack_qp;
  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] ack_psn;
  logic [TRACK_BANKS-1:0] ack_ready;
  logic event_dropped;

  rtg_event_queue #(
    .NUM_BANKS(NUM_BANKS)
  ) event_queue (
    .clock(core_clk),
    .reset(reset_event_queue),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_qp(event_qp),
    .event_psn(event_psn),
    .cnp_early_valid(cnp_early_valid),
    .cnp_early_qp(cnp_early_qp),
    .cnp_valid(cnp_valid),
    .cnp_qp(cnp_qp),
    .cnp_ready(cnp_ready),
    .ack_valid(ack_valid),
    .ack_nak(ack_nak),
    .ack_qp(ack_qp),
    .ack_psn(ack_psn),
    .ack_ready(ack_ready),
    .event_dropped(event_dropped)
  );

  // SCHEDULER
  logic [NUM_BANKS-1:0] send_valid;
  logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] send_qp;
  logic [NUM_BANKS-1:0] send_credit;
  logic [NUM_BANKS-1:0] rate_update_valid;
  logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] rate_update_qp;
  logic [NUM_BANKS-1:0] rate_update_eligible;
  logic [NUM_BANKS-1:0] rate_update_send;
  logic [TRACK_BANKS-1:0] track_send_valid;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] track_send_qp;
  logic [TRACK_BANKS-1:0] track_send_credit;
  logic [TRACK_BANKS-1:0] window_update_valid;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] window_update_qp;
  logic [TRACK_BANKS-1:0] window_update_eligible;
  logic [TRACK_BANKS-1:0] window_update_send;
  logic packet_credit;

  rtg_scheduler #(
    .NUM_BANKS(NUM_BANKS)
  ) scheduler (
    .clock(core_clk),
    .reset(reset_scheduler),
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
    .idle(scheduler_idle)
  );

  // RATE BANKS
  logic [NUM_BANKS-1:0] state_valid;
  logic [RATE_LOCAL_WIDTH-1:0] state_rate_qp;
  logic [NUM_BANKS-1:0] state_ready;
  logic [NUM_BANKS-1:0][127:0] state_rate_word;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : rate_banks
    rtg_rate_bank #(
      .NUM_BANKS(NUM_BANKS)
    ) rate_bank (
      .clock(core_clk),
      .reset(reset_rate_bank[b]),
      .scan_enable(scan_en),
      .configuration(configuration),
      .now(now),
      .ready(ready),
      .cnp_valid(cnp_valid[b]),
      .cnp_qp(cnp_qp[b]),
      .cnp_ready(cnp_ready[b]),
      .send_valid(send_valid[b]),
      .send_qp(send_qp[b]),
      .send_credit(send_credit[b]),
      .rate_update_valid(rate_update_valid[b]),
      .rate_update_qp(rate_update_qp[b]),
      .rate_update_eligible(rate_update_eligible[b]),
      .rate_update_send(rate_update_send[b]),
      .state_valid(state_valid[b]),
      .state_qp(state_rate_qp),
      .state_ready(state_ready[b]),
      .state_rate_word(state_rate_word[b]),
      .init_done(rate_init_done[b])
    );
  end

  // TRACKER BANKS
  logic departure_valid;
  logic [1:0] departure_bank;
  logic [TRACK_BANKS-1:0] state_track_valid;
  logic [TRACK_LOCAL_WIDTH-1:0] state_track_qp;
  logic [TRACK_BANKS-1:0] state_track_ready;
  logic [TRACK_BANKS-1:0][63:0] state_track_word;
  logic [TRACK_BANKS-1:0] track_packet_valid;
  logic [TRACK_BANKS-1:0][QP_WIDTH-1:0] track_packet_qp;
  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] track_packet_psn;
  logic [TRACK_BANKS-1:0] track_packet_resend;
  logic [TRACK_BANKS-1:0] stale_ack;
  logic [TRACK_BANKS-1:0] timeout;
  logic [TRACK_BANKS-1:0] qp_stopped;

  for (genvar t = 0; t < TRACK_BANKS; t++) begin : tracker_banks
    rtg_gbn #(
      .BANK(t)
    ) gbn (
      .clock(core_clk),
      .reset(reset_gbn[t]),
      .scan_enable(scan_en),
      .configuration(configuration),
      .ready(ready),
      .ack_valid(ack_valid[t]),
      .ack_nak(ack_nak[t]),
      .ack_qp(ack_qp[t]),
      .ack_psn(ack_psn[t]),
      .ack_ready(ack_ready[t]),
      .track_send_valid(track_send_valid[t]),
      .track_send_qp(track_send_qp[t]),
      .departure_valid(departure_valid),
      .departure_bank(departure_bank),
      .window_update_valid(window_update_valid[t]),
      .window_update_qp(window_update_qp[t]),
      .window_update_eligible(window_update_eligible[t]),
      .window_update_send(window_update_send[t]),
      .packet_valid(track_packet_valid[t]),
      .packet_qp(track_packet_qp[t]),
      .packet_psn(track_packet_psn[t]),
      .packet_resend(track_packet_resend[t]),
      .state_valid(state_track_valid[t]),
      .state_qp(state_track_qp),
      .state_ready(state_track_ready[t]),
      .state_track_word(state_track_word[t]),
      .stale_ack(stale_ack[t]),
      .timeout(timeout[t]),
      .qp_stopped(qp_stopped[t]),
      .init_done(track_init_done[t])
    );
  end

  // SEND MERGE
  logic packet_valid;
  logic [QP_WIDTH-1:0] packet_qp;
  logic [PSN_WIDTH-1:0] packet_psn;
  logic tx_packet;
  logic tx_resent;

  rtg_send_merge send_merge (
    .clock(core_clk),
    .reset(reset_send_merge),
    .bank_packet_valid(track_packet_valid),
    .bank_packet_qp(track_packet_qp),
    .bank_packet_psn(track_packet_psn),
    .bank_packet_resend(track_packet_resend),
    .track_send_credit(track_send_credit),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(packet_psn),
    .tx_packet(tx_packet),
    .tx_resent(tx_resent)
  );

  // PACKET BUILDER
  rtg_packet_builder packet_builder (
    .clock(core_clk),
    .reset(reset_packet_builder),
    .scan_enable(scan_en),
    .configuration(configuration),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(packet_psn),
    .packet_credit(packet_credit),
    .stop(builder_stop),
    .tx_idle(tx_idle),
    .tx_axis_tdata(tx_axis_tdata),
    .tx_axis_tkeep(tx_axis_tkeep),
    .tx_axis_tvalid(tx_axis_tvalid),
    .tx_axis_tlast(tx_axis_tlast),
    .tx_axis_tready_registered(tx_ready),
    .departure_valid(departure_valid),
    .departure_bank(departure_bank)
  );

  // STATE PORT AND COUNTERS
  rtg_state_port #(
    .NUM_BANKS(NUM_BANKS)
  ) state_port (
    .clock(core_clk),
    .reset(reset_state_port),
    .state_abort(state_abort),
    .state_request(state_request),
    .state_qp(state_qp),
    .state_done(state_done),
    .state_error(state_error),
    .rate_word(rate_word),
    .track_word(track_word),
    .irq_clear_request(irq_clear_request),
    .irq_clear_mask(irq_clear_mask),
    .irq_clear_done(irq_clear_done),
    .irq_status(irq_status),
    .counters(counters),
    .state_valid(state_valid),
    .state_rate_qp(state_rate_qp),
    .state_ready(state_ready),
    .state_rate_word(state_rate_word),
    .state_track_valid(state_track_valid),
    .state_track_qp(state_track_qp),
    .state_track_ready(state_track_ready),
    .state_track_word(state_track_word),
    .frame_seen(frame_seen),
    .frame_dropped(frame_dropped),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_dropped(event_dropped),
    .stale_ack(stale_ack),
    .timeout(timeout),
    .qp_stopped(qp_stopped),
    .tx_packet(tx_packet),
    .tx_resent(tx_resent)
  );

endmodule
