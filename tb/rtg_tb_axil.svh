// AXI4-LITE MASTER

localparam int ORDER_TOGETHER = 0;
localparam int ORDER_ADDRESS_FIRST = 1;
localparam int ORDER_DATA_FIRST = 2;

int axil_timeout_cycles = 2000;
int axil_response_delay = 0;     // cfg_clk cycles before bready or rready rises

// Keeps the bench copy of every register for building and checking frames.
function automatic void mirror_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
  int index;
  logic [31:0] value;
  index = address[8:2];
  if (address >= 16'h200)
    return;
  value = register_value[index];
  for (int b = 0; b < 4; b++)
    if (strobe[b])
      value[8 * b +: 8] = data[8 * b +: 8];
  register_value[index] = value & register_mask[index];
endfunction

// Every handshake is sampled 50 ps ahead of a cfg_clk edge and driven 50 ps after it.
task automatic axil_write_full(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, output logic [1:0] response);
  bit address_done;
  bit data_done;
  bit address_now;
  bit data_now;
  int cycles;

  address_done = 0;
  data_done = 0;
  cycles = 0;
  @(cfg_drive_event);
  s_axil_bready = 0;
  if (order != ORDER_DATA_FIRST) begin
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
  end
  if (order != ORDER_ADDRESS_FIRST) begin
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
  end
  while (!(address_done && data_done)) begin
    @(cfg_sample_event);
    cycles++;
    address_now = s_axil_awvalid && s_axil_awready;
    data_now = s_axil_wvalid && s_axil_wready;
    @(cfg_drive_event);
    if (address_now) begin
      address_done = 1;
      s_axil_awvalid = 0;
      if (order == ORDER_ADDRESS_FIRST) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1;
      end
    end
    if (data_now) begin
      data_done = 1;
      s_axil_wvalid = 0;
      if (order == ORDER_DATA_FIRST) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1;
      end
    end
    if (cycles > axil_timeout_cycles) begin
      fail($sformatf("AXI write to 0x%03h got no awready or wready", address));
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      response = 2'b11;
      return;
    end
  end

  repeat (axil_response_delay)
    @(cfg_drive_event);
  s_axil_bready = 1;
  forever begin
    @(cfg_sample_event);
    cycles++;
    if (s_axil_bvalid)
      break;
    if (cycles > axil_timeout_cycles) begin
      fail($sformatf("AXI write to 0x%03h got no bvalid", address));
      @(cfg_drive_event);
      s_axil_bready = 0;
      response = 2'b11;
      return;
    end
  end
  response = s_axil_bresp;
  @(cfg_drive_event);
  s_axil_bready = 0;
  if (response == 2'b00)
    mirror_write(address, data, strobe);
endtask

task automatic axil_read_full(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
  int cycles;
  cycles = 0;
  @(cfg_drive_event);
  s_axil_rready = 0;
  s_axil_araddr = address;
  s_axil_arvalid = 1;
  forever begin
    @(cfg_sample_event);
    cycles++;
    if (s_axil_arready)
      break;
    if (cycles > axil_timeout_cycles) begin
      fail($sformatf("AXI read of 0x%03h got no arready", address));
      @(cfg_drive_event);
      s_axil_arvalid = 0;
      data = 0;
      response = 2'b11;
      return;
    end
  end
  @(cfg_drive_event);
  s_axil_arvalid = 0;

  repeat (axil_response_delay)
    @(cfg_drive_event);
  s_axil_rready = 1;
  forever begin
    @(cfg_sample_event);
    cycles++;
    if (s_axil_rvalid)
      break;
    if (cycles > axil_timeout_cycles) begin
      fail($sformatf("AXI read of 0x%03h got no rvalid", address));
      @(cfg_drive_event);
      s_axil_rready = 0;
      data = 0;
      response = 2'b11;
      return;
    end
  end
  data = s_axil_rdata;
  response = s_axil_rresp;
  @(cfg_drive_event);
  s_axil_rready = 0;
endtask

// AXI4-LITE RESPONSE RULES

logic axil_bvalid_held;
logic [1:0] axil_bresp_held;
logic axil_rvalid_held;
logic [31:0] axil_rdata_held;
logic [1:0] axil_rresp_held;
bit axil_monitor_enable;

always @(posedge cfg_clk) begin
  if (axil_monitor_enable && rst_n) begin
    if (axil_bvalid_held && (!s_axil_bvalid || s_axil_bresp !== axil_bresp_held))
      fail("bvalid or bresp changed before bready");
    if (axil_rvalid_held && (!s_axil_rvalid || s_axil_rdata !== axil_rdata_held || s_axil_rresp !== axil_rresp_held))
      fail("rvalid, rdata or rresp changed before rready");
  end
  axil_bvalid_held = s_axil_bvalid && !s_axil_bready;
  axil_bresp_held = s_axil_bresp;
  axil_rvalid_held = s_axil_rvalid && !s_axil_rready;
  axil_rdata_held = s_axil_rdata;
  axil_rresp_held = s_axil_rresp;
end

// Expects OKAY.
task automatic write_register(input logic [15:0] address, input logic [31:0] data);
  logic [1:0] response;
  axil_write_full(address, data, 4'hF, ORDER_TOGETHER, response);
  if (response != 2'b00)
    fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
endtask

task automatic read_register(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;
  axil_read_full(address, data, response);
  if (response != 2'b00)
    fail($sformatf("read of 0x%03h answered %0d", address, response));
endtask

task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  read_register(address, data);
  if (data !== expected)
    fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

// QP STATE FETCH

logic [127:0] fetched_rate;
logic [63:0] fetched_track;

task automatic fetch_qp_state(input int qp);
  logic [31:0] data;
  write_register(REG_QP_SELECT, 32'(qp));
  read_register(REG_QP_RATE0, data);
  fetched_rate[31:0] = data;
  read_register(REG_QP_RATE1, data);
  fetched_rate[63:32] = data;
  read_register(REG_QP_RATE2, data);
  fetched_rate[95:64] = data;
  read_register(REG_QP_RATE3, data);
  fetched_rate[127:96] = data;
  read_register(REG_QP_TRACK0, data);
  fetched_track[31:0] = data;
  read_register(REG_QP_TRACK1, data);
  fetched_track[63:32] = data;
endtask
