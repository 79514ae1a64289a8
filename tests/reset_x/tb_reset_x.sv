// Four-state reset bench: every flop and memory starts unknown.
`timescale 1ps/100fs

module tb_reset_x;

  // CLOCKS
  // cfg_clk toggles in the same step as each core_clk rising edge, so both
  // rising edges land in one time step and no flop sees the other domain's
  // update of that edge.
  localparam real CORE_HALF_PERIOD = 555.5;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int edge_index = 0;

  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      edge_index = edge_index + 1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // PORTS
  logic rst_n = 1'b1;
  logic [511:0] tx_axis_tdata;
  logic [63:0] tx_axis_tkeep;
  logic tx_axis_tvalid;
  logic tx_axis_tlast;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [15:0] scan_out;

  rtg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .rx_axis_tdata(512'd0),
    .rx_axis_tkeep(64'd0),
    .rx_axis_tvalid(1'b0),
    .rx_axis_tlast(1'b0),
    .rx_axis_tuser(1'b0),
    .tx_axis_tdata(tx_axis_tdata),
    .tx_axis_tkeep(tx_axis_tkeep),
    .tx_axis_tvalid(tx_axis_tvalid),
    .tx_axis_tlast(tx_axis_tlast),
    .tx_axis_tready(1'b1),
    .s_axil_awaddr(16'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(16'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // FAULTS
  // Each fault holds one branch register of the reset tree at 0, so its unit
  // is never reset. The names are those of the netlist that the run script
  // elaborates.
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "builder") begin
      force dut.\control.reset_packet_builder = 1'b0;
    end else if (fault == "regs") begin
      force dut.\control.reset_regs = 1'b0;
    end else if (fault != "none") begin
      $display("ERROR unknown fault %s", fault);
      $finish;
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 24;

  logic [CONTROLS-1:0] control_outputs;
  string control_names [CONTROLS];
  int first_known [CONTROLS];

  assign control_outputs = {scan_out, irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
                            s_axil_wready, s_axil_awready, tx_axis_tlast, tx_axis_tvalid};

  initial begin
    control_names[0] = "tx_axis_tvalid";
    control_names[1] = "tx_axis_tlast";
    control_names[2] = "s_axil_awready";
    control_names[3] = "s_axil_wready";
    control_names[4] = "s_axil_bvalid";
    control_names[5] = "s_axil_arready";
    control_names[6] = "s_axil_rvalid";
    control_names[7] = "irq";
    for (int i = 0; i < 16; i++) begin
      control_names[8 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  // RESET AND CHECK
  // Edges are counted from edge 0, the first core_clk edge that samples rst_n
  // low. At the minimum length every core_clk unit is reset at edges 4 to 8
  // and rtg_regs at the cfg_clk edge among 3 and 4. Checking starts at edge 10,
  // a full cfg_clk cycle later, so an output one register stage behind a reset
  // flop in either domain has been clocked. It runs past the memory init and
  // the rise of ready, about 151 cycles after edge 8.
  localparam int RESET_LOW_EDGES = 2;
  localparam int CHECK_START = 10;
  localparam int CHECK_END = 400;

  int phase;
  int reset_edge = -1;
  int ready_edge = -1;
  int unknown_before = 0;
  int unknown_now;
  int errors = 0;
  logic done = 1'b0;

  task automatic report_data(string name, logic [511:0] value, int width);
    int unknown;
    unknown = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
      end
    end
    $display("DATA %-14s %0d of %0d bits unknown", name, unknown, width);
  endtask

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_known[i] = -1;
    end
  end

  // Sample in mid-cycle, after every update of the edge before.
  always @(negedge core_clk) begin
    if (reset_edge < 0) begin
      unknown_now = 0;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_outputs[i])) begin
          unknown_now++;
        end
      end
      if (unknown_now > unknown_before) begin
        unknown_before = unknown_now;
      end
    end else if (!done) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_outputs[i])) begin
          first_known[i] = -1;
          if (edge_index - reset_edge >= CHECK_START) begin
            if (errors < 20) begin
              $display("ERROR %s is %b after edge %0d", control_names[i], control_outputs[i],
                       edge_index - reset_edge);
            end
            errors++;
          end
        end else if (first_known[i] < 0) begin
          first_known[i] = edge_index - reset_edge;
        end
      end
      if (ready_edge < 0 && dut.ready === 1'b1) begin
        ready_edge = edge_index - reset_edge;
      end
    end
  end

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end

    // Run a few cycles from the unknown state first, and place edge 0 on a
    // cfg_clk rising edge (phase 0) or between two (phase 1).
    repeat (6 + phase) @(negedge core_clk);
    rst_n = 1'b0;
    @(posedge core_clk);
    reset_edge = edge_index;
    repeat (RESET_LOW_EDGES) @(negedge core_clk);
    rst_n = 1'b1;
    wait (edge_index - reset_edge == CHECK_END);
    @(negedge core_clk);
    done = 1'b1;

    // REPORT
    $display("phase %0d, fault %s, rst_n low at edges 0 to %0d, checked after edges %0d to %0d",
             phase, fault, RESET_LOW_EDGES - 1, CHECK_START, CHECK_END);
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_known[i] < 0) begin
        $display("CONTROL %-14s unknown at the end", control_names[i]);
      end else begin
        $display("CONTROL %-14s known from edge %0d", control_names[i], first_known[i]);
      end
    end
    report_data("tx_axis_tdata", tx_axis_tdata, 512);
    report_data("tx_axis_tkeep", 512'(tx_axis_tkeep), 64);
    report_data("s_axil_bresp", 512'(s_axil_bresp), 2);
    report_data("s_axil_rdata", 512'(s_axil_rdata), 32);
    report_data("s_axil_rresp", 512'(s_axil_rresp), 2);

    // The state must start unknown, and the window must reach the end of the
    // memory init.
    $display("before reset up to %0d of %0d control outputs unknown", unknown_before, CONTROLS);
    if (unknown_before == 0) begin
      $display("ERROR no control output unknown before reset");
      errors++;
    end
    if (ready_edge < 0) begin
      $display("ERROR ready did not rise by edge %0d", CHECK_END);
      errors++;
    end else begin
      $display("ready high from edge %0d", ready_edge);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
