// Unit testbench of the macro wrapper and of the behavioural macro model.
module tb_sram;

  logic clock = 1'b0;
  logic read_enable = 1'b0;
  logic [6:0] read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  logic [6:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] macro_data;

  rtg_sram_128x64 dut (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Bare macro beside the wrapper, to check its old-data read and its mask.
  logic [63:0] mask = '1;

  fakeregfile_128x64 bare (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (mask)
  );

  always #5 clock = !clock;

  logic [63:0] reference [128];
  logic [63:0] bare_reference [128];
  logic [63:0] expected;
  logic [63:0] expected_bare;
  logic check = 1'b0;
  int errors = 0;
  int collisions = 0;

  initial begin
    for (int a = 0; a < 128; a++) begin
      @(negedge clock);
      write_enable = 1'b1;
      write_address = 7'(a);
      write_data = {$urandom, $urandom};
      reference[a] = write_data;
      bare_reference[a] = write_data;
    end
    @(negedge clock);
    write_enable = 1'b0;

    for (int i = 0; i < 20000; i++) begin
      @(negedge clock);
      if (check) begin
        if (read_data !== expected) begin
          errors++;
          if (errors < 5) $display("ERROR wrapper read %h expected %h", read_data, expected);
        end
        if (macro_data !== expected_bare) begin
          errors++;
          if (errors < 5) $display("ERROR macro read %h expected %h", macro_data, expected_bare);
        end
      end
      read_enable = $urandom_range(0, 3) != 0;
      read_address = 7'($urandom_range(0, 7));
      write_enable = $urandom_range(0, 1) != 0;
      write_address = ($urandom_range(0, 2) == 0) ? read_address : 7'($urandom_range(0, 7));
      write_data = {$urandom, $urandom};
      // The wrapper ties its mask high; the bare macro takes random masks in the second half.
      mask = (i < 10000) ? '1 : {$urandom, $urandom};
      check = read_enable;
      if (read_enable) begin
        expected_bare = bare_reference[read_address];
        expected = reference[read_address];
        if (write_enable && (write_address == read_address)) begin
          expected = write_data;
          collisions++;
        end
      end
      if (write_enable) begin
        reference[write_address] = write_data;
        bare_reference[write_address] = (bare_reference[write_address] & ~mask) | (write_data & mask);
      end
    end
    $display("same-cycle collisions %0d", collisions);
    if (errors == 0 && collisions > 100) $display("TB DONE");
    else $display("TB FAIL %0d", errors);
    $finish;
  end

endmodule
