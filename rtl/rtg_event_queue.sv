// Event dispatch from the RX parser to the rate banks and tracker banks.
module rtg_event_queue
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int RATE_LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS)
) (
  input  logic clock,
  input  logic reset,

  // RX PARSER
  input  logic event_valid,
  input  logic [1:0] event_kind,
  input  logic [QP_WIDTH-1:0] event_qp,
  input  logic [PSN_WIDTH-1:0] event_psn,
  input  logic cnp_early_valid,
  input  logic [QP_WIDTH-1:0] cnp_early_qp,

  // RATE BANKS
  output logic [NUM_BANKS-1:0] cnp_valid,
  output logic [NUM_BANKS-1:0][RATE_LOCAL_WIDTH-1:0] cnp_qp,
  input  logic [NUM_BANKS-1:0] cnp_ready,

  // TRACKER BANKS
  output logic [TRACK_BANKS-1:0] ack_valid,
  output logic [TRACK_BANKS-1:0] ack_nak,
  output logic [TRACK_BANKS-1:0][TRACK_LOCAL_WIDTH-1:0] ack_qp,
  output logic [TRACK_BANKS-1:0][PSN_WIDTH-1:0] ack_psn,
  input  logic [TRACK_BANKS-1:0] ack_ready,

  // COUNTERS
  output logic event_dropped
);

  localparam int BANK_WIDTH = $clog2(NUM_BANKS);
  localparam int BANK_QPS = NUM_QPS / NUM_BANKS;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = BANK_QPS / GROUP_SIZE;
  localparam int GROUP_INDEX_WIDTH = RATE_LOCAL_WIDTH - 4;
  localparam int QUEUE_DEPTH = 7;          // behind the output register, 8 in all

  // PREFIX SEARCH
  // below[i] is the OR of value[i-1:0], built in log depth. The lowest set
  // bit is value & ~below, and below marks every index above that bit, which
  // is the pointer's next mask.
  function automatic logic [GROUP_SIZE-1:0] below_16(input logic [GROUP_SIZE-1:0] value);
    logic [GROUP_SIZE-1:0] below;
    below = value << 1;
    for (int shift = 1; shift < GROUP_SIZE; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [GROUPS-1:0] below_groups(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] below;
    below = value << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  // EVENT ROUTING
  // A CNP comes from the parser's stage 2, one cycle ahead of the event
  // register, so that its output register is loaded on the same edge as the
  // event register would be. The CNP in the event register is not used here.
  logic event_cnp;
  logic event_ack;
  logic [BANK_WIDTH-1:0] event_rate_bank;
  logic [RATE_LOCAL_WIDTH-1:0] event_rate_local;
  logic [1:0] event_track_bank;
  logic [TRACK_LOCAL_WIDTH-1:0] event_track_local;

  assign event_cnp = cnp_early_valid;
  assign event_ack = event_valid & (event_kind != EVENT_CNP);
  assign event_rate_bank = cnp_early_qp[BANK_WIDTH-1:0];
  assign event_rate_local = cnp_early_qp[QP_WIDTH-1:BANK_WIDTH];
  assign event_track_bank = event_qp[1:0];
  assign event_track_local = event_qp[QP_WIDTH-1:2];

  // CNP PENDING BITS
  // Each bank has an output register, a pending bit per QP and a round-robin
  // pointer at the last QP taken from the pending bits. The pointer is held
  // decoded (groups above it, its group, offsets above it within that group)
  // to keep the decode off the search path. Every group of 16 finds its
  // lowest pending bit once; only the pointer's group is searched again,
  // above the pointer.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : rate_bank
    logic [BANK_QPS-1:0] pending;
    logic [GROUPS-1:0] group_above;      // groups above the pointer's group
    logic [GROUPS-1:0] group_at;         // the pointer's group, one-hot
    logic [GROUP_SIZE-1:0] offset_above; // offsets above the pointer in its group
    logic out_valid;
    logic [RATE_LOCAL_WIDTH-1:0] out_qp;

    logic arrive;
    logic [BANK_QPS-1:0] arrive_one_hot;
    logic out_free;
    logic same_as_held;
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_any_offset;
    logic [GROUPS-1:0][GROUP_SIZE-1:0] group_below;
    logic [GROUPS-1:0][GROUP_SIZE-1:0] group_lowest;
    logic [GROUP_SIZE-1:0] pointer_group;
    logic [GROUP_SIZE-1:0] pointer_below;
    logic [GROUP_SIZE-1:0] pointer_lowest;
    logic [GROUPS-1:0] group_any_above;
    logic use_above;
    logic [GROUPS-1:0] groups_after_above;
    logic [GROUPS-1:0] groups_after_all;
    logic [GROUPS-1:0] group_first;
    logic [GROUPS-1:0] groups_after;
    logic pointer_chosen;
    logic [GROUP_SIZE-1:0] offset_first;
    logic [GROUP_SIZE-1:0] offsets_after;
    logic [GROUP_INDEX_WIDTH-1:0] group_index;
    logic [3:0] offset_index;
    logic pending_any;
    logic [BANK_QPS-1:0] chosen;
    logic [RATE_LOCAL_WIDTH-1:0] chosen_qp;
    logic take_pending;
    logic bypass;
    logic [BANK_QPS-1:0] set_bits;
    logic [BANK_QPS-1:0] clear_bits;

    always_comb begin
      arrive = event_cnp & (event_rate_bank == BANK_WIDTH'(b));
      arrive_one_hot = '0;
      arrive_one_hot[event_rate_local] = 1'b1;
      out_free = ~out_valid | cnp_ready[b];
      same_as_held = out_valid & ~cnp_ready[b] & (out_qp == event_rate_local);

      // per group
      pointer_group = '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |pending[g*GROUP_SIZE +: GROUP_SIZE];
        group_any_offset[g] = |(pending[g*GROUP_SIZE +: GROUP_SIZE] & offset_above);
        group_below[g] = below_16(pending[g*GROUP_SIZE +: GROUP_SIZE]);
        group_lowest[g] = pending[g*GROUP_SIZE +: GROUP_SIZE] & ~group_below[g];
        pointer_group = pointer_group | ({GROUP_SIZE{group_at[g]}} & pending[g*GROUP_SIZE +: GROUP_SIZE]);
      end
      pointer_group = pointer_group & offset_above;
      pointer_below = below_16(pointer_group);
      pointer_lowest = pointer_group & ~pointer_below;

      // group choice, above the pointer and overall in parallel
      group_any_above = (group_above & group_any) | (group_at & group_any_offset);
      use_above = |group_any_above;
      groups_after_above = below_groups(group_any_above);
      groups_after_all = below_groups(group_any);
      group_first = use_above ? group_any_above & ~groups_after_above : group_any & ~groups_after_all;
      groups_after = use_above ? groups_after_above : groups_after_all;
      pointer_chosen = use_above & |(group_any_above & ~groups_after_above & group_at);
      pending_any = |group_any;

      // bit within the group
      offset_first = '0;
      offsets_after = '0;
      group_index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        offset_first = offset_first | ({GROUP_SIZE{group_first[g]}} & group_lowest[g]);
        offsets_after = offsets_after | ({GROUP_SIZE{group_first[g]}} & group_below[g]);
        group_index = group_index | ({GROUP_INDEX_WIDTH{group_first[g]}} & GROUP_INDEX_WIDTH'(g));
      end
      if (pointer_chosen) begin
        offset_first = pointer_lowest;
        offsets_after = pointer_below;
      end
      offset_index = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        offset_index = offset_index | ({4{offset_first[i]}} & 4'(i));
      end
      for (int g = 0; g < GROUPS; g++) begin
        chosen[g*GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{group_first[g]}} & offset_first;
      end
      chosen_qp = {group_index, offset_index};

      take_pending = out_free & pending_any;
      bypass = out_free & ~pending_any & arrive;
      set_bits = (arrive & ~bypass & ~same_as_held) ? arrive_one_hot : '0;
      clear_bits = take_pending ? chosen : '0;
    end

    // A CNP for the QP being taken from the pending bits in this cycle is
    // cleared with it, because that QP has not been served yet. The pointer
    // starts at the last QP, so the first search starts at QP 0.
    always_ff @(posedge clock) begin
      if (reset) begin
        pending <= '0;
        group_above <= '0;
        group_at <= GROUPS'(1) << (GROUPS - 1);
        offset_above <= '0;
        out_valid <= 1'b0;
      end else begin
        pending <= (pending | set_bits) & ~clear_bits;
        if (take_pending) begin
          group_above <= groups_after;
          group_at <= group_first;
          offset_above <= offsets_after;
        end
        if (out_free) begin
          out_valid <= pending_any | arrive;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (take_pending) begin
        out_qp <= chosen_qp;
      end else if (bypass) begin
        out_qp <= event_rate_local;
      end
    end

    assign cnp_valid[b] = out_valid;
    assign cnp_qp[b] = out_qp;
  end

  // ACK AND NAK QUEUES
  // Each tracker bank has an output register and a queue of 7 behind it. An
  // event for an empty queue goes straight to the output register.
  localparam int ENTRY_WIDTH = 1 + TRACK_LOCAL_WIDTH + PSN_WIDTH;

  logic [TRACK_BANKS-1:0] lost;

  for (genvar t = 0; t < TRACK_BANKS; t++) begin : track_bank
    logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
    logic [2:0] read_pointer;
    logic [2:0] write_pointer;
    logic [2:0] count;
    logic out_valid;
    logic [ENTRY_WIDTH-1:0] out_entry;

    logic arrive;
    logic [ENTRY_WIDTH-1:0] arrive_entry;
    logic out_free;
    logic queue_empty;
    logic queue_full;
    logic take_queue;
    logic bypass;
    logic write;

    always_comb begin
      arrive = event_ack & (event_track_bank == 2'(t));
      arrive_entry = {event_kind == EVENT_NAK, event_track_local, event_psn};
      out_free = ~out_valid | ack_ready[t];
      queue_empty = count == 3'd0;
      queue_full = count == 3'(QUEUE_DEPTH);
      take_queue = out_free & ~queue_empty;
      bypass = out_free & queue_empty & arrive;
      write = arrive & ~bypass & (~queue_full | take_queue);
      lost[t] = arrive & ~bypass & ~write;
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        out_valid <= 1'b0;
      end else begin
        if (take_queue) begin
          read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        if (write) begin
          write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        count <= count + 3'(write) - 3'(take_queue);
        if (out_free) begin
          out_valid <= ~queue_empty | arrive;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (write) begin
        entries[write_pointer] <= arrive_entry;
      end
      if (take_queue) begin
        out_entry <= entries[read_pointer];
      end else if (bypass) begin
        out_entry <= arrive_entry;
      end
    end

    assign ack_valid[t] = out_valid;
    assign {ack_nak[t], ack_qp[t], ack_psn[t]} = out_entry;
  end

  // DROP COUNTER
  always_ff @(posedge clock) begin
    if (reset) begin
      event_dropped <= 1'b0;
    end else begin
      event_dropped <= |lost;
    end
  end

endmodule
