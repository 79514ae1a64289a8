// Simulation models of the kit cells whose Liberty view yosys cannot model.
module scan_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Enable latch open while the clock is low, as the Liberty cell's precontrol latch.
  logic enable_latch;

  always_latch begin
    if (!clock) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latch;

endmodule
