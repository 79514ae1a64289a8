// ICRC of each TX frame, one 512-bit beat per cycle.
module rtg_icrc (
  input  logic clock,
  input  logic reset,
  input  logic advance,

  // BEAT IN STAGE B
  input  logic beat_covered,            // first to last data beat of a frame
  input  logic beat_first,
  input  logic beat_data_last,
  input  logic beat_vlan,
  input  logic [3:0] beat_group,        // ICRC starts in lane 2 + 4 * group
  input  logic [511:0] beat_data,

  // BEAT IN STAGE B1
  input  logic [3:0] final_group,
  output logic [31:0] icrc              // ICRC bytes, first byte in bits 7:0
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int BEAT_BITS = 512;

  // The state register holds F^-496 times the plain CRC register, where F is
  // one zero bit through the CRC. In that form a beat whose covered bytes end
  // at lane e gives the plain register after e bytes as F^(8e - 16) times the
  // state, so the unaligned last beat needs only the 16 corrections F^(32j).

  // STEPS
  function automatic logic [31:0] forward(input logic [31:0] value);
    return (value >> 1) ^ ({32{value[0]}} & POLYNOMIAL);
  endfunction

  function automatic logic [31:0] backward(input logic [31:0] value);
    logic [31:0] previous;
    if (value[31]) begin
      previous = ((value ^ POLYNOMIAL) << 1) | 32'd1;
    end else begin
      previous = value << 1;
    end
    return previous;
  endfunction

  // MATRICES
  // Row r of F^-496 times the data matrix: bit c is bit r of F^(15 - c) P.
  function automatic logic [BEAT_BITS-1:0] data_row(input int r);
    logic [BEAT_BITS-1:0] row;
    logic [31:0] power;
    row = '0;
    power = POLYNOMIAL;
    for (int c = 15; c >= 0; c--) begin
      row[c] = power[r];
      power = forward(power);
    end
    power = backward(POLYNOMIAL);
    for (int c = 16; c < BEAT_BITS; c++) begin
      row[c] = power[r];
      power = backward(power);
    end
    return row;
  endfunction

  // Rows of F^k for k >= 0: column i is e(i - k), or F^(k - i - 1) P once k > i.
  // Row r is in bits 32r + 31 to 32r.
  function automatic logic [1023:0] power_rows(input int k);
    logic [1023:0] rows;
    logic [31:0] column;
    logic [31:0] power;
    rows = '0;
    power = POLYNOMIAL;
    for (int step = 0; step < k - 32; step++) begin
      power = forward(power);
    end
    for (int i = 31; i >= 0; i--) begin
      if (k <= i) begin
        column = 32'd1 << (i - k);
      end else begin
        column = power;
        power = forward(power);
      end
      for (int r = 0; r < 32; r++) begin
        rows[32 * r + i] = column[r];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply(input logic [1023:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int r = 0; r < 32; r++) begin
      result[r] = ^(rows[32 * r +: 32] & value);
    end
    return result;
  endfunction

  // Start state: F^(-96 - 8V) times the register after 0xFFFFFFFF and the
  // eight 0xFF bytes, so the beat's own lanes before byte 14 + V count as zeros.
  function automatic logic [31:0] start_state(input int vlan_bytes);
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int step = 0; step < 64; step++) begin
      value = (value >> 1) ^ ({32{~value[0]}} & POLYNOMIAL);
    end
    for (int step = 0; step < 96 + 8 * vlan_bytes; step++) begin
      value = backward(value);
    end
    return value;
  endfunction

  localparam logic [1023:0] BEAT_POWER = power_rows(512);
  localparam logic [1023:0] POWER_32 = power_rows(32);
  localparam logic [1023:0] POWER_64 = power_rows(64);
  localparam logic [1023:0] POWER_96 = power_rows(96);
  localparam logic [1023:0] POWER_128 = power_rows(128);
  localparam logic [1023:0] POWER_256 = power_rows(256);
  localparam logic [1023:0] POWER_384 = power_rows(384);
  localparam logic [31:0] START_UNTAGGED = start_state(0);
  localparam logic [31:0] START_TAGGED = start_state(4);

  // COVERED BYTES
  // The Ethernet header and tag count as zeros; TOS, TTL, IPv4 checksum, UDP
  // checksum and the BTH reserved byte count as 0xFF.
  function automatic logic [63:0] first_keep_lanes(input int vlan_bytes);
    logic [63:0] lanes;
    for (int lane = 0; lane < 64; lane++) begin
      lanes[lane] = lane >= 14 + vlan_bytes;
    end
    return lanes;
  endfunction

  function automatic logic [63:0] first_force_lanes(input int vlan_bytes);
    logic [63:0] lanes;
    lanes = '0;
    lanes[15 + vlan_bytes] = 1'b1;
    lanes[22 + vlan_bytes] = 1'b1;
    lanes[24 + vlan_bytes] = 1'b1;
    lanes[25 + vlan_bytes] = 1'b1;
    lanes[40 + vlan_bytes] = 1'b1;
    lanes[41 + vlan_bytes] = 1'b1;
    lanes[46 + vlan_bytes] = 1'b1;
    return lanes;
  endfunction

  localparam logic [63:0] KEEP_UNTAGGED = first_keep_lanes(0);
  localparam logic [63:0] KEEP_TAGGED = first_keep_lanes(4);
  localparam logic [63:0] FORCE_UNTAGGED = first_force_lanes(0);
  localparam logic [63:0] FORCE_TAGGED = first_force_lanes(4);

  logic [63:0] keep_lanes;
  logic [63:0] force_lanes;
  logic [63:0] last_lanes;
  logic [BEAT_BITS-1:0] covered_data;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      last_lanes[lane] = lane < 2 + 4 * int'(beat_group);
    end
    if (beat_first) begin
      keep_lanes = beat_vlan ? KEEP_TAGGED : KEEP_UNTAGGED;
      force_lanes = beat_vlan ? FORCE_TAGGED : FORCE_UNTAGGED;
    end else begin
      keep_lanes = '1;
      force_lanes = '0;
    end
    if (beat_data_last) begin
      keep_lanes = keep_lanes & last_lanes;
    end
    for (int lane = 0; lane < 64; lane++) begin
      covered_data[8 * lane +: 8] = (beat_data[8 * lane +: 8] & {8{keep_lanes[lane]}}) | {8{force_lanes[lane]}};
    end
  end

  // BEAT NETWORK
  logic [31:0] data_term;
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] next_state;

  for (genvar r = 0; r < 32; r++) begin : network_row
    localparam logic [BEAT_BITS-1:0] ROW = data_row(r);
    assign data_term[r] = ^(covered_data & ROW);
  end

  always_comb begin
    if (beat_first) begin
      state_term = beat_vlan ? START_TAGGED : START_UNTAGGED;
    end else begin
      state_term = apply(BEAT_POWER, state);
    end
    next_state = state_term ^ data_term;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= '0;
    end else if (advance && beat_covered) begin
      state <= next_state;
    end
  end

  // LAST BEAT CORRECTION
  // Stage B1 applies F^(32 * group) to the state after the last data beat.
  logic [31:0] corrected_low;
  logic [31:0] corrected;

  always_comb begin
    case (final_group[1:0])
      2'd0: corrected_low = state;
      2'd1: corrected_low = apply(POWER_32, state);
      2'd2: corrected_low = apply(POWER_64, state);
      default: corrected_low = apply(POWER_96, state);
    endcase
    case (final_group[3:2])
      2'd0: corrected = corrected_low;
      2'd1: corrected = apply(POWER_128, corrected_low);
      2'd2: corrected = apply(POWER_256, corrected_low);
      default: corrected = apply(POWER_384, corrected_low);
    endcase
    icrc = ~corrected;
  end

endmodule
