// Cycles per byte of a rate by restoring division, one quotient bit per cycle.
module rtg_reciprocal
  import rtg_pkg::*;
#(
  parameter int QP_BITS = 7
) (
  input  logic clock,
  input  logic reset,
  input  logic start,
  input  logic [QP_BITS-1:0] start_qp,
  input  logic [RATE_WIDTH-1:0] start_rate,
  output logic busy,
  output logic done,
  output logic [QP_BITS-1:0] done_qp,
  output logic [RATE_WIDTH-1:0] done_rate,
  output logic [CPB_WIDTH-1:0] done_cycles_per_byte
);

  // 7200 << 15 split into the part above the quotient and the quotient bits.
  // Rates below 57 Mb/s give a quotient of 22 bits or more and saturate.
  localparam logic [5:0] DIVIDEND_HIGH = 6'd56;
  localparam logic [CPB_WIDTH-1:0] DIVIDEND_LOW = 22'h100000;
  localparam int SLOWEST_RATE = 57;

  logic [4:0] bit_index;
  logic [RATE_WIDTH:0] remainder;
  logic [RATE_WIDTH-1:0] divisor;
  logic [CPB_WIDTH-1:0] quotient;
  logic [RATE_WIDTH+1:0] trial;
  logic [RATE_WIDTH+1:0] difference;

  // DIVIDE STEP
  assign trial = {remainder, DIVIDEND_LOW[bit_index]};
  assign difference = trial - {2'b00, divisor};

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        done_qp <= start_qp;
        done_rate <= start_rate;
        divisor <= start_rate;
        remainder <= (RATE_WIDTH+1)'(DIVIDEND_HIGH);
        quotient <= '0;
        bit_index <= 5'(CPB_WIDTH - 1);
        if (start_rate < RATE_WIDTH'(SLOWEST_RATE)) begin
          done <= 1'b1;
          done_cycles_per_byte <= '1;
        end else begin
          busy <= 1'b1;
        end
      end else if (busy) begin
        if (!difference[RATE_WIDTH+1]) begin
          remainder <= difference[RATE_WIDTH:0];
          quotient <= {quotient[CPB_WIDTH-2:0], 1'b1};
        end else begin
          remainder <= trial[RATE_WIDTH:0];
          quotient <= {quotient[CPB_WIDTH-2:0], 1'b0};
        end
        bit_index <= bit_index - 5'd1;
        if (bit_index == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
          done_cycles_per_byte <= !difference[RATE_WIDTH+1]
                                  ? {quotient[CPB_WIDTH-2:0], 1'b1}
                                  : {quotient[CPB_WIDTH-2:0], 1'b0};
        end
      end
    end
  end

endmodule
