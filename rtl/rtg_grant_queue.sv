// Queue of granted packets ahead of the packet builder, head in entry 0.
module rtg_grant_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 33
) (
  input  logic clock,
  input  logic reset,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_WIDTH-1:0] count;

  assign head_valid = count != '0;
  assign head_data = entries[0];

  // SHIFT ON POP
  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && COUNT_WIDTH'(i + 1) == count) begin
          entries[i] <= push_data;
        end else if (i + 1 < DEPTH) begin
          entries[i] <= entries[i + 1];
        end
      end else if (push && COUNT_WIDTH'(i) == count) begin
        entries[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // CREDIT RULES
  // The sender holds DEPTH credits, so a push never meets a full queue and a
  // pop never meets an empty one.
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
