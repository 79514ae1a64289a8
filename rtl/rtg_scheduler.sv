// Eligible vectors, credits and the one-cycle round-robin grant over 512 QPs.
module rtg_scheduler
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int RATE_LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS)
) (
  input  logic clock,
  input  logic reset,
  input  logic grant_enable,
  input  logic [NUM_QPS-1:0] qp_active,

  // RATE BANKS
  output logic [NUM_BANKS-1:0] send_valid,
  output logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] send_qp,
  input  logic [NUM_BANKS-1:0] send_credit,
  input  logic [NUM_BANKS-1:0] rate_update_valid,
  input  logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] rate_update_qp,
  input  logic [NUM_BANKS-1:0] rate_update_eligible,
  input  logic [NUM_BANKS-1:0] rate_update_send,

  // TRACKER BANKS
  output logic [TRACK_BANKS-1:0] track_send_valid,
  output logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] track_send_qp,
  input  logic [TRACK_BANKS-1:0] track_send_credit,
  input  logic [TRACK_BANKS-1:0] window_update_valid,
  input  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] window_update_qp,
  input  logic [TRACK_BANKS-1:0] window_update_eligible,
  input  logic [TRACK_BANKS-1:0] window_update_send,

  // BUILDER
  input  logic packet_credit,

  // CONTROL
  output logic idle
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 32;
  localparam int NIBBLES = GROUP_SIZE / 4;
  localparam int BANK_WIDTH = $clog2(NUM_BANKS);
  localparam int RATE_CREDITS = 6;
  localparam int TRACK_CREDITS = 4;
  localparam int BUILDER_CREDITS = 8;

  // PREFIX SEARCH
  // Log-depth prefix OR of the bits below each bit, so the lowest set bit
  // costs five OR levels and an AND.
  function automatic logic [GROUP_SIZE-1:0] below_32(input logic [GROUP_SIZE-1:0] value);
    logic [GROUP_SIZE-1:0] below;
    below = value << 1;
    for (int shift = 1; shift < GROUP_SIZE; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [GROUPS-1:0] below_16(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] below;
    below = value << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [4:0] encode_32(input logic [GROUP_SIZE-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      index = index | ({5{one_hot[i]}} & 5'(i));
    end
    return index;
  endfunction

  function automatic logic [3:0] encode_16(input logic [GROUPS-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < GROUPS; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // RESIDUE SEARCH
  // The residue (QP % 4) of the lowest request comes from a tree of 2:1
  // selects, not from the one-hot grant. A nibble starts at a multiple of
  // four, so its lowest set bit is the residue, and each select takes its
  // lower half when that half has a request. A tree without a request returns
  // its last leaf, so its any-bit must mask the result.
  function automatic logic [3:0] lowest_one_4(input logic [3:0] value);
    return value & ~{|value[2:0], |value[1:0], value[0], 1'b0};
  endfunction

  function automatic logic [3:0] first_residue_8(input logic [NIBBLES-1:0] any, input logic [NIBBLES-1:0][3:0] residue);
    logic [NIBBLES-1:0] level_any;
    logic [NIBBLES-1:0][3:0] level_residue;
    level_any = any;
    level_residue = residue;
    for (int width = NIBBLES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level_residue[i] = level_any[2*i] ? level_residue[2*i] : level_residue[2*i+1];
        level_any[i] = level_any[2*i] | level_any[2*i+1];
      end
    end
    return level_residue[0];
  endfunction

  function automatic logic [3:0] first_residue_16(input logic [GROUPS-1:0] any, input logic [GROUPS-1:0][3:0] residue);
    logic [GROUPS-1:0] level_any;
    logic [GROUPS-1:0][3:0] level_residue;
    level_any = any;
    level_residue = residue;
    for (int width = GROUPS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level_residue[i] = level_any[2*i] ? level_residue[2*i] : level_residue[2*i+1];
        level_any[i] = level_any[2*i] | level_any[2*i+1];
      end
    end
    return level_residue[0];
  endfunction

  // STATE
  logic [NUM_QPS-1:0] active;
  logic [NUM_QPS-1:0] rate_eligible;
  logic [NUM_QPS-1:0] window_eligible;
  logic [NUM_QPS-1:0] rate_pending;
  logic [NUM_QPS-1:0] track_pending;
  // The pointer to the last granted QP is held decoded, so the searches
  // read it straight from registers.
  logic [GROUPS-1:0] group_above;      // groups after its group
  logic [GROUPS-1:0] group_at;         // its group
  logic [GROUP_SIZE-1:0] offset_above; // offsets after it in its group
  logic [NUM_BANKS-1:0][2:0] rate_credits;
  logic [TRACK_BANKS-1:0][2:0] track_credits;
  logic [3:0] builder_credits;

  // UPDATE REGISTERS
  // Rate updates are decoded straight from the banks' output registers, so a
  // CNP's write-back reaches the rate bit in the next cycle and the CNP path
  // stays within its 9-cycle budget. Window updates and credit returns have
  // no such budget and are registered here first.
  logic [TRACK_BANKS-1:0] window_valid_q;
  logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] window_qp_q;
  logic [TRACK_BANKS-1:0] window_eligible_q;
  logic [TRACK_BANKS-1:0] window_send_q;
  logic [NUM_BANKS-1:0] send_credit_q;
  logic [TRACK_BANKS-1:0] track_credit_q;
  logic packet_credit_q;

  always_ff @(posedge clock) begin
    active <= qp_active;
    window_qp_q <= window_update_qp;
    window_eligible_q <= window_update_eligible;
    window_send_q <= window_update_send;
    if (reset) begin
      window_valid_q <= '0;
      send_credit_q <= '0;
      track_credit_q <= '0;
      packet_credit_q <= 1'b0;
    end else begin
      window_valid_q <= window_update_valid;
      send_credit_q <= send_credit;
      track_credit_q <= track_send_credit;
      packet_credit_q <= packet_credit;
    end
  end

  // CREDIT MASK
  // QP q needs a credit at rate bank q % NUM_BANKS and tracker bank q % 4, so
  // the two low QP bits select one of four masks. Each mask is a register
  // that also holds grant_enable, so neither the control unit's register nor
  // an AND of the credit flags sits in front of the 512 requests. Each group
  // of 32 requests reads its own copy of the four masks: a single register
  // drove 128 requests through four buffer levels on the worst setup path.
  logic [GROUPS-1:0][3:0] residue_open;

  // REQUESTS
  logic [NUM_QPS-1:0] request;

  always_comb begin
    // A rate or window bit is never set while its pending bit is, so the
    // pending bits need no term here.
    for (int q = 0; q < NUM_QPS; q++) begin
      request[q] = active[q]
                 & rate_eligible[q]
                 & window_eligible[q]
                 & residue_open[q / GROUP_SIZE][q % 4];
    end
  end

  // GROUP SEARCH
  logic [GROUPS-1:0][NIBBLES-1:0] nibble_any;
  logic [GROUPS-1:0][NIBBLES-1:0][3:0] nibble_residue;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] below_any;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] first_any;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][3:0] residue_any;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < NIBBLES; n++) begin
        nibble_any[g][n] = |request[g*GROUP_SIZE + 4*n +: 4];
        nibble_residue[g][n] = lowest_one_4(request[g*GROUP_SIZE + 4*n +: 4]);
      end
      group_any[g] = |nibble_any[g];
      residue_any[g] = first_residue_8(nibble_any[g], nibble_residue[g]);
      below_any[g] = below_32(request[g*GROUP_SIZE +: GROUP_SIZE]);
      first_any[g] = request[g*GROUP_SIZE +: GROUP_SIZE] & ~below_any[g];
    end
  end

  // POINTER GROUP SEARCH
  logic [GROUP_SIZE-1:0] pointer_group_request;
  logic [GROUP_SIZE-1:0] pointer_request;
  logic [NIBBLES-1:0] pointer_nibble_any;
  logic [NIBBLES-1:0][3:0] pointer_nibble_residue;
  logic pointer_any;
  logic [3:0] pointer_residue;
  logic [GROUP_SIZE-1:0] pointer_below;
  logic [GROUP_SIZE-1:0] pointer_first;

  always_comb begin
    pointer_group_request = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pointer_group_request = pointer_group_request | ({GROUP_SIZE{group_at[g]}} & request[g*GROUP_SIZE +: GROUP_SIZE]);
    end
    pointer_request = pointer_group_request & offset_above;
    for (int n = 0; n < NIBBLES; n++) begin
      pointer_nibble_any[n] = |pointer_request[4*n +: 4];
      pointer_nibble_residue[n] = lowest_one_4(pointer_request[4*n +: 4]);
    end
    pointer_any = |pointer_nibble_any;
    pointer_residue = first_residue_8(pointer_nibble_any, pointer_nibble_residue);
    pointer_below = below_32(pointer_request);
    pointer_first = pointer_request & ~pointer_below;
  end

  // GRANT TREE
  // The grant goes to the first of three candidates: the pointer's group above
  // its offset, the first later group with a request, the first group with a
  // request. The selects between them come from any-bits, which settle before
  // the residue trees, so the candidates meet in one AND-OR at the end.
  logic [GROUPS-1:0] group_later;
  logic later_any;
  logic use_above;
  logic take_pointer;
  logic take_later;
  logic take_first;
  logic [GROUPS-1:0] below_group_later;
  logic [GROUPS-1:0] below_group_any;
  logic [3:0] residue_later;
  logic [3:0] residue_first;
  logic [GROUPS-1:0] group_grant;
  logic [GROUPS-1:0] pointer_choice;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] group_candidate;
  logic [GROUPS-1:0][4:0] candidate_index;
  logic [NUM_QPS-1:0] grant;
  logic grant_valid;
  logic [3:0] grant_group;
  logic [4:0] grant_offset;
  logic [3:0] grant_residue;

  always_comb begin
    group_later = group_above & group_any;
    later_any = |group_later;
    use_above = pointer_any | later_any;
    take_pointer = pointer_any;
    take_later = ~pointer_any & later_any;
    take_first = ~use_above;
    grant_valid = |group_any;

    residue_later = first_residue_16(group_later, residue_any);
    residue_first = first_residue_16(group_any, residue_any);
    grant_residue = ({4{take_pointer}} & pointer_residue)
                  | ({4{take_later}} & residue_later)
                  | ({4{take_first}} & residue_first);

    below_group_later = below_16(group_later);
    below_group_any = below_16(group_any);
    group_grant = ({GROUPS{take_pointer}} & group_at)
                | ({GROUPS{take_later}} & group_later & ~below_group_later)
                | ({GROUPS{take_first}} & group_any & ~below_group_any);

    // Only a grant in the pointer's group above its offset takes that search.
    pointer_choice = {GROUPS{take_pointer}} & group_at;
    for (int g = 0; g < GROUPS; g++) begin
      group_candidate[g] = pointer_choice[g] ? pointer_first : first_any[g];
      candidate_index[g] = pointer_choice[g] ? encode_32(pointer_first) : encode_32(first_any[g]);
      for (int i = 0; i < GROUP_SIZE; i++) begin
        grant[g*GROUP_SIZE + i] = group_grant[g] & group_candidate[g][i];
      end
    end

    grant_group = encode_16(group_grant);
    grant_offset = '0;
    for (int g = 0; g < GROUPS; g++) begin
      grant_offset = grant_offset | ({5{group_grant[g]}} & candidate_index[g]);
    end
  end

  // POINTER AND OUTPUTS
  logic [GROUPS-1:0] group_above_next;
  logic [GROUPS-1:0] group_at_next;
  logic [GROUP_SIZE-1:0] offset_above_next;
  logic [NUM_BANKS-1:0] bank_grant;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_above_next[g] = 4'(g) > grant_group;
      group_at_next[g] = 4'(g) == grant_group;
    end
    for (int i = 0; i < GROUP_SIZE; i++) begin
      offset_above_next[i] = 5'(i) > grant_offset;
    end
    bank_grant = '0;
    for (int k = 0; k < 4; k++) begin
      bank_grant[k % NUM_BANKS] = bank_grant[k % NUM_BANKS] | grant_residue[k];
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      send_qp[b] <= RATE_LOCAL_WIDTH'({grant_group, grant_offset} >> BANK_WIDTH);
    end
    for (int t = 0; t < TRACK_BANKS; t++) begin
      track_send_qp[t] <= TRACK_LOCAL_WIDTH'({grant_group, grant_offset} >> 2);
    end
    if (reset) begin
      group_above <= '0;
      group_at <= GROUPS'(1) << (GROUPS - 1);
      offset_above <= '0;
      send_valid <= '0;
      track_send_valid <= '0;
    end else begin
      if (grant_valid) begin
        group_above <= group_above_next;
        group_at <= group_at_next;
        offset_above <= offset_above_next;
      end
      send_valid <= bank_grant;
      track_send_valid <= grant_residue;
    end
  end

  // CREDITS
  // Count and availability for the next cycle are prepared from the returns
  // before the grant settles, so the late grant only selects between them.
  logic [NUM_BANKS-1:0][2:0] rate_returned;
  logic [TRACK_BANKS-1:0][2:0] track_returned;
  logic [3:0] builder_returned;
  logic [NUM_BANKS-1:0] rate_open_spent;
  logic [NUM_BANKS-1:0] rate_open_kept;
  logic [TRACK_BANKS-1:0] track_open_spent;
  logic [TRACK_BANKS-1:0] track_open_kept;
  logic builder_open_spent;
  logic builder_open_kept;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rate_returned[b] = rate_credits[b] + 3'(send_credit_q[b]);
      rate_open_spent[b] = rate_returned[b] > 3'd1;
      rate_open_kept[b] = rate_returned[b] != 3'd0;
    end
    for (int t = 0; t < TRACK_BANKS; t++) begin
      track_returned[t] = track_credits[t] + 3'(track_credit_q[t]);
      track_open_spent[t] = track_returned[t] > 3'd1;
      track_open_kept[t] = track_returned[t] != 3'd0;
    end
    builder_returned = builder_credits + 4'(packet_credit_q);
    builder_open_spent = builder_returned > 4'd1;
    builder_open_kept = builder_returned != 4'd0;
  end

  // NEXT MASKS
  // Each mask is prepared for the four cases of the grant: its own residue,
  // another residue of its rate bank, another bank, no grant. The late grant
  // residue then selects among them.
  logic [3:0] open_granted;
  logic [3:0] open_bank;
  logic [3:0] open_other;
  logic [3:0] open_idle;
  logic [3:0] residue_open_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      open_granted[k] = grant_enable & rate_open_spent[k % NUM_BANKS] & track_open_spent[k] & builder_open_spent;
      open_bank[k] = grant_enable & rate_open_spent[k % NUM_BANKS] & track_open_kept[k] & builder_open_spent;
      open_other[k] = grant_enable & rate_open_kept[k % NUM_BANKS] & track_open_kept[k] & builder_open_spent;
      open_idle[k] = grant_enable & rate_open_kept[k % NUM_BANKS] & track_open_kept[k] & builder_open_kept;
      if (grant_residue[k]) begin
        residue_open_next[k] = open_granted[k];
      end else if (bank_grant[k % NUM_BANKS]) begin
        residue_open_next[k] = open_bank[k];
      end else if (grant_valid) begin
        residue_open_next[k] = open_other[k];
      end else begin
        residue_open_next[k] = open_idle[k];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        rate_credits[b] <= 3'(RATE_CREDITS);
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        track_credits[t] <= 3'(TRACK_CREDITS);
      end
      builder_credits <= 4'(BUILDER_CREDITS);
      residue_open <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        rate_credits[b] <= bank_grant[b] ? rate_returned[b] - 3'd1 : rate_returned[b];
      end
      for (int t = 0; t < TRACK_BANKS; t++) begin
        track_credits[t] <= grant_residue[t] ? track_returned[t] - 3'd1 : track_returned[t];
      end
      builder_credits <= grant_valid ? builder_returned - 4'd1 : builder_returned;
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 4; k++) begin
          residue_open[g][k] <= residue_open_next[k];
        end
      end
    end
  end

  // VECTOR UPDATES
  // Sets are ignored while the matching pending bit is held, and a grant's
  // clear wins over a set in its cycle. A send write-back is the one update
  // that both writes the bit and releases the pending bit.
  logic [NUM_QPS-1:0] rate_hit;
  logic [NUM_QPS-1:0] window_hit;

  always_comb begin
    for (int q = 0; q < NUM_QPS; q++) begin
      rate_hit[q] = rate_update_valid[q % NUM_BANKS]
                  & (rate_update_qp[q % NUM_BANKS] == RATE_LOCAL_WIDTH'(q / NUM_BANKS));
      window_hit[q] = window_valid_q[q % 4]
                    & (window_qp_q[q % 4] == TRACK_LOCAL_WIDTH'(q / 4));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      rate_eligible <= '0;
      window_eligible <= '1;
      rate_pending <= '0;
      track_pending <= '0;
    end else begin
      for (int q = 0; q < NUM_QPS; q++) begin
        if (grant[q]) begin
          rate_eligible[q] <= 1'b0;
          rate_pending[q] <= 1'b1;
        end else if (rate_hit[q] & rate_update_send[q % NUM_BANKS]) begin
          rate_eligible[q] <= rate_update_eligible[q % NUM_BANKS];
          rate_pending[q] <= 1'b0;
        end else if (rate_hit[q] & (~rate_update_eligible[q % NUM_BANKS] | ~rate_pending[q])) begin
          rate_eligible[q] <= rate_update_eligible[q % NUM_BANKS];
        end

        if (grant[q]) begin
          window_eligible[q] <= 1'b0;
          track_pending[q] <= 1'b1;
        end else if (window_hit[q] & window_send_q[q % 4]) begin
          window_eligible[q] <= window_eligible_q[q % 4];
          track_pending[q] <= 1'b0;
        end else if (window_hit[q] & (~window_eligible_q[q % 4] | ~track_pending[q])) begin
          window_eligible[q] <= window_eligible_q[q % 4];
        end
      end
    end
  end

  // IDLE
  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= ~grant_valid
            & ~(|send_valid)
            & (builder_credits == 4'(BUILDER_CREDITS))
            & ~packet_credit_q;
    end
  end

endmodule
