// Round-robin merge of the four tracker banks' packets into the packet builder.
module rtg_send_merge
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // TRACKER BANKS
  input  logic [TRACK_BANKS-1:0] bank_packet_valid,
  input  logic [TRACK_BANKS-1:0][QP_WIDTH-1:0] bank_packet_qp,
  input  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] bank_packet_psn,
  input  logic [TRACK_BANKS-1:0] bank_packet_resend,
  output logic [TRACK_BANKS-1:0] track_send_credit,

  // PACKET BUILDER
  output logic packet_valid,
  output logic [QP_WIDTH-1:0] packet_qp,
  output logic [PSN_WIDTH-1:0] packet_psn,

  // COUNTER PULSES
  output logic tx_packet,
  output logic tx_resent
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [QP_WIDTH-1:0] qp;
    logic [PSN_WIDTH-1:0] psn;
    logic resend;
  } entry_t;

  // BANK FIFOS
  // A bank holds at most four send credits, so its FIFO always has room.
  entry_t [TRACK_BANKS-1:0][DEPTH-1:0] fifo;
  logic [TRACK_BANKS-1:0][1:0] write_pointer;
  logic [TRACK_BANKS-1:0][1:0] read_pointer;
  logic [TRACK_BANKS-1:0][2:0] count;
  logic [TRACK_BANKS-1:0] pop;

  always_ff @(posedge clock) begin
    for (int t = 0; t < TRACK_BANKS; t++) begin
      if (bank_packet_valid[t]) begin
        fifo[t][write_pointer[t]] <= '{qp: bank_packet_qp[t], psn: bank_packet_psn[t], resend: bank_packet_resend[t]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int t = 0; t < TRACK_BANKS; t++) begin
        write_pointer[t] <= write_pointer[t] + 2'(bank_packet_valid[t]);
        read_pointer[t] <= read_pointer[t] + 2'(pop[t]);
        count[t] <= count[t] + 3'(bank_packet_valid[t]) - 3'(pop[t]);
      end
    end
  end

  // ROUND ROBIN
  // Each bank's head entry depends on registers only, and a one-hot AND-OR picks
  // the winner, so the grant select does not steer a 16-way mux.
  logic [1:0] turn;
  logic [TRACK_BANKS-1:0] waiting;
  logic [TRACK_BANKS-1:0] rotated;
  logic [TRACK_BANKS-1:0] rotated_grant;
  logic chosen_valid;
  logic [1:0] chosen;
  entry_t [TRACK_BANKS-1:0] bank_head;
  entry_t head;

  always_comb begin
    for (int t = 0; t < TRACK_BANKS; t++) begin
      waiting[t] = count[t] != '0;
      bank_head[t] = fifo[t][read_pointer[t]];
    end
    for (int k = 0; k < TRACK_BANKS; k++) begin
      rotated[k] = waiting[2'(turn + 2'(k))];
    end
    rotated_grant = rotated & ~(rotated - 1'b1);
    chosen_valid = rotated != '0;
    chosen = turn;
    pop = '0;
    for (int k = 0; k < TRACK_BANKS; k++) begin
      if (rotated_grant[k]) begin
        chosen = 2'(turn + 2'(k));
      end
      pop[2'(turn + 2'(k))] = rotated_grant[k];
    end
    head = '0;
    for (int t = 0; t < TRACK_BANKS; t++) begin
      head = head | (bank_head[t] & {$bits(entry_t){pop[t]}});
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      turn <= '0;
      packet_valid <= 1'b0;
      track_send_credit <= '0;
      tx_packet <= 1'b0;
      tx_resent <= 1'b0;
    end else begin
      if (chosen_valid) begin
        turn <= chosen + 1'b1;
      end
      packet_valid <= chosen_valid;
      track_send_credit <= pop;
      tx_packet <= chosen_valid;
      tx_resent <= chosen_valid && head.resend;
    end
  end

  always_ff @(posedge clock) begin
    if (chosen_valid) begin
      packet_qp <= head.qp;
      packet_psn <= head.psn;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clock) begin
    if (!reset) begin
      for (int t = 0; t < TRACK_BANKS; t++) begin
        assert (!(bank_packet_valid[t] && !pop[t] && (count[t] == 3'(DEPTH))));
      end
    end
  end

endmodule
