// Unit testbench of the send merge: four banks at random load, self-checking order, credits, pulses and wait bound.
`timescale 1ns / 100ps
module tb_send_merge;
  import rtg_pkg::*;

  localparam int CREDITS = 4;
  localparam int CYCLES = 200000;
  localparam int WAIT_BOUND = 17;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [TRACK_BANKS-1:0] bank_packet_valid = '0;
  logic [TRACK_BANKS-1:0][QP_WIDTH-1:0] bank_packet_qp = '0;
  logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] bank_packet_psn = '0;
  logic [TRACK_BANKS-1:0] bank_packet_resend = '0;
  logic [TRACK_BANKS-1:0] track_send_credit;
  logic packet_valid;
  logic [QP_WIDTH-1:0] packet_qp;
  logic [PSN_WIDTH-1:0] packet_psn;
  logic tx_packet;
  logic tx_resent;

  rtg_send_merge dut (
    .clock(clock),
    .reset(reset),
    .bank_packet_valid(bank_packet_valid),
    .bank_packet_qp(bank_packet_qp),
    .bank_packet_psn(bank_packet_psn),
    .bank_packet_resend(bank_packet_resend),
    .track_send_credit(track_send_credit),
    .packet_valid(packet_valid),
    .packet_qp(packet_qp),
    .packet_psn(packet_psn),
    .tx_packet(tx_packet),
    .tx_resent(tx_resent)
  );

  always #1 clock = ~clock;

  int cycle = 0;
  int errors = 0;
  int credits [TRACK_BANKS];
  logic [PSN_WIDTH-1:0] next_psn [TRACK_BANKS];
  logic [63:0] expected [TRACK_BANKS][$];   // {cycle[29:0], resend, qp, psn}
  int pushed_early = 0;
  int outputs = 0;
  int longest = 0;
  int load;

  // MONITOR
  always @(posedge clock) begin
    if (!reset) begin
      int bank;
      logic [63:0] entry;
      if (tx_packet != packet_valid) begin
        $display("ERROR cycle %0d: tx_packet %0d with packet_valid %0d", cycle, tx_packet, packet_valid);
        errors++;
      end
      if (packet_valid) begin
        bank = int'(packet_qp[1:0]);
        if (track_send_credit != TRACK_BANKS'(1 << bank)) begin
          $display("ERROR cycle %0d: credit %b for a bank %0d packet", cycle, track_send_credit, bank);
          errors++;
        end
        if (expected[bank].size() == 0) begin
          $display("ERROR cycle %0d: packet from bank %0d with none sent", cycle, bank);
          errors++;
        end else begin
          entry = expected[bank].pop_front();
          if (entry[33:0] != {tx_resent, packet_qp, packet_psn}) begin
            $display("ERROR cycle %0d: bank %0d gave %0d/%0d/%0d, expected %0d/%0d/%0d", cycle, bank,
                     packet_qp, packet_psn, tx_resent, entry[32:24], entry[23:0], entry[33]);
            errors++;
          end
          if (cycle - int'(entry[63:34]) > longest) begin
            longest = cycle - int'(entry[63:34]);
          end
          credits[bank]++;
        end
        outputs++;
      end else begin
        if (track_send_credit != '0 || tx_resent) begin
          $display("ERROR cycle %0d: credit or tx_resent without a packet", cycle);
          errors++;
        end
        if (pushed_early > outputs) begin
          $display("ERROR cycle %0d: packets wait but none leaves", cycle);
          errors++;
        end
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        if (bank_packet_valid[t]) begin
          expected[t].push_back({30'(cycle), bank_packet_resend[t], bank_packet_qp[t], bank_packet_psn[t]});
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Packets pushed two or more cycles ago must have left or be leaving.
  always @(posedge clock) begin
    pushed_early <= pushed_early + $countones(bank_packet_valid_delayed);
  end
  logic [TRACK_BANKS-1:0] bank_packet_valid_delayed = '0;
  always @(posedge clock) begin
    bank_packet_valid_delayed <= reset ? '0 : bank_packet_valid;
  end

  // DRIVER
  initial begin
    for (int t = 0; t < TRACK_BANKS; t++) begin
      credits[t] = CREDITS;
      next_psn[t] = PSN_WIDTH'(t * 1000);
    end
    repeat (4) @(negedge clock);
    reset = 1'b0;
    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clock);
      load = (i / 20000) % 3 == 0 ? 95 : ((i / 20000) % 3 == 1 ? 30 : 60);
      for (int t = 0; t < TRACK_BANKS; t++) begin
        bank_packet_valid[t] = 1'b0;
        if (credits[t] > 0 && $urandom_range(99) < load) begin
          bank_packet_valid[t] = 1'b1;
          bank_packet_qp[t] = QP_WIDTH'(($urandom_range(127) << 2) | t);
          bank_packet_psn[t] = next_psn[t];
          bank_packet_resend[t] = $urandom_range(3) == 0;
          next_psn[t] = next_psn[t] + 1'b1;
          credits[t]--;
        end
      end
    end
    @(negedge clock);
    bank_packet_valid = '0;
    repeat (40) @(negedge clock);
    for (int t = 0; t < TRACK_BANKS; t++) begin
      if (expected[t].size() != 0 || credits[t] != CREDITS) begin
        $display("ERROR bank %0d: %0d packets left, %0d credits", t, expected[t].size(), credits[t]);
        errors++;
      end
    end
    if (longest > WAIT_BOUND) begin
      $display("ERROR longest wait %0d cycles, bound %0d", longest, WAIT_BOUND);
      errors++;
    end
    $display("TB DONE packets %0d longest wait %0d errors %0d", outputs, longest, errors);
    if (errors != 0) begin
      $display("TB FAIL");
    end
    $finish;
  end

endmodule
