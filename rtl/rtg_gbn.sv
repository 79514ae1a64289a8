// Go-back-N tracker bank: PSN allocation, ACK and NAK, retry timer for 128 QPs.
module rtg_gbn
  import rtg_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  config_t configuration,
  input  logic ready,
  output logic init_done,

  // ACK AND NAK EVENTS
  input  logic ack_valid,
  input  logic ack_nak,
  input  logic [TRACK_LOCAL_WIDTH-1:0] ack_qp,
  input  logic [PSN_WIDTH-1:0] ack_psn,
  output logic ack_ready,

  // SENDS FROM THE SCHEDULER
  input  logic track_send_valid,
  input  logic [TRACK_LOCAL_WIDTH-1:0] track_send_qp,

  // FRAMES THAT LEFT ON THE LINK
  input  logic departure_valid,
  input  logic [1:0] departure_bank,

  // WINDOW UPDATES TO THE SCHEDULER
  output logic window_update_valid,
  output logic [TRACK_LOCAL_WIDTH-1:0] window_update_qp,
  output logic window_update_eligible,
  output logic window_update_send,

  // PACKETS TO THE SEND MERGE
  output logic packet_valid,
  output logic [QP_WIDTH-1:0] packet_qp,
  output logic [PSN_WIDTH-1:0] packet_psn,
  output logic packet_resend,

  // QP STATE READ
  input  logic state_valid,
  input  logic [TRACK_LOCAL_WIDTH-1:0] state_qp,
  output logic state_ready,
  output logic [63:0] state_track_word,

  // COUNTER PULSES
  output logic stale_ack,
  output logic timeout,
  output logic qp_stopped
);

  localparam int SEND_DEPTH = 4;
  // Eight builder credits, and at most five frames between the builder's pop
  // and the departure reaching this bank.
  localparam int HELD_DEPTH = 16;
  localparam int WORDS = 1 << TRACK_LOCAL_WIDTH;

  typedef enum logic [2:0] {
    OPERATION_INIT,
    OPERATION_SEND,
    OPERATION_ACK,
    OPERATION_NAK,
    OPERATION_SWEEP,
    OPERATION_STATE
  } operation_t;

  // CONFIGURATION
  logic [OFFSET_WIDTH-1:0] window;
  logic [RETRY_TIMER_WIDTH-1:0] retry_timeout;
  logic [RETRY_COUNT_WIDTH-1:0] retry_limit;

  always_ff @(posedge clock) begin
    window <= configuration.window;
    retry_timeout <= configuration.retry_timeout;
    retry_limit <= configuration.retry_limit;
  end

  // INIT AND SLOTS
  logic initializing;
  logic [TRACK_LOCAL_WIDTH-1:0] init_qp;
  logic [1:0] slot;
  logic [TRACK_LOCAL_WIDTH-1:0] sweep_qp;

  // SEND FIFO
  logic [SEND_DEPTH-1:0][TRACK_LOCAL_WIDTH-1:0] send_fifo;
  logic [$clog2(SEND_DEPTH+1)-1:0] send_count;

  // HELD PACKETS
  logic [HELD_DEPTH-1:0][TRACK_LOCAL_WIDTH-1:0] held_qp;
  logic [$clog2(HELD_DEPTH+1)-1:0] held_count;
  logic departed;
  logic sweep_held;

  // PIPELINE REGISTERS
  logic state_busy;
  logic s1_valid;
  operation_t s1_operation;
  logic [TRACK_LOCAL_WIDTH-1:0] s1_qp;
  logic [PSN_WIDTH-1:0] s1_psn;
  logic s1_held;
  logic s1_forward;
  logic s2_valid;
  operation_t s2_operation;
  logic [TRACK_LOCAL_WIDTH-1:0] s2_qp;
  logic [PSN_WIDTH-1:0] s2_psn;
  logic s2_held;
  logic s2_forward;
  track_word_t s2_word;
  logic s3_valid;
  operation_t s3_operation;
  logic [TRACK_LOCAL_WIDTH-1:0] s3_qp;
  logic [PSN_WIDTH-1:0] s3_psn;
  track_word_t s3_word;
  logic s3_resend;
  logic s3_eligible;
  logic s3_stale;
  logic s3_timeout;
  logic s3_stop;

  // ISSUE
  logic issue_valid;
  operation_t issue_operation;
  logic [TRACK_LOCAL_WIDTH-1:0] issue_qp;
  logic send_taken;
  logic open_slot;
  logic state_taken;
  logic s2_writes;
  logic s3_writes;

  // Sweep owns slot 0. The other slots go to sends, then a QP state read, then events.
  assign send_taken = !initializing && (slot != 2'd0) && (send_count != '0);
  assign open_slot = ready && !initializing && (slot != 2'd0) && (send_count == '0);
  assign state_taken = open_slot && state_valid && !state_busy;
  assign ack_ready = open_slot && !(state_valid && !state_busy);

  always_comb begin
    issue_valid = 1'b1;
    issue_operation = ack_nak ? OPERATION_NAK : OPERATION_ACK;
    issue_qp = ack_qp;
    if (initializing) begin
      issue_operation = OPERATION_INIT;
      issue_qp = init_qp;
    end else if (slot == 2'd0) begin
      issue_operation = OPERATION_SWEEP;
      issue_qp = sweep_qp;
    end else if (send_taken) begin
      issue_operation = OPERATION_SEND;
      issue_qp = send_fifo[0];
    end else if (state_taken) begin
      issue_operation = OPERATION_STATE;
      issue_qp = state_qp;
    end else begin
      issue_valid = ack_valid && ack_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      initializing <= 1'b1;
      init_qp <= '0;
      slot <= '0;
      sweep_qp <= '0;
      state_busy <= 1'b0;
    end else begin
      if (initializing) begin
        init_qp <= init_qp + 1'b1;
        if (init_qp == TRACK_LOCAL_WIDTH'(WORDS - 1)) begin
          initializing <= 1'b0;
        end
      end else begin
        slot <= slot + 1'b1;
      end
      if (!initializing && (slot == 2'd0)) begin
        sweep_qp <= sweep_qp + 1'b1;
      end
      if (state_taken) begin
        state_busy <= 1'b1;
      end else if (state_ready) begin
        state_busy <= 1'b0;
      end
    end
  end

  // SEND FIFO
  // The bank holds at most four send credits, so the FIFO never overflows.
  always_ff @(posedge clock) begin
    if (reset) begin
      send_count <= '0;
    end else begin
      send_count <= send_count + track_send_valid - send_taken;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < SEND_DEPTH; i++) begin
      if (track_send_valid && (i == int'(send_count) - int'(send_taken))) begin
        send_fifo[i] <= track_send_qp;
      end else if (send_taken && (i < SEND_DEPTH - 1)) begin
        send_fifo[i] <= send_fifo[i + 1];
      end
    end
  end

  // HELD PACKETS
  // Local QPs of the bank's granted packets that have not left on the link,
  // oldest first, from the grant to the MAC taking the frame's last beat.
  // Frames of one bank leave in grant order, so a departure removes the oldest.
  always_ff @(posedge clock) begin
    if (reset) begin
      departed <= 1'b0;
      held_count <= '0;
    end else begin
      departed <= departure_valid && (departure_bank == 2'(BANK));
      held_count <= held_count + track_send_valid - departed;
    end
  end

  // The entries move only on a grant or a departure, so their clock is gated
  // with those two.
  logic held_clock;

  rtg_clock_gate held_gate (
    .clock(clock),
    .enable(track_send_valid || departed),
    .scan_enable(scan_enable),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    for (int i = 0; i < HELD_DEPTH; i++) begin
      if (track_send_valid && (i == int'(held_count) - int'(departed))) begin
        held_qp[i] <= track_send_qp;
      end else if (departed && (i < HELD_DEPTH - 1)) begin
        held_qp[i] <= held_qp[i + 1];
      end
    end
  end

  always_comb begin
    sweep_held = 1'b0;
    for (int i = 0; i < HELD_DEPTH; i++) begin
      if ((i < int'(held_count)) && (held_qp[i] == sweep_qp)) begin
        sweep_held = 1'b1;
      end
    end
  end

  // MEMORY
  track_word_t read_word;

  rtg_sram_128x64 memory (
    .clock(clock),
    .read_enable(issue_valid),
    .read_address(issue_qp),
    .read_data(read_word),
    .write_enable(s3_writes),
    .write_address(s3_qp),
    .write_data(s3_word)
  );

  // CLOCK GATE
  logic pipeline_clock;

  rtg_clock_gate clock_gate (
    .clock(clock),
    .enable(issue_valid || s1_valid || s2_valid),
    .scan_enable(scan_enable),
    .gated_clock(pipeline_clock)
  );

  // VALID BITS
  always_ff @(posedge clock) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  assign s2_writes = s2_valid && (s2_operation != OPERATION_STATE);
  assign s3_writes = s3_valid && (s3_operation != OPERATION_STATE);

  // READ CAPTURE (S1)
  // Distance 2 is forwarded here from the write-back register. Distance 3 comes
  // through the wrapper and distance 1 is forwarded in the update stage.
  always_ff @(posedge pipeline_clock) begin
    s1_operation <= issue_operation;
    s1_qp <= issue_qp;
    s1_psn <= ack_psn;
    s1_held <= sweep_held;
    s1_forward <= s2_writes && (s2_qp == issue_qp);

    s2_operation <= s1_operation;
    s2_qp <= s1_qp;
    s2_psn <= s1_psn;
    s2_held <= s1_held;
    s2_word <= s1_forward ? s3_word : read_word;
    s2_forward <= s2_writes && (s2_qp == s1_qp);
  end

  // UPDATE (S2)
  typedef struct packed {
    track_word_t word;
    logic [PSN_WIDTH-1:0] psn;
    logic resend;
    logic stale;
    logic timeout;
    logic stop;
    logic eligible;
  } update_t;

  function automatic update_t apply(
    input operation_t operation,
    input logic [PSN_WIDTH-1:0] psn,
    input logic held,
    input track_word_t word
  );
    update_t result;
    logic [PSN_WIDTH-1:0] distance;
    logic [OFFSET_WIDTH-1:0] distance_low;
    logic distance_fits;
    logic [OFFSET_WIDTH-1:0] next_advanced;
    logic [RETRY_TIMER_WIDTH:0] timer_advanced;

    distance = psn - word.unacked_psn;
    distance_low = distance[OFFSET_WIDTH-1:0];
    distance_fits = distance[PSN_WIDTH-1:OFFSET_WIDTH] == '0;
    next_advanced = word.next_offset + 1'b1;
    timer_advanced = word.retry_timer + 1'b1;

    result = '0;
    result.word = word;
    result.psn = word.unacked_psn + PSN_WIDTH'(word.next_offset);

    case (operation)
      OPERATION_INIT: begin
        result.word = '0;
      end

      OPERATION_SEND: begin
        result.resend = word.next_offset < word.sent_offset;
        result.word.next_offset = next_advanced;
        if (!result.resend) begin
          result.word.sent_offset = next_advanced;
        end
        // The timer runs from the first send after a rewind, or after nothing was outstanding.
        if (word.next_offset == '0) begin
          result.word.retry_timer = '0;
        end
      end

      OPERATION_ACK: begin
        if (distance_fits && (distance_low < word.sent_offset)) begin
          result.word.unacked_psn = psn + 1'b1;
          result.word.sent_offset = word.sent_offset - distance_low - 1'b1;
          result.word.next_offset = (word.next_offset > distance_low) ? (word.next_offset - distance_low - 1'b1) : '0;
          result.word.retry_timer = '0;
          result.word.retry_count = '0;
        end else begin
          result.stale = 1'b1;
        end
      end

      OPERATION_NAK: begin
        if (distance_fits && (distance_low <= word.sent_offset)) begin
          result.word.unacked_psn = psn;
          result.word.sent_offset = word.sent_offset - distance_low;
          result.word.next_offset = '0;
          result.word.retry_timer = '0;
          if (distance_low != '0) begin
            result.word.retry_count = '0;
          end
        end else begin
          result.stale = 1'b1;
        end
      end

      OPERATION_SWEEP: begin
        // The timer runs only after a send since the last rewind, and only
        // while none of the QP's packets waits in the block.
        if (!word.stopped && (word.next_offset != '0) && !held) begin
          if (timer_advanced >= {1'b0, retry_timeout}) begin
            result.timeout = 1'b1;
            result.word.retry_timer = '0;
            result.word.next_offset = '0;
            if ({1'b0, word.retry_count} + 1'b1 >= {1'b0, retry_limit}) begin
              result.stop = 1'b1;
              result.word.stopped = 1'b1;
            end else begin
              result.word.retry_count = word.retry_count + 1'b1;
            end
          end else begin
            result.word.retry_timer = timer_advanced[RETRY_TIMER_WIDTH-1:0];
          end
        end
      end

      default: begin
      end
    endcase

    result.eligible = !result.word.stopped && (result.word.next_offset < window);
    return result;
  endfunction

  // The update runs on both the captured word and the write-back word, and the
  // distance-1 forward selects between the results, to keep the select's fanout
  // off the head of the 24-bit subtract.
  update_t from_capture;
  update_t from_write_back;
  update_t update;

  assign from_capture = apply(s2_operation, s2_psn, s2_held, s2_word);
  assign from_write_back = apply(s2_operation, s2_psn, s2_held, s3_word);
  assign update = s2_forward ? from_write_back : from_capture;

  // WRITE-BACK (S3)
  always_ff @(posedge clock) begin
    if (reset) begin
      init_done <= 1'b0;
    end else if (s3_valid && (s3_operation == OPERATION_INIT) && (s3_qp == TRACK_LOCAL_WIDTH'(WORDS - 1))) begin
      init_done <= 1'b1;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    s3_operation <= s2_operation;
    s3_qp <= s2_qp;
    s3_psn <= update.psn;
    s3_word <= update.word;
    s3_resend <= update.resend;
    s3_eligible <= update.eligible;
    s3_stale <= update.stale;
    s3_timeout <= update.timeout;
    s3_stop <= update.stop;
  end

  // OUTPUTS
  assign window_update_valid = s3_writes;
  assign window_update_qp = s3_qp;
  assign window_update_eligible = s3_eligible;
  assign window_update_send = s3_valid && (s3_operation == OPERATION_SEND);

  assign packet_valid = s3_valid && (s3_operation == OPERATION_SEND);
  assign packet_qp = {s3_qp, 2'(BANK)};
  assign packet_psn = s3_psn;
  assign packet_resend = s3_resend;

  assign state_ready = s3_valid && (s3_operation == OPERATION_STATE);
  assign state_track_word = s3_word;

  assign stale_ack = s3_valid && s3_stale;
  assign timeout = s3_valid && s3_timeout;
  assign qp_stopped = s3_valid && s3_stop;

  // ASSERTIONS
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(track_send_valid && !send_taken && (send_count == 3'(SEND_DEPTH))));
      assert (!(track_send_valid && !departed && (held_count == 5'(HELD_DEPTH))));
      assert (!(departed && (held_count == '0)));
    end
  end

endmodule
