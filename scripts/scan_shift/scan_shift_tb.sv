// Scan shift of the rtg netlist through every chain, checked at scan_out.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD = 10000;
  localparam int CYCLES = LONGEST + 8 + PATTERN_LENGTH;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // DESIGN
  // Every functional input is held at 0, since scan_en selects SI in every flop.
  rtg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b0),
    .rx_axis_tdata(512'b0),
    .rx_axis_tkeep(64'b0),
    .rx_axis_tvalid(1'b0),
    .rx_axis_tlast(1'b0),
    .rx_axis_tuser(1'b0),
    .tx_axis_tdata(),
    .tx_axis_tkeep(),
    .tx_axis_tvalid(),
    .tx_axis_tlast(),
    .tx_axis_tready(1'b0),
    .s_axil_awaddr(16'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'b0),
    .s_axil_wstrb(4'b0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(16'b0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .irq(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both ports run at 10 ns from one origin. A skew in ps, given by +skew=N, delays
  // core_clk (N > 0) or cfg_clk (N < 0); it exercises the lockup latches, which an
  // aligned zero-delay run cannot.
  int skew = 0;

  initial begin
    void'($value$plusargs("skew=%d", skew));
    fork
      begin
        #(skew > 0 ? skew : 0);
        forever begin
          #(PERIOD / 2);
          core_clk = ~core_clk;
        end
      end
      begin
        #(skew < 0 ? -skew : 0);
        forever begin
          #(PERIOD / 2);
          cfg_clk = ~cfg_clk;
        end
      end
    join
  end

  function automatic int chain_length(int k);
    return int'(LENGTHS[k * 32 +: 32]);
  endfunction

  // PATTERN
  logic [31:0] lfsr [16];
  logic sent [16][CYCLES];
  int errors [16];
  int compared [16];
  int first_error [16];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes 2 ns after a falling edge and scan_out is sampled 1 ns before the
  // next rising edge, so neither meets an edge under a skew of up to 1 ns.
  initial begin
    for (int k = 0; k < 16; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      errors[k] = 0;
      compared[k] = 0;
      first_error[k] = -1;
    end
    #(PERIOD + 2000);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < 16; k++) begin
        lfsr[k] = lfsr_step(lfsr[k]);
        sent[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      #2000;
      for (int k = 0; k < 16; k++) begin
        // The bit captured at edge c reaches scan_out after edge c + length - 1.
        if (PRESENT[k] && cycle >= chain_length(k)) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - chain_length(k)] ^ INVERTED[k])) begin
            errors[k]++;
            if (first_error[k] < 0) begin
              first_error[k] = cycle;
            end
          end
        end
      end
      #(PERIOD - 2000);
    end
    report();
    $finish;
  end

  // REPORT
  function automatic void report();
    int failed = 0;
    for (int k = 0; k < 16; k++) begin
      if (!PRESENT[k]) begin
        failed++;
        $display("FAIL chain %0d: not in the order file", k);
      end else if (errors[k] != 0 || compared[k] < PATTERN_LENGTH + 8) begin
        failed++;
        $display("FAIL chain %0d: length %0d, inverted %0d, %0d of %0d bits wrong, first at cycle %0d",
                 k, chain_length(k), INVERTED[k], errors[k], compared[k], first_error[k]);
      end else begin
        $display("PASS chain %0d: length %0d, inverted %0d, %0d bits", k, chain_length(k), INVERTED[k], compared[k]);
      end
    end
    $display("skew %0d ps, %0d cycles", skew, CYCLES);
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL (%0d chains)", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
  endfunction

endmodule
