// Wrapper of one 128x64 register file macro with same-address write forwarding.
module rtg_sram_128x64 (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        forward_hit;
  logic [63:0] forward_data;

  // MACRO
  fakeregfile_128x64 macro (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // SAME-EDGE FORWARDING
  // The macro returns the old word when a read meets a write of its address,
  // so the write data is captured and replaces the macro output next cycle.
  always_ff @(posedge clock) begin
    if (read_enable) begin
      forward_hit <= write_enable && (write_address == read_address);
      forward_data <= write_data;
    end
  end

  assign read_data = forward_hit ? forward_data : macro_data;

endmodule
