// Unit testbench of the resets behind held register gates: the CNP search pointer and the send merge turn.
`timescale 1ns / 100ps
module tb_gate_reset;
  import rtg_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #1 clock = ~clock;

  // EVENT QUEUES
  // One queue at each bank count. Only CNPs to rate bank 0 are sent.
  logic cnp_early_valid = 1'b0;
  logic [QP_WIDTH-2:0] cnp_local = '0;
  logic cnp_ready = 1'b0;
  logic [1:0] small_cnp_valid;
  logic [1:0][QP_WIDTH-2:0] small_cnp_qp;
  logic [3:0] large_cnp_valid;
  logic [3:0][QP_WIDTH-3:0] large_cnp_qp;

  rtg_event_queue #(.NUM_BANKS(2)) small_queue (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .event_valid(1'b0),
    .event_kind(EVENT_ACK),
    .event_qp('0),
    .event_psn('0),
    .cnp_early_valid(cnp_early_valid),
    .cnp_early_qp({cnp_local, 1'b0}),
    .cnp_valid(small_cnp_valid),
    .cnp_qp(small_cnp_qp),
    .cnp_ready({1'b0, cnp_ready}),
    .ack_valid(),
    .ack_nak(),
    .ack_qp(),
    .ack_psn(),
    .ack_ready('0),
    .event_dropped()
  );

  rtg_event_queue #(.NUM_BANKS(4)) large_queue (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .event_valid(1'b0),
    .event_kind(EVENT_ACK),
    .event_qp('0),
    .event_psn('0),
    .cnp_early_valid(cnp_early_valid),
    .cnp_early_qp({cnp_local[QP_WIDTH-3:0], 2'b00}),
    .cnp_valid(large_cnp_valid),
    .cnp_qp(large_cnp_qp),
    .cnp_ready({3'b000, cnp_ready}),
    .ack_valid(),
    .ack_nak(),
    .ack_qp(),
    .ack_psn(),
    .ack_ready('0),
    .event_dropped()
  );

  // SEND MERGE
  logic [TRACK_BANKS-1:0] bank_packet_valid = '0;
  logic [TRACK_BANKS-1:0][QP_WIDTH-1:0] bank_packet_qp;
  logic packet_valid;
  logic [QP_WIDTH-1:0] packet_qp;

  for (genvar t = 0; t < TRACK_BANKS; t++) begin : bank_qp
    assign bank_packet_qp[t] = QP_WIDTH'(9'h100 + t);
  end

  rtg_send_merge merge (
    .clock(clock),
    .reset(reset),
    .scan_enable(1'b0),
    .bank_packet_valid(bank_packet_valid),
    .bank_packet_qp(bank_packet_qp),
    .bank_packet_psn('0),
    .bank_packet_resend('0),
    .track_send_credit(),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(),
    .tx_packet(),
    .tx_resent()
  );

  // FAULT
  // With the reset terms taken out of the two enables, the registers keep
  // their values through a reset and every check below must fail.
  initial begin
    if ($test$plusargs("reset_term_off")) begin
      force small_queue.rate_bank[0].pointer_gate.enable = small_queue.rate_bank[0].take_pending;
      force large_queue.rate_bank[0].pointer_gate.enable = large_queue.rate_bank[0].take_pending;
      force merge.packet_gate.enable = merge.chosen_valid;
    end
  end

  // SEQUENCE
  int small_errors = 0;
  int large_errors = 0;
  int merge_errors = 0;

  // Inputs change after a falling edge, so no rising edge races with the
  // testbench's own updates.
  task automatic cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    cycles(3);
    reset = 1'b0;
    cycles(1);
  endtask

  task automatic send_cnp(int local_qp);
    cnp_early_valid = 1'b1;
    cnp_local = (QP_WIDTH-1)'(local_qp);
    cycles(1);
    cnp_early_valid = 1'b0;
  endtask

  // One take from the pending bits; both queues must show the expected QP.
  task automatic take_cnp(int expected_qp);
    cnp_ready = 1'b1;
    cycles(1);
    cnp_ready = 1'b0;
    if (small_cnp_valid[0] !== 1'b1 || small_cnp_qp[0] !== (QP_WIDTH-1)'(expected_qp)) begin
      $display("ERROR NUM_BANKS 2: CNP for local QP %0d taken, expected %0d", small_cnp_qp[0], expected_qp);
      small_errors++;
    end
    if (large_cnp_valid[0] !== 1'b1 || large_cnp_qp[0] !== (QP_WIDTH-2)'(expected_qp)) begin
      $display("ERROR NUM_BANKS 4: CNP for local QP %0d taken, expected %0d", large_cnp_qp[0], expected_qp);
      large_errors++;
    end
  endtask

  task automatic offer_packets(logic [TRACK_BANKS-1:0] banks);
    bank_packet_valid = banks;
    cycles(1);
    bank_packet_valid = '0;
  endtask

  // The next packet that leaves the merge must come from the given bank.
  task automatic expect_packet(int bank);
    int waited;
    waited = 0;
    cycles(1);
    while (packet_valid !== 1'b1 && waited < 8) begin
      cycles(1);
      waited++;
    end
    if (packet_valid !== 1'b1 || packet_qp !== QP_WIDTH'(9'h100 + bank)) begin
      $display("ERROR merge: packet valid %b from QP %h, expected bank %0d", packet_valid, packet_qp, bank);
      merge_errors++;
    end
  endtask

  initial begin
    cycles(1);
    apply_reset();

    // Move the pointer to local QP 9: QP 5 bypasses into the output
    // register, QP 9 waits in its pending bit and is taken.
    send_cnp(5);
    send_cnp(9);
    cycles(2);
    take_cnp(9);

    // Move the turn past bank 2.
    offer_packets(4'b0100);
    expect_packet(2);

    // After the reset the search starts at QP 0, so QP 3 goes before QP 12.
    apply_reset();
    send_cnp(20);
    send_cnp(12);
    send_cnp(3);
    cycles(2);
    take_cnp(3);
    take_cnp(12);

    // After the reset bank 0 goes before bank 3.
    offer_packets(4'b1001);
    expect_packet(0);
    expect_packet(3);

    $display("CHECK pointer NUM_BANKS 2 %s", small_errors == 0 ? "PASS" : "FAIL");
    $display("CHECK pointer NUM_BANKS 4 %s", large_errors == 0 ? "PASS" : "FAIL");
    $display("CHECK merge turn %s", merge_errors == 0 ? "PASS" : "FAIL");
    $display("TB DONE errors %0d", small_errors + large_errors + merge_errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("TB FAIL watchdog");
    $finish;
  end

endmodule
