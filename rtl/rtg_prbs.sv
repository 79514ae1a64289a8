// PRBS31 bits of one 512-bit beat, and the sequence state one beat later.
module rtg_prbs (
  input  logic [30:0] state,          // b[512m] to b[512m + 30]
  output logic [511:0] beat,          // b[512m] to b[512m + 511]
  output logic [30:0] next_state      // b[512m + 512] to b[512m + 542]
);

  localparam int BEAT_BITS = 512;
  localparam int STATE_BITS = 31;
  localparam int TAP_COUNT = BEAT_BITS + STATE_BITS;

  // TAPS
  // Entry n holds the state bits whose XOR is b[512m + n], from the recurrence
  // b[n] = b[n - 3] ^ b[n - 31].
  // The table is a flat vector, entry n in bits 31n + 30 to 31n.
  function automatic logic [TAP_COUNT*STATE_BITS-1:0] sequence_taps();
    logic [TAP_COUNT*STATE_BITS-1:0] taps;
    for (int n = 0; n < TAP_COUNT; n++) begin
      if (n < STATE_BITS) begin
        taps[n * STATE_BITS +: STATE_BITS] = STATE_BITS'(1) << n;
      end else begin
        taps[n * STATE_BITS +: STATE_BITS] = taps[(n - 3) * STATE_BITS +: STATE_BITS] ^ taps[(n - 31) * STATE_BITS +: STATE_BITS];
      end
    end
    return taps;
  endfunction

  localparam logic [TAP_COUNT*STATE_BITS-1:0] TAPS = sequence_taps();

  // MATRIX
  for (genvar n = 0; n < BEAT_BITS; n++) begin : beat_bit
    assign beat[n] = ^(state & TAPS[n * STATE_BITS +: STATE_BITS]);
  end

  for (genvar n = 0; n < STATE_BITS; n++) begin : state_bit
    assign next_state[n] = ^(state & TAPS[(BEAT_BITS + n) * STATE_BITS +: STATE_BITS]);
  end

endmodule
