// Two register file wrappers on one address, beside the reciprocal and ICRC units.
module rtg_sram_pair
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // WORD PAIR
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] high_data,
  output logic [63:0] low_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [127:0] write_data,

  // RECIPROCAL
  input  logic start,
  input  logic [6:0] start_qp,
  input  logic [RATE_WIDTH-1:0] start_rate,
  output logic busy,
  output logic done,
  output logic [6:0] done_qp,
  output logic [RATE_WIDTH-1:0] done_rate,
  output logic [CPB_WIDTH-1:0] done_cycles_per_byte,

  // ICRC
  input  logic advance,
  input  logic beat_covered,
  input  logic beat_first,
  input  logic beat_data_last,
  input  logic beat_vlan,
  input  logic [3:0] beat_group,
  input  logic [511:0] beat_data,
  input  logic [3:0] final_group,
  output logic [31:0] icrc
);

  // WORD PAIR
  // No read while the reset is on, as in the rate bank, so each wrapper's
  // forward_hit keeps its power-up value through the reset.
  logic read_live;

  assign read_live = read_enable & ~reset;

  rtg_sram_128x64 high (
    .clock, .read_enable(read_live), .read_address, .read_data(high_data),
    .write_enable, .write_address, .write_data(write_data[127:64])
  );

  rtg_sram_128x64 low (
    .clock, .read_enable(read_live), .read_address, .read_data(low_data),
    .write_enable, .write_address, .write_data(write_data[63:0])
  );

  // RECIPROCAL
  rtg_reciprocal reciprocal (
    .clock, .reset, .start, .start_qp, .start_rate, .busy, .done, .done_qp, .done_rate, .done_cycles_per_byte
  );

  // ICRC
  rtg_icrc frame_icrc (
    .clock, .reset, .advance, .beat_covered, .beat_first, .beat_data_last, .beat_vlan, .beat_group, .beat_data,
    .final_group, .icrc
  );

endmodule
