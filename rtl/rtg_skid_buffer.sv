// Two-beat TX skid buffer driven by the registered copy of tx_axis_tready.
module rtg_skid_buffer #(
  parameter int WIDTH = 577
) (
  input  logic clock,
  input  logic reset,

  // PIPELINE
  output logic space,                  // a write is allowed this cycle
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  output logic empty,                  // nothing left to send after this cycle

  // TX STREAM
  input  logic ready_registered,       // tx_axis_tready of the previous cycle
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entries;
  logic [1:0] count;
  logic read_pointer;
  logic write_pointer;
  logic shown_valid;                   // out_valid of the previous cycle

  // CURRENT BEAT
  // The beat shown last cycle left if the MAC was ready then. This cycle
  // learns that from the registered ready, so the second entry must already
  // hold the next beat.
  logic taken;
  logic read_now;
  logic [1:0] count_now;

  assign taken = ready_registered && shown_valid;
  assign read_now = read_pointer ^ taken;
  assign count_now = count - 2'(taken);
  assign out_valid = count_now != 2'd0;
  assign out_data = entries[read_now];
  assign space = count_now != 2'd2;
  assign empty = count_now == 2'd0 && !write;

  always_ff @(posedge clock) begin
    if (write) begin
      entries[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      shown_valid <= 1'b0;
    end else begin
      count <= count_now + 2'(write);
      read_pointer <= read_now;
      write_pointer <= write_pointer ^ write;
      shown_valid <= out_valid;
    end
  end

  // HANDSHAKE RULES
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(write && !space));
    end
  end

endmodule
