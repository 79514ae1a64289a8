// Unit testbench of rtg_regs with rtg_control, rtg_state_port and rtg_timebase.
module tb_regs;
  import rtg_pkg::*;

  localparam int NUM_BANKS = 4;
  localparam int LOCAL_WIDTH = QP_WIDTH - 2;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  // Both clocks change in one process, so their rising edges share a time
  // step with no delta between them, as the synchronous 2:1 pair does.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  int core_cycle = 0;
  int cfg_cycle = 0;

  initial begin
    forever begin
      #5;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      #5;
      core_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // DUT SIGNALS
  logic rst_n = 1'b0;
  logic [15:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [15:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic irq;

  config_t configuration;
  logic [NUM_QPS-1:0] qp_active;
  logic soft_reset_request;
  logic soft_reset_busy;
  logic ready;
  logic tx_quiet;
  logic time_load_request;
  logic [TIME_WIDTH-1:0] time_load_value;
  logic time_load_done;
  logic [TIME_WIDTH-1:0] now;
  logic state_request;
  logic [QP_WIDTH-1:0] state_qp;
  logic state_done;
  logic state_error;
  logic [127:0] rate_word;
  logic [63:0] track_word;
  logic irq_clear_request;
  logic [2:0] irq_clear_mask;
  logic irq_clear_done;
  logic [2:0] irq_status;
  logic [10:0][31:0] counters;

  logic [NUM_BANKS-1:0] rate_init_done = '0;
  logic [3:0] track_init_done = '0;
  logic tx_idle = 1'b1;
  logic scheduler_idle = 1'b1;
  logic grant_enable;
  logic builder_stop;
  logic state_abort;
  logic reset_regs;
  logic regs_reset_pending;
  logic reset_timebase;
  logic reset_rx_parser;
  logic reset_event_queue;
  logic [NUM_BANKS-1:0] reset_rate_bank;
  logic [3:0] reset_gbn;
  logic reset_send_merge;
  logic reset_scheduler;
  logic reset_packet_builder;
  logic reset_state_port;

  logic [NUM_BANKS-1:0] state_valid;
  logic [LOCAL_WIDTH-1:0] state_rate_qp;
  logic [NUM_BANKS-1:0] state_ready = '0;
  logic [NUM_BANKS-1:0][127:0] state_rate_word = '0;
  logic [3:0] state_track_valid;
  logic [TRACK_LOCAL_WIDTH-1:0] state_track_qp;
  logic [3:0] state_track_ready = '0;
  logic [3:0][63:0] state_track_word = '0;

  logic frame_seen = 1'b0;
  logic frame_dropped = 1'b0;
  logic event_valid = 1'b0;
  logic [1:0] event_kind = '0;
  logic event_dropped = 1'b0;
  logic [3:0] stale_ack = '0;
  logic [3:0] timeout = '0;
  logic [3:0] qp_stopped = '0;
  logic tx_packet = 1'b0;
  logic tx_resent = 1'b0;

  // DUT
  rtg_control #(.NUM_BANKS(NUM_BANKS)) control (
    .clock(core_clk), .rst_n(rst_n),
    .enable(configuration.enable), .soft_reset_request(soft_reset_request),
    .soft_reset_busy(soft_reset_busy), .ready(ready), .tx_quiet(tx_quiet),
    .rate_init_done(rate_init_done), .track_init_done(track_init_done),
    .tx_idle(tx_idle), .scheduler_idle(scheduler_idle),
    .grant_enable(grant_enable), .builder_stop(builder_stop), .state_abort(state_abort),
    .reset_regs(reset_regs), .regs_reset_pending(regs_reset_pending), .reset_timebase(reset_timebase), .reset_rx_parser(reset_rx_parser),
    .reset_event_queue(reset_event_queue), .reset_rate_bank(reset_rate_bank), .reset_gbn(reset_gbn),
    .reset_send_merge(reset_send_merge), .reset_scheduler(reset_scheduler),
    .reset_packet_builder(reset_packet_builder), .reset_state_port(reset_state_port)
  );

  rtg_regs regs (
    .clock(cfg_clk), .reset(reset_regs), .reset_pending(regs_reset_pending),
    .s_axil_awaddr(awaddr), .s_axil_awvalid(awvalid), .s_axil_awready(awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_wvalid(wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(bready),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(rready),
    .irq(irq), .configuration(configuration), .qp_active(qp_active),
    .soft_reset_request(soft_reset_request), .soft_reset_busy(soft_reset_busy),
    .ready(ready), .tx_quiet(tx_quiet),
    .time_load_request(time_load_request), .time_load_value(time_load_value),
    .time_load_done(time_load_done), .now(now),
    .state_request(state_request), .state_qp(state_qp), .state_done(state_done),
    .state_error(state_error), .rate_word(rate_word), .track_word(track_word),
    .irq_clear_request(irq_clear_request), .irq_clear_mask(irq_clear_mask),
    .irq_clear_done(irq_clear_done), .irq_status(irq_status), .counters(counters)
  );

  rtg_timebase timebase (
    .clock(core_clk), .reset(reset_timebase),
    .load_request(time_load_request), .load_value(time_load_value),
    .load_done(time_load_done), .now(now)
  );

  rtg_state_port #(.NUM_BANKS(NUM_BANKS)) state_port (
    .clock(core_clk), .reset(reset_state_port), .state_abort(state_abort),
    .state_request(state_request), .state_qp(state_qp), .state_done(state_done),
    .state_error(state_error), .rate_word(rate_word), .track_word(track_word),
    .irq_clear_request(irq_clear_request), .irq_clear_mask(irq_clear_mask),
    .irq_clear_done(irq_clear_done), .irq_status(irq_status), .counters(counters),
    .state_valid(state_valid), .state_rate_qp(state_rate_qp), .state_ready(state_ready),
    .state_rate_word(state_rate_word), .state_track_valid(state_track_valid),
    .state_track_qp(state_track_qp), .state_track_ready(state_track_ready),
    .state_track_word(state_track_word),
    .frame_seen(frame_seen), .frame_dropped(frame_dropped), .event_valid(event_valid),
    .event_kind(event_kind), .event_dropped(event_dropped), .stale_ack(stale_ack),
    .timeout(timeout), .qp_stopped(qp_stopped), .tx_packet(tx_packet), .tx_resent(tx_resent)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL core cycle %0d: %s", core_cycle, message);
      errors++;
    end
  endtask

  // BANK STUBS
  // Each bank answers a state request after its own delay in core cycles and
  // tracks its init after every reset of its branch.
  int rate_delay = 5;
  int track_delay = 9;
  bit stub_hold = 1'b0;
  int rate_answer_cycle = 0;
  int track_answer_cycle = 0;
  int init_count[8];

  function automatic logic [127:0] rate_pattern(input int qp);
    for (int i = 0; i < 4; i++) begin
      rate_pattern[32*i +: 32] = 32'hC0DE0000 | (i << 12) | qp;
    end
  endfunction

  function automatic logic [63:0] track_pattern(input int qp);
    for (int i = 0; i < 2; i++) begin
      track_pattern[32*i +: 32] = 32'h7AC00000 | (i << 12) | qp;
    end
  endfunction

  int rate_wait[NUM_BANKS];
  int track_wait[4];
  bit rate_answered[NUM_BANKS];
  bit track_answered[4];

  always @(negedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      state_ready[b] <= 1'b0;
      if (!state_valid[b]) begin
        rate_wait[b] = 0;
        rate_answered[b] = 1'b0;
      end else if (!rate_answered[b] && !stub_hold) begin
        rate_wait[b]++;
        if (rate_wait[b] >= rate_delay) begin
          state_ready[b] <= 1'b1;
          state_rate_word[b] <= rate_pattern(int'(state_rate_qp) * NUM_BANKS + b);
          rate_answered[b] = 1'b1;
          rate_answer_cycle = core_cycle;
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      state_track_ready[t] <= 1'b0;
      if (!state_track_valid[t]) begin
        track_wait[t] = 0;
        track_answered[t] = 1'b0;
      end else if (!track_answered[t] && !stub_hold) begin
        track_wait[t]++;
        if (track_wait[t] >= track_delay) begin
          state_track_ready[t] <= 1'b1;
          state_track_word[t] <= track_pattern(int'(state_track_qp) * 4 + t);
          track_answered[t] = 1'b1;
          track_answer_cycle = core_cycle;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      logic branch_reset;
      branch_reset = (i < NUM_BANKS) ? reset_rate_bank[i] : reset_gbn[i - NUM_BANKS];
      if (branch_reset) begin
        init_count[i] = 128;
      end else if (init_count[i] > 0) begin
        init_count[i]--;
      end
      if (i < NUM_BANKS) begin
        rate_init_done[i] <= !branch_reset && init_count[i] == 0;
      end else begin
        track_init_done[i - NUM_BANKS] <= !branch_reset && init_count[i] == 0;
      end
    end
  end

  // FETCH MONITOR
  // The banks are asked for QP state only while a QP_RATE0 read waits,
  // checked from the end of the first reset on. While a hardware reset runs
  // the registers are reset a cycle before the state port, so that window is
  // left out.
  bit first_reset_done = 1'b0;

  always @(negedge core_clk) begin
    if (first_reset_done && !reset_regs && !reset_state_port
        && (state_valid != '0 || state_track_valid != '0) && !regs.read_wait) begin
      check(1'b0, "QP state fetch with no QP_RATE0 read waiting");
    end
  end

  // RESET ORDER MONITOR
  int stop_cycle = -1;
  int abort_cycle = -1;
  int core_reset_cycle = -1;

  always @(posedge core_clk) begin
    if (builder_stop && stop_cycle < 0) stop_cycle = core_cycle;
    if (state_abort && abort_cycle < 0) abort_cycle = core_cycle;
    if (reset_state_port && core_reset_cycle < 0) core_reset_cycle = core_cycle;
  end

  // AXI MASTER
  // Every task starts at a falling cfg_clk edge, so a valid raised there is
  // seen by the next rising edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int w_lag, input int b_lag, output logic [1:0] response);
    @(negedge cfg_clk);
    fork
      begin
        if (w_lag < 0) repeat (-w_lag) @(negedge cfg_clk);
        awaddr = address;
        awvalid = 1'b1;
        while (!awready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        awvalid = 1'b0;
      end
      begin
        if (w_lag > 0) repeat (w_lag) @(negedge cfg_clk);
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        while (!wready) @(negedge cfg_clk);
        @(negedge cfg_clk);
        wvalid = 1'b0;
      end
    join
    while (!bvalid) @(negedge cfg_clk);
    repeat (b_lag) begin
      @(negedge cfg_clk);
      check(bvalid, "bvalid dropped before bready");
    end
    response = bresp;
    bready = 1'b1;
    @(negedge cfg_clk);
    bready = 1'b0;
    check(!bvalid, "bvalid still high after its handshake");
  endtask

  task automatic axi_read(input logic [15:0] address, input int r_lag,
                          output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge cfg_clk);
    data = rdata;
    response = rresp;
    repeat (r_lag) begin
      @(negedge cfg_clk);
      check(rvalid && rdata == data && rresp == response, "read response changed before rready");
    end
    rready = 1'b1;
    @(negedge cfg_clk);
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, response);
    check(response == OKAY, $sformatf("write of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, 0, data, response);
    check(data == expected && response == expected_response,
          $sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected, expected_response));
  endtask

  task automatic wait_parity(input int parity);
    @(negedge core_clk);
    while ((core_cycle % 2) != parity) @(negedge core_clk);
  endtask

  task automatic hardware_reset(input int length, input int parity);
    @(negedge core_clk);
    while ((core_cycle % 2) != parity) @(negedge core_clk);
    rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int limit = 2000;
    while (!ready && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    check(ready, "ready never rose");
  endtask

  // RESET VALUES
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
  } reset_value_t;

  reset_value_t reset_table[] = '{
    '{16'h000, 32'h0}, '{16'h008, 32'h0}, '{16'h00C, 32'h0},
    '{16'h010, 32'h02000001}, '{16'h014, 32'h0}, '{16'h018, 32'h02000002}, '{16'h01C, 32'h0},
    '{16'h020, 32'h0A000001}, '{16'h024, 32'h0A000002}, '{16'h028, 32'h0}, '{16'h02C, 32'h1A},
    '{16'h030, 32'hC000}, '{16'h034, 32'h100}, '{16'h038, 32'h200}, '{16'h03C, 32'h1234},
    '{16'h040, 32'h0}, '{16'h044, 32'h0}, '{16'h048, 32'd1024}, '{16'h050, 32'd8},
    '{16'h054, 32'hC1C1}, '{16'h058, 32'd1024}, '{16'h05C, 32'd5}, '{16'h060, 32'd40},
    '{16'h064, 32'd400}, '{16'h068, 32'd100}, '{16'h06C, 32'd400000}, '{16'h070, 32'd64},
    '{16'h074, 32'd1758}, '{16'h078, 32'd7}, '{16'h0C0, 32'h0},
    '{16'h0C8, 32'h0}, '{16'h0CC, 32'h0}, '{16'h0D0, 32'h0}, '{16'h0D4, 32'h0}, '{16'h0D8, 32'h0}
  };

  task automatic test_reset_values();
    foreach (reset_table[i]) begin
      expect_read(reset_table[i].address, reset_table[i].value, OKAY);
    end
    for (int n = 0; n < 16; n++) begin
      expect_read(16'h080 + 16'(4 * n), 32'h0, OKAY);
    end
    for (int n = 0; n < 11; n++) begin
      expect_read(16'h100 + 16'(4 * n), 32'h0, OKAY);
    end
    expect_read(16'h004, 32'h5, OKAY);
    // a QP_RATE0 read always fetches, so its reset value is never read
    expect_read(16'h0C4, rate_pattern(0)[31:0], OKAY);
    $display("reset values: %0d registers", reset_table.size() + 27 + 1);
  endtask

  // BYTE STROBES AND CHANNEL ORDER
  task automatic test_strobes_and_order();
    logic [1:0] response;
    axi_write(16'h020, 32'hAABBCCDD, 4'b0101, 0, 0, response);
    expect_read(16'h020, 32'h0ABB00DD, OKAY);
    axi_write(16'h020, 32'h11223344, 4'b1010, 0, 0, response);
    expect_read(16'h020, 32'h11BB33DD, OKAY);
    axi_write(16'h028, 32'hFFFFFFFF, 4'b1111, 0, 0, response);
    expect_read(16'h028, 32'h00017FFF, OKAY);
    axi_write(16'h048, 32'h00000FFF, 4'b0001, 0, 0, response);
    expect_read(16'h048, 32'h000004FC, OKAY);

    for (int lag = -4; lag <= 4; lag++) begin
      axi_write(16'h03C, 32'h5000 + lag, 4'hF, lag, lag & 3, response);
      check(response == OKAY, $sformatf("write with w lag %0d answered %0d", lag, response));
      expect_read(16'h03C, 32'h5000 + lag, OKAY);
    end
    begin
      logic [31:0] data;
      axi_read(16'h03C, 6, data, response);
      check(data == 32'h5004, "read with a late rready");
    end
    $display("strobes and order: byte merges, aw before and after w, held B and R");
  endtask

  // SLVERR CASES
  task automatic test_errors();
    logic [1:0] response;
    expect_read(16'h04C, 32'h0, SLVERR);
    expect_read(16'h0DC, 32'h0, SLVERR);
    expect_read(16'h12C, 32'h0, SLVERR);
    expect_read(16'h8000, 32'h0, SLVERR);
    axi_write(16'h04C, 32'h1, 4'hF, 0, 0, response);
    check(response == SLVERR, "write to an unmapped address not SLVERR");
    axi_write(16'h1FC, 32'h1, 4'hF, 0, 0, response);
    check(response == SLVERR, "write to an unmapped counter address not SLVERR");

    axi_write(16'h004, 32'hFFFFFFFF, 4'hF, 0, 0, response);
    check(response == OKAY, "write to STATUS not ignored with OKAY");
    expect_read(16'h004, 32'h5, OKAY);

    write_ok(16'h048, 32'd2048);
    axi_write(16'h048, 32'd0, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH 0 accepted");
    axi_write(16'h048, 32'd4100, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH 4100 accepted");
    // Bits 31:13 lie outside the field, so the range check must not see them.
    axi_write(16'h048, 32'h00002400, 4'hF, 0, 0, response);
    check(response == OKAY, $sformatf("PAYLOAD_LENGTH 1024 with bit 13 set answered %0d", response));
    expect_read(16'h048, 32'd1024, OKAY);
    axi_write(16'h048, 32'hFFFFF000, 4'hF, 0, 0, response);
    check(response == OKAY, $sformatf("PAYLOAD_LENGTH 4096 with bits 31:13 set answered %0d", response));
    expect_read(16'h048, 32'd4096, OKAY);
    axi_write(16'h048, 32'h00002000, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH 0 with bit 13 set accepted");
    expect_read(16'h048, 32'd4096, OKAY);
    write_ok(16'h048, 32'd4096);
    write_ok(16'h048, 32'd4);
    expect_read(16'h048, 32'd4, OKAY);

    write_ok(16'h000, 32'h1);
    axi_write(16'h048, 32'd512, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH write accepted while enabled");
    write_ok(16'h000, 32'h0);
    scheduler_idle = 1'b0;
    repeat (4) @(negedge core_clk);
    axi_write(16'h048, 32'd512, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH write accepted with a grant in flight");
    scheduler_idle = 1'b1;
    tx_idle = 1'b0;
    repeat (4) @(negedge core_clk);
    axi_write(16'h048, 32'd512, 4'hF, 0, 0, response);
    check(response == SLVERR, "PAYLOAD_LENGTH write accepted with a frame open");
    tx_idle = 1'b1;
    repeat (4) @(negedge core_clk);
    expect_read(16'h048, 32'd4, OKAY);
    write_ok(16'h048, 32'd1024);
    $display("errors: unmapped, read-only, PAYLOAD_LENGTH range and bits 31:13, enable and TX busy");
  endtask

  // COUNTERS AT BOTH PHASES
  task automatic test_counters();
    logic [31:0] data;
    logic [1:0] response;
    for (int parity = 0; parity < 2; parity++) begin
      for (int n = 0; n < 3; n++) begin
        wait_parity(parity);
        frame_seen = 1'b1;
        @(negedge core_clk);
        frame_seen = 1'b0;
      end
    end
    @(negedge core_clk);
    frame_seen = 1'b1;
    repeat (10) @(negedge core_clk);
    frame_seen = 1'b0;
    event_valid = 1'b1;
    event_kind = EVENT_ACK;
    @(negedge core_clk);
    event_kind = EVENT_NAK;
    @(negedge core_clk);
    @(negedge core_clk);
    event_kind = EVENT_CNP;
    repeat (3) @(negedge core_clk);
    event_valid = 1'b0;
    frame_dropped = 1'b1;
    repeat (4) @(negedge core_clk);
    frame_dropped = 1'b0;
    stale_ack = 4'b1111;
    @(negedge core_clk);
    stale_ack = 4'b0101;
    @(negedge core_clk);
    stale_ack = 4'b0000;
    event_dropped = 1'b1;
    repeat (6) @(negedge core_clk);
    event_dropped = 1'b0;
    tx_packet = 1'b1;
    repeat (7) @(negedge core_clk);
    tx_packet = 1'b0;
    tx_resent = 1'b1;
    repeat (8) @(negedge core_clk);
    tx_resent = 1'b0;
    timeout = 4'b0011;
    repeat (3) @(negedge core_clk);
    timeout = 4'b0000;
    qp_stopped = 4'b1001;
    @(negedge core_clk);
    qp_stopped = 4'b0000;
    repeat (4) @(negedge core_clk);
    begin
      int expected[11] = '{16, 1, 2, 3, 4, 6, 6, 7, 8, 6, 2};
      for (int i = 0; i < 11; i++) begin
        axi_read(16'h100 + 16'(4 * i), 0, data, response);
        check(data == expected[i] && response == OKAY,
              $sformatf("counter 0x%03h is %0d, expected %0d", 16'h100 + 4 * i, data, expected[i]));
      end
    end
    $display("counters: one-cycle pulses at both cfg_clk phases and back to back");
  endtask

  // W1C AND IRQ
  int clear_edge;
  logic clear_done_seen;

  always @(posedge core_clk) begin
    clear_done_seen <= irq_clear_done;
    if (irq_clear_done != clear_done_seen) clear_edge = core_cycle;
  end

  int pulse_edge;

  task automatic test_irq();
    logic [1:0] response;
    logic [31:0] data;
    expect_read(16'h008, 32'h7, OKAY);
    check(!irq, "irq high with every enable clear");
    write_ok(16'h00C, 32'h4);
    repeat (2) @(negedge cfg_clk);
    check(irq, "irq low with RX drop status and enable set");
    write_ok(16'h008, 32'h4);
    repeat (2) @(negedge cfg_clk);
    check(!irq, "irq high after W1C of its only status bit");
    expect_read(16'h008, 32'h3, OKAY);
    axi_write(16'h008, 32'h3, 4'b0000, 0, 0, response);
    expect_read(16'h008, 32'h3, OKAY);
    write_ok(16'h008, 32'h3);
    expect_read(16'h008, 32'h0, OKAY);

    // event in each core cycle around the clear
    for (int offset = 0; offset < 10; offset++) begin
      fork
        begin
          axi_write(16'h008, 32'h4, 4'hF, 0, 0, response);
        end
        begin
          repeat (offset) @(negedge core_clk);
          frame_dropped = 1'b1;
          @(posedge core_clk);
          pulse_edge = core_cycle + 1;
          @(negedge core_clk);
          frame_dropped = 1'b0;
        end
      join
      repeat (4) @(negedge core_clk);
      axi_read(16'h008, 0, data, response);
      // the pulse sets status at pulse_edge + 1; the clear acts at clear_edge
      if (pulse_edge + 1 >= clear_edge) begin
        check(data[2], $sformatf("offset %0d: event at edge %0d lost to a clear at edge %0d", offset, pulse_edge, clear_edge));
      end else begin
        check(!data[2], $sformatf("offset %0d: event at edge %0d survived a later clear at edge %0d", offset, pulse_edge, clear_edge));
      end
      write_ok(16'h008, 32'h4);
    end
    write_ok(16'h00C, 32'h0);
    $display("irq: level, W1C, strobe-less write, event at each cycle around a clear");
  endtask

  // QP STATE FETCH
  task automatic test_fetch();
    logic [31:0] data;
    logic [1:0] response;
    int qps[] = '{0, 5, 130, 255, 258, 511};
    foreach (qps[i]) begin
      rate_delay = 2 + i;
      track_delay = 9 - i;
      write_ok(16'h0C0, 32'(qps[i]));
      axi_read(16'h0C4, 0, data, response);
      check(response == OKAY && data == rate_pattern(qps[i])[31:0],
            $sformatf("QP_RATE0 of QP %0d gave 0x%08h/%0d", qps[i], data, response));
      check(core_cycle > rate_answer_cycle && core_cycle > track_answer_cycle, "R answered before the fetch ended");
      for (int w = 1; w < 4; w++) begin
        expect_read(16'h0C4 + 16'(4 * w), rate_pattern(qps[i])[32*w +: 32], OKAY);
      end
      expect_read(16'h0D4, track_pattern(qps[i])[31:0], OKAY);
      expect_read(16'h0D8, track_pattern(qps[i])[63:32], OKAY);
    end

    // R stays low while the banks hold the fetch
    stub_hold = 1'b1;
    write_ok(16'h0C0, 32'd77);
    fork
      begin
        axi_read(16'h0C4, 0, data, response);
      end
      begin
        repeat (40) @(negedge cfg_clk);
        check(!rvalid, "R answered while the fetch was held");
        stub_hold = 1'b0;
      end
    join
    check(response == OKAY && data == rate_pattern(77)[31:0], "held fetch answered wrongly");

    // QP_SELECT write in flight with the fetch
    write_ok(16'h0C0, 32'd9);
    fork
      begin
        axi_read(16'h0C4, 0, data, response);
      end
      begin
        write_ok(16'h0C0, 32'd10);
      end
    join
    check(data == rate_pattern(9)[31:0] || data == rate_pattern(10)[31:0], "fetch with a QP_SELECT write gave another QP");
    $display("fetch: six QPs, held fetch, QP_SELECT write beside the read");
  endtask

  // TIME BASE
  task automatic test_time_base();
    logic [31:0] data;
    logic [1:0] response;
    int lag;
    write_ok(16'h07C, 32'h00FFFFF0);
    axi_read(16'h07C, 0, data, response);
    lag = int'(data) - 32'h00FFFFF0;
    check(lag > 0 && lag < 20, $sformatf("TIME_BASE read %0h after load", data));
    repeat (20) @(negedge core_clk);
    axi_read(16'h07C, 0, data, response);
    check(data < 32'h40, $sformatf("TIME_BASE did not wrap at 24 bits: %0h", data));
    axi_write(16'h07C, 32'hAB0000, 4'b0100, 0, 0, response);
    axi_read(16'h07C, 0, data, response);
    check(data[23:16] == 8'hAB, "TIME_BASE byte write not merged");
    $display("time base: load, 24-bit wrap, byte write");
  endtask

  // SOFT RESET
  task automatic test_soft_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] rate_read;
    logic [1:0] rate_response;
    write_ok(16'h024, 32'hC0A80001);
    write_ok(16'h000, 32'h1);
    stop_cycle = -1;
    abort_cycle = -1;
    core_reset_cycle = -1;

    // a fetch held by the banks, then the soft_reset reset with a frame open
    stub_hold = 1'b1;
    tx_idle = 1'b0;
    fork
      begin
        axi_read(16'h0C4, 0, rate_read, rate_response);
      end
      begin
        repeat (4) @(negedge cfg_clk);
        write_ok(16'h000, 32'h3);
        // the held fetch keeps the read channel, so STATUS is not read here
        repeat (30) @(negedge core_clk);
        check(soft_reset_busy && !ready, "soft_reset reset not busy");
        check(core_reset_cycle < 0, "core reset before the open frame ended");
        check(abort_cycle < 0, "fetch aborted before the open frame ended");
        check(stop_cycle >= 0, "builder not stopped");
        check(!grant_enable, "grants enabled during a soft_reset reset");
        tx_idle = 1'b1;
      end
    join
    check(rate_response == SLVERR && rate_read == 0, "fetch cut by a soft_reset reset not answered SLVERR");
    check(abort_cycle > stop_cycle && core_reset_cycle > abort_cycle, "soft_reset reset steps out of order");
    stub_hold = 1'b0;

    axi_write(16'h07C, 32'h1, 4'hF, 0, 0, response);
    check(response == SLVERR, "TIME_BASE write accepted during the soft_reset reset");
    axi_read(16'h0C4, 0, data, response);
    check(response == SLVERR, "QP_RATE0 read accepted during the soft_reset reset");
    axi_write(16'h008, 32'h7, 4'hF, 0, 0, response);
    check(response == SLVERR, "IRQ_STATUS write accepted during the soft_reset reset");

    // first access after ready
    while (!ready) @(negedge cfg_clk);
    write_ok(16'h0C0, 32'd3);
    axi_read(16'h0C4, 0, data, response);
    check(response == OKAY && data == rate_pattern(3)[31:0], "first fetch after the soft_reset reset failed");
    expect_read(16'h024, 32'hC0A80001, OKAY);
    expect_read(16'h000, 32'h1, OKAY);
    expect_read(16'h100, 32'h0, OKAY);
    check(grant_enable, "grants not enabled again after the soft_reset reset");
    write_ok(16'h000, 32'h0);
    $display("soft reset: order, SLVERR of the cut fetch and of core accesses, registers kept");
  endtask

  // HARDWARE RESET
  task automatic test_hardware_reset();
    logic [31:0] data;
    logic [1:0] response;
    for (int parity = 0; parity < 2; parity++) begin
      write_ok(16'h024, 32'h01020304);
      write_ok(16'h000, 32'h1);
      // a fetch held in flight across the reset must not restart after it
      stub_hold = 1'b1;
      write_ok(16'h0C0, 32'd6);
      araddr = 16'h0C4;
      arvalid = 1'b1;
      while (!arready) @(negedge cfg_clk);
      @(negedge cfg_clk);
      arvalid = 1'b0;
      repeat (6) @(negedge core_clk);
      hardware_reset(2, parity);
      stub_hold = 1'b0;
      @(negedge core_clk);
      while (reset_regs) @(negedge core_clk);
      // first cfg_clk cycle after the branch falls
      check(!rvalid, "R response survived a hardware reset");
      awaddr = 16'h024;
      wdata = 32'h0A0B0C0D;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
      while (!(awready && wready)) @(negedge cfg_clk);
      @(negedge cfg_clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      while (!bvalid) @(negedge cfg_clk);
      check(bresp == OKAY, "first write after a hardware reset failed");
      bready = 1'b1;
      @(negedge cfg_clk);
      bready = 1'b0;
      expect_read(16'h000, 32'h0, OKAY);
      axi_read(16'h0C4, 0, data, response);
      check(response == SLVERR, "QP_RATE0 read accepted before ready");
      check(state_valid == '0 && state_track_valid == '0, "fetch restarted after a hardware reset");
      wait_ready();
      expect_read(16'h024, 32'h0A0B0C0D, OKAY);
      expect_read(16'h048, 32'd1024, OKAY);
      write_ok(16'h024, 32'h0A000002);
    end
    $display("hardware reset: 2-cycle rst_n at both phases, first access after it, no stale fetch");
  endtask

  // RESETS IN EACH CYCLE OF A FETCH
  // A fetch is answered 12 core cycles after it starts. A reset lands in
  // each cycle from the AR handshake to past the answer; afterwards no fetch
  // may restart and the next fetch must return the right words.
  task automatic test_reset_during_fetch(input bit soft_reset);
    logic [31:0] data;
    logic [1:0] response;
    string kind;
    kind = soft_reset ? "soft" : "hardware";
    rate_delay = 12;
    track_delay = 12;
    for (int offset = 0; offset < 24; offset++) begin
      write_ok(16'h0C0, 32'(offset + 100));
      // an extra fetch on odd offsets puts the request toggle at both values
      if (offset % 2 == 1) begin
        expect_read(16'h0C4, rate_pattern(offset + 100)[31:0], OKAY);
      end
      fork
        begin
          if (soft_reset) begin
            axi_read(16'h0C4, 0, data, response);
            check((response == OKAY && data == rate_pattern(offset + 100)[31:0]) || (response == SLVERR && data == 0),
                  $sformatf("soft_reset reset at offset %0d: fetch answered 0x%08h/%0d", offset, data, response));
          end else begin
            @(negedge cfg_clk);
            araddr = 16'h0C4;
            arvalid = 1'b1;
            while (!arready) @(negedge cfg_clk);
            @(negedge cfg_clk);
            arvalid = 1'b0;
          end
        end
        begin
          @(negedge cfg_clk);
          while (!(arvalid && arready)) @(negedge cfg_clk);
          repeat (offset) @(negedge core_clk);
          if (soft_reset) begin
            // the CTRL write waits for no read, so the soft_reset reset starts here
            write_ok(16'h000, 32'h2);
          end else begin
            hardware_reset(2, offset % 2);
          end
        end
      join
      if (!soft_reset) begin
        repeat (2) @(negedge cfg_clk);
        rready = 1'b1;
        while (reset_regs || !ready) @(negedge cfg_clk);
        rready = 1'b0;
      end
      wait_ready();
      repeat (4) @(negedge cfg_clk);
      check(state_valid == '0 && state_track_valid == '0, $sformatf("%s reset at offset %0d: fetch restarted", kind, offset));
      write_ok(16'h0C0, 32'd42);
      expect_read(16'h0C4, rate_pattern(42)[31:0], OKAY);
      expect_read(16'h0D8, track_pattern(42)[63:32], OKAY);
    end
    rate_delay = 5;
    track_delay = 9;
    $display("%s reset in each of 24 core cycles of a fetch: no restart, next fetch correct", kind);
  endtask

  // BOTH RESETS
  // A hardware reset at the minimum length while a soft reset waits in its
  // drain step, and a soft reset requested in the first cycle after it.
  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] response;
    tx_idle = 1'b0;
    write_ok(16'h000, 32'h2);
    repeat (20) @(negedge core_clk);
    check(soft_reset_busy, "soft reset not waiting in its drain step");
    hardware_reset(2, 0);
    tx_idle = 1'b1;
    while (!reset_regs) @(negedge core_clk);
    while (reset_regs) @(negedge core_clk);
    write_ok(16'h000, 32'h2);
    repeat (4) @(negedge core_clk);
    check(soft_reset_request && !ready, "soft reset requested right after a hardware reset not held");
    while (!soft_reset_busy) @(negedge core_clk);
    check(rate_init_done == '1, "soft reset started before the init ended");
    wait_ready();
    expect_read(16'h000, 32'h0, OKAY);
    write_ok(16'h0C0, 32'd300);
    expect_read(16'h0C4, rate_pattern(300)[31:0], OKAY);
    $display("both resets: hardware reset during a soft reset, soft reset right after a hardware reset");
  endtask

  // AXI WHILE IN RESET
  // After every cfg_clk edge that applied the reset, no ready or response
  // may be high.
  bit regs_reset_applied;
  bit reset_watch;

  always @(posedge cfg_clk) begin
    regs_reset_applied <= reset_regs;
  end

  always @(negedge cfg_clk) begin
    if (reset_watch && regs_reset_applied && (awready || wready || arready || bvalid || rvalid)) begin
      $display("FAIL core cycle %0d: AXI handshake open during reset", core_cycle);
      errors++;
    end
  end

  task automatic test_reset_blocks_axi();
    logic [31:0] data;
    logic [1:0] response;
    reset_watch = 1'b1;
    fork
      begin
        hardware_reset(6, 1);
      end
      begin
        repeat (3) @(negedge cfg_clk);
        arvalid = 1'b1;
        araddr = 16'h020;
        awvalid = 1'b1;
        awaddr = 16'h020;
        wvalid = 1'b1;
        wdata = 32'h12345678;
        wstrb = 4'hF;
        while (!reset_regs) @(negedge cfg_clk);
        while (reset_regs) @(negedge cfg_clk);
        arvalid = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    join
    reset_watch = 1'b0;
    wait_ready();
    expect_read(16'h020, 32'h0A000001, OKAY);
    $display("reset blocks AXI: no ready or response after a cfg_clk edge in reset");
  endtask

  // RESPONSES WHILE A RESET IS ON ITS WAY
  // An unanswered B or R response is withdrawn at the first cfg_clk edge
  // that samples rst_n low, before reset_regs applies.
  task automatic test_reset_withdraws_responses();
    for (int parity = 0; parity < 2; parity++) begin
      @(negedge cfg_clk);
      fork
        begin
          awaddr = 16'h024;
          wdata = 32'h05060708;
          wstrb = 4'hF;
          awvalid = 1'b1;
          wvalid = 1'b1;
          while (!(awready && wready)) @(negedge cfg_clk);
          @(negedge cfg_clk);
          awvalid = 1'b0;
          wvalid = 1'b0;
        end
        begin
          araddr = 16'h020;
          arvalid = 1'b1;
          while (!arready) @(negedge cfg_clk);
          @(negedge cfg_clk);
          arvalid = 1'b0;
        end
      join
      while (!(bvalid && rvalid)) @(negedge cfg_clk);
      repeat (2) @(negedge cfg_clk);
      check(bvalid && rvalid, "open responses dropped before their readies");
      wait_parity(parity);
      fork
        begin
          rst_n = 1'b0;
          repeat (2) @(negedge core_clk);
          rst_n = 1'b1;
        end
        begin
          @(posedge cfg_clk);
          @(negedge cfg_clk);
          check(!regs_reset_applied, "reset_regs already applied at the first edge of the reset");
          check(!bvalid && !rvalid, $sformatf("response still valid after the first edge of a reset (phase %0d)", parity));
        end
      join
      while (!reset_regs) @(negedge core_clk);
      while (reset_regs) @(negedge core_clk);
      wait_ready();
      expect_read(16'h024, 32'h0A000002, OKAY);
    end
    $display("reset withdraws responses: open B and R responses cleared at the first edge, at both phases");
  endtask

  initial begin
    // From a random start the first cfg_clk edge in reset withdraws any response.
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    check(!bvalid && !rvalid, "B or R response valid after the first cfg_clk edge in reset");
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    wait_ready();
    first_reset_done = 1'b1;
    test_reset_values();
    test_strobes_and_order();
    test_errors();
    test_counters();
    test_irq();
    test_fetch();
    test_time_base();
    test_soft_reset();
    test_hardware_reset();
    test_reset_during_fetch(1'b0);
    test_reset_during_fetch(1'b1);
    test_both_resets();
    test_reset_blocks_axi();
    test_reset_withdraws_responses();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
