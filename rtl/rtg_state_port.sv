// QP state fetch, event counters and sticky interrupt status in core_clk.
module rtg_state_port
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int RATE_LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS)
) (
  input  logic clock,
  input  logic reset,
  input  logic state_abort,

  // REGISTERS (cfg_clk levels)
  input  logic state_request,                       // toggle
  input  logic [QP_WIDTH-1:0] state_qp,
  output logic state_done,                          // toggle, equals state_request when answered
  output logic state_error,
  output logic [127:0] rate_word,
  output logic [63:0] track_word,
  input  logic irq_clear_request,                   // toggle
  input  logic [2:0] irq_clear_mask,
  output logic irq_clear_done,                      // toggle
  output logic [2:0] irq_status,
  output logic [10:0][31:0] counters,

  // RATE BANKS
  output logic [NUM_BANKS-1:0] state_valid,
  output logic [RATE_LOCAL_WIDTH-1:0] state_rate_qp,
  input  logic [NUM_BANKS-1:0] state_ready,
  input  logic [NUM_BANKS-1:0][127:0] state_rate_word,

  // TRACKER BANKS
  output logic [TRACK_BANKS-1:0] state_track_valid,
  output logic [TRACK_LOCAL_WIDTH-1:0] state_track_qp,
  input  logic [TRACK_BANKS-1:0] state_track_ready,
  input  logic [TRACK_BANKS-1:0][63:0] state_track_word,

  // EVENTS
  input  logic frame_seen,
  input  logic frame_dropped,
  input  logic event_valid,
  input  logic [1:0] event_kind,
  input  logic event_dropped,
  input  logic [TRACK_BANKS-1:0] stale_ack,
  input  logic [TRACK_BANKS-1:0] timeout,
  input  logic [TRACK_BANKS-1:0] qp_stopped,
  input  logic tx_packet,
  input  logic tx_resent
);

  localparam int BANK_WIDTH = $clog2(NUM_BANKS);

  // QP STATE FETCH
  // A reset copies the request toggle, so the first cycle after any reset
  // never starts a fetch that rtg_regs did not ask for.
  logic fetching;
  logic rate_pending;
  logic track_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      state_done <= state_request;
      state_error <= 1'b0;
      fetching <= 1'b0;
      rate_pending <= 1'b0;
      track_pending <= 1'b0;
      state_valid <= '0;
      state_track_valid <= '0;
      rate_word <= '0;
      track_word <= '0;
    end else if (state_abort) begin
      if (state_request != state_done) begin
        state_done <= state_request;
        state_error <= 1'b1;
      end
      fetching <= 1'b0;
      rate_pending <= 1'b0;
      track_pending <= 1'b0;
      state_valid <= '0;
      state_track_valid <= '0;
    end else if (~fetching) begin
      if (state_request != state_done) begin
        fetching <= 1'b1;
        rate_pending <= 1'b1;
        track_pending <= 1'b1;
        state_rate_qp <= RATE_LOCAL_WIDTH'(state_qp >> BANK_WIDTH);
        state_track_qp <= TRACK_LOCAL_WIDTH'(state_qp >> 2);
        for (int b = 0; b < NUM_BANKS; b++) begin
          state_valid[b] <= BANK_WIDTH'(state_qp) == BANK_WIDTH'(b);
        end
        for (int t = 0; t < TRACK_BANKS; t++) begin
          state_track_valid[t] <= state_qp[1:0] == 2'(t);
        end
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (state_valid[b] & state_ready[b]) begin
          rate_word <= state_rate_word[b];
          state_valid[b] <= 1'b0;
        end
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        if (state_track_valid[t] & state_track_ready[t]) begin
          track_word <= state_track_word[t];
          state_track_valid[t] <= 1'b0;
        end
      end
      if (|(state_valid & state_ready)) begin
        rate_pending <= 1'b0;
      end
      if (|(state_track_valid & state_track_ready)) begin
        track_pending <= 1'b0;
      end
      if (~rate_pending & ~track_pending) begin
        fetching <= 1'b0;
        state_done <= state_request;
        state_error <= 1'b0;
      end
    end
  end

  // EVENT REGISTERS
  logic [10:0][2:0] increment;

  always_ff @(posedge clock) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= 3'(frame_seen);
      increment[1] <= 3'(event_valid & (event_kind == EVENT_ACK));
      increment[2] <= 3'(event_valid & (event_kind == EVENT_NAK));
      increment[3] <= 3'(event_valid & (event_kind == EVENT_CNP));
      increment[4] <= 3'(frame_dropped);
      increment[5] <= 3'(stale_ack[0]) + 3'(stale_ack[1]) + 3'(stale_ack[2]) + 3'(stale_ack[3]);
      increment[6] <= 3'(event_dropped);
      increment[7] <= 3'(tx_packet);
      increment[8] <= 3'(tx_resent);
      increment[9] <= 3'(timeout[0]) + 3'(timeout[1]) + 3'(timeout[2]) + 3'(timeout[3]);
      increment[10] <= 3'(qp_stopped[0]) + 3'(qp_stopped[1]) + 3'(qp_stopped[2]) + 3'(qp_stopped[3]);
    end
  end

  // COUNTERS
  always_ff @(posedge clock) begin
    if (reset) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 11; i++) begin
        counters[i] <= counters[i] + 32'(increment[i]);
      end
    end
  end

  // STICKY STATUS
  // A new event wins over a W1C clear in the same cycle.
  logic [2:0] status_set;

  assign status_set = {increment[4] != 3'd0, increment[6] != 3'd0, increment[10] != 3'd0};

  always_ff @(posedge clock) begin
    if (reset) begin
      irq_status <= '0;
      irq_clear_done <= irq_clear_request;
    end else if (irq_clear_request != irq_clear_done) begin
      irq_status <= (irq_status & ~irq_clear_mask) | status_set;
      irq_clear_done <= irq_clear_request;
    end else begin
      irq_status <= irq_status | status_set;
    end
  end

endmodule
