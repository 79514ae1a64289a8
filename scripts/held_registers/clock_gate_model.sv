// Latch model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
