// Free-running core time base, loadable from the registers.
module rtg_timebase
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic load_request,                  // toggle, cfg_clk
  input  logic [TIME_WIDTH-1:0] load_value,   // cfg_clk, held with the request
  output logic load_done,                     // toggle, equals load_request once loaded
  output logic [TIME_WIDTH-1:0] now
);

  // A reset copies the request toggle, so a request held across a soft reset
  // is answered at once instead of loading after the reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      now <= '0;
      load_done <= load_request;
    end else if (load_request != load_done) begin
      now <= load_value;
      load_done <= load_request;
    end else begin
      now <= now + 1'b1;
    end
  end

endmodule
