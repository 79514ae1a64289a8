// Drives the RX parser and event queue from a stimulus file and traces every cycle.
module rx_tb;
  import rtg_pkg::*;

  localparam int NUM_BANKS = 4;
  localparam int RATE_LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS);
  localparam int SMALL_BANKS = 2;
  localparam int SMALL_LOCAL_WIDTH = QP_WIDTH - $clog2(SMALL_BANKS);

  logic clock = 1'b0;
  logic reset;
  config_t configuration;

  logic [511:0] rx_data;
  logic [63:0] rx_keep;
  logic rx_valid;
  logic rx_last;
  logic rx_user;

  logic event_valid;
  logic [1:0] event_kind;
  logic [QP_WIDTH-1:0] event_qp;
  logic [PSN_WIDTH-1:0] event_psn;
  logic cnp_early_valid;
  logic [QP_WIDTH-1:0] cnp_early_qp;
  logic frame_seen;
  logic frame_dropped;

  logic [NUM_BANKS-1:0] cnp_valid;
  logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] cnp_qp;
  logic [NUM_BANKS-1:0] cnp_ready;
  logic [TRACK_BANKS-1:0] ack_valid;
  logic [TRACK_BANKS-1:0] ack_nak;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] ack_qp;
  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] ack_psn;
  logic [TRACK_BANKS-1:0] ack_ready;
  logic event_dropped;

  logic [SMALL_BANKS-1:0] small_cnp_valid;
  logic [SMALL_BANKS-1:0][SMALL_LOCAL_WIDTH-1:0] small_cnp_qp;
  logic [TRACK_BANKS-1:0] small_ack_valid;
  logic [TRACK_BANKS-1:0] small_ack_nak;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] small_ack_qp;
  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] small_ack_psn;
  logic small_event_dropped;

  // BITS THAT THE PIN REGISTERS KEEP
  logic [RX_DATA_READ_WIDTH-1:0] rx_data_read;
  logic [RX_KEEP_READ_WIDTH-1:0] rx_keep_read;

  for (genvar i = 0; i < 512; i++) begin : data_pick
    if (RX_DATA_READ[i]) begin : read
      assign rx_data_read[read_position(RX_DATA_READ, i)] = rx_data[i];
    end
  end

  for (genvar i = 0; i < 64; i++) begin : keep_pick
    if (RX_KEEP_READ[i]) begin : read
      assign rx_keep_read[read_position(512'(RX_KEEP_READ), i)] = rx_keep[i];
    end
  end

  rtg_rx_parser parser (
    .clock, .reset, .configuration,
    .rx_data_read, .rx_keep_read, .rx_valid, .rx_last, .rx_user,
    .event_valid, .event_kind, .event_qp, .event_psn,
    .cnp_early_valid, .cnp_early_qp,
    .frame_seen, .frame_dropped
  );

  rtg_event_queue #(.NUM_BANKS(NUM_BANKS)) queue (
    .clock, .reset,
    .event_valid, .event_kind, .event_qp, .event_psn,
    .cnp_early_valid, .cnp_early_qp,
    .cnp_valid, .cnp_qp, .cnp_ready,
    .ack_valid, .ack_nak, .ack_qp, .ack_psn, .ack_ready,
    .event_dropped
  );

  // The second queue is built at NUM_BANKS = 2 and sees the same events and
  // the low ready bits.
  rtg_event_queue #(.NUM_BANKS(SMALL_BANKS)) small_queue (
    .clock, .reset,
    .event_valid, .event_kind, .event_qp, .event_psn,
    .cnp_early_valid, .cnp_early_qp,
    .cnp_valid (small_cnp_valid),
    .cnp_qp (small_cnp_qp),
    .cnp_ready (cnp_ready[SMALL_BANKS-1:0]),
    .ack_valid (small_ack_valid),
    .ack_nak (small_ack_nak),
    .ack_qp (small_ack_qp),
    .ack_psn (small_ack_psn),
    .ack_ready,
    .event_dropped (small_event_dropped)
  );

  // CONFIGURATION
  // Register reset values; the scrambled fields check that the parser
  // reads only its own three.
  initial begin
    configuration = '1;
    configuration.local_mac = 48'h0000_0200_0001;
    configuration.local_ip = 32'h0A00_0001;
    configuration.local_qpn_base = 24'h000100;
  end

  // STIMULUS AND TRACE
  int stimulus;
  int trace;
  int small_trace;
  int cycle;
  logic [3:0] reset_field;
  logic [3:0] valid_field;
  logic [3:0] last_field;
  logic [3:0] user_field;
  logic [3:0] cnp_ready_field;
  logic [3:0] ack_ready_field;

  initial begin
    string folder;
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = ".";
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    trace = $fopen({folder, "/trace.txt"}, "w");
    small_trace = $fopen({folder, "/trace_2.txt"}, "w");
    if (stimulus == 0 || trace == 0 || small_trace == 0) begin
      $display("FAIL cannot open the stimulus or trace in %s", folder);
      $fatal(1);
    end
    cycle = 0;
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h\n", reset_field, valid_field, last_field, user_field,
                   rx_keep, rx_data, cnp_ready_field, ack_ready_field) == 8) begin
      reset = reset_field[0];
      rx_valid = valid_field[0];
      rx_last = last_field[0];
      rx_user = user_field[0];
      cnp_ready = cnp_ready_field[NUM_BANKS-1:0];
      ack_ready = ack_ready_field[TRACK_BANKS-1:0];
      #1;
      $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d", cycle, event_valid, event_kind, event_qp, event_psn,
              frame_seen, frame_dropped);
      for (int b = 0; b < NUM_BANKS; b++) begin
        $fwrite(trace, " %0d %0d", cnp_valid[b], cnp_qp[b]);
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        $fwrite(trace, " %0d %0d %0d %0d", ack_valid[t], ack_nak[t], ack_qp[t], ack_psn[t]);
      end
      $fwrite(trace, " %0d\n", event_dropped);
      $fwrite(small_trace, "%0d %0d %0d %0d %0d %0d %0d", cycle, event_valid, event_kind, event_qp, event_psn,
              frame_seen, frame_dropped);
      for (int b = 0; b < SMALL_BANKS; b++) begin
        $fwrite(small_trace, " %0d %0d", small_cnp_valid[b], small_cnp_qp[b]);
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        $fwrite(small_trace, " %0d %0d %0d %0d", small_ack_valid[t], small_ack_nak[t], small_ack_qp[t],
                small_ack_psn[t]);
      end
      $fwrite(small_trace, " %0d\n", small_event_dropped);
      #4 clock = 1'b1;
      #5 clock = 1'b0;
      cycle++;
    end
    $fclose(trace);
    $fclose(small_trace);
    $display("simulated %0d cycles", cycle);
    $finish;
  end

endmodule
