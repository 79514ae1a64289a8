// REGISTER TABLE

localparam int ACCESS_NONE = 0;
localparam int ACCESS_RW = 1;
localparam int ACCESS_RO = 2;
localparam int ACCESS_W1C = 3;

int register_access [128];

task automatic define_register(input logic [15:0] address, input int access, input logic [31:0] reset_value,
                               input logic [31:0] mask);
  register_access[address >> 2] = access;
  register_reset[address >> 2] = reset_value;
  register_mask[address >> 2] = mask;
  register_value[address >> 2] = reset_value;
endtask

task automatic init_register_table();
  for (int i = 0; i < 128; i++) begin
    register_access[i] = ACCESS_NONE;
    register_reset[i] = 0;
    register_mask[i] = 0;
    register_value[i] = 0;
  end
  define_register(REG_CTRL, ACCESS_RW, 0, 32'h1);
  define_register(REG_STATUS, ACCESS_RO, 0, 32'h7);
  define_register(REG_IRQ_STATUS, ACCESS_W1C, 0, 32'h7);
  define_register(REG_IRQ_ENABLE, ACCESS_RW, 0, 32'h7);
  define_register(REG_LOCAL_MAC_LOW, ACCESS_RW, 32'h02000001, 32'hFFFFFFFF);
  define_register(REG_LOCAL_MAC_HIGH, ACCESS_RW, 32'h0, 32'hFFFF);
  define_register(REG_PEER_MAC_LOW, ACCESS_RW, 32'h02000002, 32'hFFFFFFFF);
  define_register(REG_PEER_MAC_HIGH, ACCESS_RW, 32'h0, 32'hFFFF);
  define_register(REG_LOCAL_IP, ACCESS_RW, 32'h0A000001, 32'hFFFFFFFF);
  define_register(REG_PEER_IP, ACCESS_RW, 32'h0A000002, 32'hFFFFFFFF);
  define_register(REG_VLAN, ACCESS_RW, 0, 32'h17FFF);
  define_register(REG_DSCP, ACCESS_RW, 32'h1A, 32'h3F);
  define_register(REG_UDP_SOURCE, ACCESS_RW, 32'hC000, 32'hFE00);
  define_register(REG_LOCAL_QPN_BASE, ACCESS_RW, 32'h100, 32'hFFFFFF);
  define_register(REG_REMOTE_QPN_BASE, ACCESS_RW, 32'h200, 32'hFFFFFF);
  define_register(REG_RKEY, ACCESS_RW, 32'h1234, 32'hFFFFFFFF);
  define_register(REG_ADDRESS_BASE_LOW, ACCESS_RW, 0, 32'hFFFFFFFF);
  define_register(REG_ADDRESS_BASE_HIGH, ACCESS_RW, 0, 32'hFFFFFFFF);
  define_register(REG_PAYLOAD_LENGTH, ACCESS_RW, 1024, 32'h1FFC);
  define_register(REG_DCQCN_G, ACCESS_RW, 8, 32'hF);
  define_register(REG_DCQCN_PERIODS, ACCESS_RW, 32'hC1C1, 32'hFFFF);
  define_register(REG_DCQCN_BYTES, ACCESS_RW, 1024, 32'h7FF);
  define_register(REG_DCQCN_F, ACCESS_RW, 5, 32'h7);
  define_register(REG_RATE_AI, ACCESS_RW, 40, 32'h7FFFF);
  define_register(REG_RATE_HAI, ACCESS_RW, 400, 32'h7FFFF);
  define_register(REG_RATE_MIN, ACCESS_RW, 100, 32'h7FFFF);
  define_register(REG_RATE_MAX, ACCESS_RW, 400000, 32'h7FFFF);
  define_register(REG_WINDOW, ACCESS_RW, 64, 32'h3FF);
  define_register(REG_RETRY_TIMEOUT, ACCESS_RW, 1758, 32'hFFFF);
  define_register(REG_RETRY_LIMIT, ACCESS_RW, 7, 32'h7);
  define_register(REG_TIME_BASE, ACCESS_RW, 0, 32'hFFFFFF);
  for (int n = 0; n < 16; n++)
    define_register(REG_QP_ACTIVE0 + 16'(4 * n), ACCESS_RW, 0, 32'hFFFFFFFF);
  define_register(REG_QP_SELECT, ACCESS_RW, 0, 32'h1FF);
  for (int n = 0; n < 6; n++)
    define_register(REG_QP_RATE0 + 16'(4 * n), ACCESS_RO, 0, 32'hFFFFFFFF);
  for (int n = 0; n < 11; n++)
    define_register(REG_RX_FRAMES + 16'(4 * n), ACCESS_RO, 0, 32'hFFFFFFFF);
  allowed_length.delete();
  allowed_length.push_back(1024);
  allowed_tag[0] = 1;
  allowed_tag[1] = 0;
endtask

// BENCH SELF-CHECK

// CRC-32 check value of "123456789", then the committed PRBS and frame vectors.
task automatic check_bench_functions();
  logic [31:0] crc;
  string text;
  string line;
  int file;
  int count;
  int qp;
  int psn;
  int start_byte;
  int length_bytes;
  int vlan;
  int frame_length;
  int expected;
  int checked;
  logic [31:0] saved_vlan;

  text = "123456789";
  crc = 32'hFFFFFFFF;
  for (int i = 0; i < text.len(); i++)
    crc = crc32_byte(crc, text[i]);
  if (~crc !== 32'hCBF43926)
    fail($sformatf("bench CRC-32 of the check string is 0x%08h", ~crc));

  // PRBS
  file = $fopen("tests/cases/prbs_vectors.txt", "r");
  if (file == 0) begin
    fail("tests/cases/prbs_vectors.txt is missing");
    return;
  end
  count = $fgets(line, file);
  checked = 0;
  while (!$feof(file)) begin
    count = $fscanf(file, "%d %h %d", qp, psn, start_byte);
    if (count != 3)
      break;
    prbs_start(qp, 24'(psn), start_byte);
    for (int i = 0; i < 16; i++) begin
      count = $fscanf(file, "%h", expected);
      if (count != 1) begin
        fail("tests/cases/prbs_vectors.txt has a short line");
        break;
      end
      if (prbs_next_byte() !== 8'(expected)) begin
        fail($sformatf("bench PRBS of QP %0d PSN 0x%06h byte %0d differs from the vectors", qp, psn,
                       start_byte + i));
        break;
      end
    end
    checked++;
  end
  $fclose(file);
  if (checked != 5)
    fail($sformatf("tests/cases/prbs_vectors.txt gave %0d vectors, expected 5", checked));

  // Whole frames at the register reset values
  file = $fopen("tests/cases/tx_frame_vectors.txt", "r");
  if (file == 0) begin
    fail("tests/cases/tx_frame_vectors.txt is missing");
    return;
  end
  count = $fgets(line, file);
  checked = 0;
  saved_vlan = register_value[REG_VLAN >> 2];
  while (!$feof(file)) begin
    count = $fscanf(file, "%d %h %d %h %d", qp, psn, length_bytes, vlan, frame_length);
    if (count != 5)
      break;
    register_value[REG_VLAN >> 2] = 32'(vlan);
    build_tx_frame(qp, 24'(psn), length_bytes, vlan[16]);
    if (expected_length != frame_length)
      fail($sformatf("bench frame of QP %0d has %0d bytes, the vectors %0d", qp, expected_length, frame_length));
    for (int i = 0; i < frame_length; i++) begin
      count = $fscanf(file, "%h", expected);
      if (count != 1) begin
        fail("tests/cases/tx_frame_vectors.txt is short");
        break;
      end
      if (expected_bytes[i] !== 8'(expected)) begin
        fail($sformatf("bench frame of QP %0d byte %0d (%s) differs from the vectors", qp, i,
                       tx_field_name(i, vlan[16] ? 4 : 0, length_bytes)));
        break;
      end
    end
    checked++;
  end
  $fclose(file);
  register_value[REG_VLAN >> 2] = saved_vlan;
  if (checked != 3)
    fail($sformatf("tests/cases/tx_frame_vectors.txt gave %0d frames, expected 3", checked));
endtask

// COMMON STEPS

task automatic wait_core_cycles(input int cycles);
  repeat (cycles)
    @(posedge core_clk);
endtask

task automatic wait_cfg_cycles(input int cycles);
  repeat (cycles)
    @(posedge cfg_clk);
endtask

int reset_length_cycles = 16;     // core_clk cycles of rst_n low

// Hardware reset of the design, the bench peer and the register copy.
task automatic hardware_reset(input int cycles);
  @(core_drive_event);
  rst_n = 0;
  tx_monitor_enable = 0;
  axil_monitor_enable = 0;
  repeat (cycles)
    @(core_drive_event);
  rst_n = 1;
  for (int i = 0; i < 128; i++)
    register_value[i] = register_reset[i];
  allowed_length.delete();
  allowed_length.push_back(1024);
  allowed_tag[0] = 1;
  allowed_tag[1] = 0;
  reset_peer();
  for (int q = 0; q < NUM_QPS; q++)
    qp_ever_active[q] = 0;

  axil_monitor_enable = 1;

  // The reset tree reaches the builder up to 8 cycles after rst_n; beats until then belong to the cut frame.
  fork
    begin
      repeat (10)
        @(core_drive_event);
      tx_monitor_enable = 1;
    end
  join_none
endtask

task automatic wait_ready(input int limit_cycles);
  logic [31:0] data;
  longint start;
  start = core_cycle;
  do begin
    read_register(REG_STATUS, data);
    if (core_cycle - start > limit_cycles) begin
      fail($sformatf("STATUS.ready not set %0d cycles after reset", limit_cycles));
      return;
    end
  end while (!data[0]);
endtask

task automatic set_payload_length(input int length_bytes);
  write_register(REG_PAYLOAD_LENGTH, 32'(length_bytes));
  allowed_length.delete();
  allowed_length.push_back(length_bytes);
endtask

task automatic activate_qp(input int qp, input bit active);
  logic [31:0] value;
  value = register_value[(REG_QP_ACTIVE0 >> 2) + qp / 32];
  value[qp % 32] = active;
  if (active)
    qp_ever_active[qp] = 1;
  write_register(REG_QP_ACTIVE0 + 16'(4 * (qp / 32)), value);
endtask

task automatic activate_range(input int first, input int count);
  logic [31:0] words [16];
  for (int n = 0; n < 16; n++)
    words[n] = register_value[(REG_QP_ACTIVE0 >> 2) + n];
  for (int q = first; q < first + count; q++) begin
    words[q / 32][q % 32] = 1;
    qp_ever_active[q] = 1;
  end
  for (int n = 0; n < 16; n++)
    if (words[n] != register_value[(REG_QP_ACTIVE0 >> 2) + n])
      write_register(REG_QP_ACTIVE0 + 16'(4 * n), words[n]);
endtask

// Writes one QP_ACTIVE word as a whole.
task automatic set_active_word(input int word, input logic [31:0] value);
  for (int i = 0; i < 32; i++)
    if (value[i])
      qp_ever_active[32 * word + i] = 1;
  write_register(REG_QP_ACTIVE0 + 16'(4 * word), value);
endtask

task automatic deactivate_all();
  for (int n = 0; n < 16; n++)
    if (register_value[(REG_QP_ACTIVE0 >> 2) + n] != 0)
      write_register(REG_QP_ACTIVE0 + 16'(4 * n), 0);
endtask

task automatic set_enable(input bit enable);
  write_register(REG_CTRL, {31'd0, enable});
endtask

// Clears enable, waits for STATUS TX idle and for every peer response to reach the RX port.
task automatic stop_and_drain();
  logic [31:0] data;
  longint start;
  set_enable(0);
  start = core_cycle;
  do begin
    read_register(REG_STATUS, data);
    if (core_cycle - start > 20000) begin
      fail("STATUS.tx_idle not set 20000 cycles after enable was cleared");
      return;
    end
  end while (!data[2]);
  wait_core_cycles(8);
  while (rx_peer_queue.size() > 0 || rx_test_queue.size() > 0 || rx_sending.size() > 0)
    @(posedge core_clk);
  wait_core_cycles(64);
endtask

task automatic expect_counter(input logic [15:0] address, input longint expected, input string name);
  logic [31:0] data;
  read_register(address, data);
  if (data !== 32'(expected))
    fail($sformatf("counter %s reads %0d, expected %0d", name, data, expected));
endtask

task automatic check_rx_counters();
  expect_counter(REG_RX_FRAMES, expected_rx_frames, "RX_FRAMES");
  expect_counter(REG_RX_ACKS, expected_rx_acks, "RX_ACKS");
  expect_counter(REG_RX_NAKS, expected_rx_naks, "RX_NAKS");
  expect_counter(REG_RX_CNPS, expected_rx_cnps, "RX_CNPS");
  expect_counter(REG_RX_DROPPED, expected_rx_dropped, "RX_DROPPED");
endtask

task automatic check_tx_counters();
  expect_counter(REG_TX_PACKETS, tx_frames_seen, "TX_PACKETS");
  expect_counter(REG_TX_RESENT, tx_resent_seen, "TX_RESENT");
endtask

// Every packet that the requester sent has reached the responder in order.
task automatic check_peer_complete(input int first, input int count);
  for (int q = first; q < first + count; q++)
    if (!peer_silent[q] && peer_expected[q] != sent_next[q])
      fail($sformatf("QP %0d: responder expects PSN 0x%06h, requester's next new PSN is 0x%06h", q,
                     peer_expected[q], sent_next[q]));
endtask

task automatic clear_counter_expectations();
  expected_rx_frames = 0;
  expected_rx_acks = 0;
  expected_rx_naks = 0;
  expected_rx_cnps = 0;
  expected_rx_dropped = 0;
  tx_frames_seen = 0;
  tx_resent_seen = 0;
endtask

// The parser discards up to the first tlast later a reset, so one frame is sent to be lost.
task automatic send_flush_frame();
  rx_frame frame;
  frame = new_rx_frame(KIND_ACK, 0, 0);
  frame.data[0] = 8'hFF;
  frame.discarded = 1;
  frame.accepted = 0;
  queue_test_frame(frame);
  wait_rx_idle();
endtask

task automatic start_run(input int reset_cycles);
  clear_counter_expectations();
  hardware_reset(reset_cycles);
  wait_ready(2000);
  send_flush_frame();
endtask

function automatic rx_frame new_rx_frame(input int kind, input int qp, input logic [23:0] psn);
  rx_frame frame;
  frame = new;
  build_rx_frame(frame, kind, qp, psn, kind == KIND_NAK ? 8'h60 : 8'h00);
  frame.idle_before = 0;
  frame.stall_beat = -1;
  frame.due_cycle = 0;
  return frame;
endfunction

task automatic wait_rx_idle();
  while (rx_test_queue.size() > 0 || rx_sending.size() > 0)
    @(posedge core_clk);
endtask

// RATE WORD FIELDS

function automatic int field_current_rate(input logic [127:0] word);
  return int'(word[127:109]);
endfunction

function automatic int field_target_rate(input logic [127:0] word);
  return int'(word[108:90]);
endfunction

function automatic int field_alpha(input logic [127:0] word);
  return int'(word[89:80]);
endfunction

// WORKLOAD

task automatic run_workload();
  int qp_count;
  int length_bytes;
  int frame_bytes;
  real percent;
  int qps [64];
  logic [31:0] words [16];
  longint fewest;
  longint most;
  qp_count = 64;
  length_bytes = 4096;
  frame_bytes = 74 + length_bytes;
  tready_mode = 0;
  watchdog_cycles = 80000;
  start_run(reset_length_cycles);
  set_payload_length(length_bytes);

  // Four QPs in each group of 32, every residue of the bank split
  for (int n = 0; n < 16; n++)
    words[n] = 0;
  for (int i = 0; i < qp_count; i++) begin
    qps[i] = 8 * i + i % 8;
    words[qps[i] / 32][qps[i] % 32] = 1;
  end
  for (int n = 0; n < 16; n++)
    set_active_word(n, words[n]);
  set_enable(1);
  window_start_cycle = core_cycle + 5000;
  window_end_cycle = window_start_cycle + 30000;
  $display("workload: %0d QPs (8i + i mod 8) at RATE_MAX %0d Mb/s, payload %0d bytes, frame %0d bytes (%0d beats), tready high",
           qp_count, register_value[REG_RATE_MAX >> 2], length_bytes, frame_bytes, (frame_bytes + 63) / 64);

  // Rate state stays at RATE_MAX with no CNP
  while (core_cycle < window_end_cycle) begin
    wait_core_cycles(6000);
    fetch_qp_state(7);
    if (field_current_rate(fetched_rate) != int'(register_value[REG_RATE_MAX >> 2]))
      fail($sformatf("QP 7 current rate %0d with no CNP", field_current_rate(fetched_rate)));
  end
  percent = 100.0 * real'(window_beats) / real'(window_end_cycle - window_start_cycle);
  $display("workload window: cycles %0d to %0d, %0d beats", window_start_cycle, window_end_cycle, window_beats);
  $display("FIGURE tx_beat_pct %0.2f", percent);
  if (percent < 99.0)
    fail($sformatf("tx_beat_pct %0.2f is below 99.0", percent));

  stop_and_drain();
  check_peer_complete(0, NUM_QPS);
  check_tx_counters();
  check_rx_counters();

  // Round-robin share: every QP is always eligible, so no QP falls more than one round behind another
  fewest = qp_tx_count[qps[0]];
  most = qp_tx_count[qps[0]];
  for (int i = 0; i < qp_count; i++) begin
    if (qp_tx_count[qps[i]] == 0)
      fail($sformatf("QP %0d sent nothing in the workload", qps[i]));
    if (qp_tx_count[qps[i]] < fewest)
      fewest = qp_tx_count[qps[i]];
    if (qp_tx_count[qps[i]] > most)
      most = qp_tx_count[qps[i]];
  end
  $display("workload: %0d to %0d packets per QP", fewest, most);
  if (most - fewest > 2)
    fail($sformatf("round-robin share: QPs sent from %0d to %0d packets", fewest, most));
endtask

// CNP AND DCQCN

typedef struct {
  int current_rate;
  int target_rate;
  int alpha;
  int cycles_per_byte;
  int packet_count;
  bit gap_stale;
  int rate_timer;
  int alpha_timer;
  int timer_stage;
  int byte_stage;
} rate_state_t;

function automatic rate_state_t unpack_rate(input logic [127:0] word);
  rate_state_t state;
  state.current_rate = int'(word[127:109]);
  state.target_rate = int'(word[108:90]);
  state.alpha = int'(word[89:80]);
  state.cycles_per_byte = int'(word[55:34]);
  state.packet_count = int'(word[33:23]);
  state.gap_stale = word[22];
  state.rate_timer = int'(word[21:14]);
  state.alpha_timer = int'(word[13:6]);
  state.timer_stage = int'(word[5:3]);
  state.byte_stage = int'(word[2:0]);
  return state;
endfunction

function automatic int config_field(input logic [15:0] address, input int low, input int width);
  return int'((register_value[address >> 2] >> low) & ((32'd1 << width) - 1));
endfunction

function automatic int reciprocal(input int rate);
  longint value;
  value = (64'd7200 << 15) / longint'(rate);
  return (value > 64'h3FFFFF) ? 32'h3FFFFF : int'(value);
endfunction

function automatic int frame_gap(input int cycles_per_byte, input int frame_bytes);
  return int'((longint'(frame_bytes) * longint'(cycles_per_byte) + 64'd16384) >> 15);
endfunction

// Cut of the specification's arithmetic.
function automatic rate_state_t dcqcn_cut(input rate_state_t state);
  rate_state_t next;
  longint scale;
  longint scaled;
  int g;
  int index;
  g = config_field(REG_DCQCN_G, 0, 4);
  next = state;
  next.current_rate = int'((longint'(state.current_rate) * longint'(2048 - state.alpha)) >> 11);
  if (next.current_rate < config_field(REG_RATE_MIN, 0, 19)) begin
    next.current_rate = config_field(REG_RATE_MIN, 0, 19);
    next.gap_stale = 1;
  end
  next.target_rate = state.current_rate;
  next.alpha = state.alpha - (state.alpha >> g) + (1024 >> g);
  if (next.alpha > 1023)
    next.alpha = 1023;
  index = state.alpha >> 3;
  scale = longint'($rtoi(4096.0 * 2048.0 / real'(2048 - (8 * index + 4)) + 0.5));
  scaled = (longint'(state.cycles_per_byte) * scale + 2048) >> 12;
  next.cycles_per_byte = (scaled > 64'h3FFFFF) ? 32'h3FFFFF : int'(scaled);
  next.packet_count = 0;
  next.rate_timer = 0;
  next.alpha_timer = 0;
  next.timer_stage = 0;
  next.byte_stage = 0;
  return next;
endfunction

// Sweep visit of a QP that sends nothing. The gap write is left to the caller.
function automatic rate_state_t dcqcn_idle_visit(input rate_state_t state);
  rate_state_t next;
  int rate_period;
  int alpha_period;
  int g;
  int stages;
  int maximum;
  bit expired;
  next = state;
  rate_period = config_field(REG_DCQCN_PERIODS, 0, 8);
  alpha_period = config_field(REG_DCQCN_PERIODS, 8, 8);
  g = config_field(REG_DCQCN_G, 0, 4);
  stages = config_field(REG_DCQCN_F, 0, 3);
  maximum = config_field(REG_RATE_MAX, 0, 19);
  expired = 0;
  if (state.rate_timer + 1 >= rate_period) begin
    next.rate_timer = 0;
    next.timer_stage = (state.timer_stage < 7) ? state.timer_stage + 1 : 7;
    expired = 1;
  end else
    next.rate_timer = state.rate_timer + 1;
  if (state.alpha_timer + 1 >= alpha_period) begin
    next.alpha_timer = 0;
    next.alpha = state.alpha - (state.alpha >> g);
  end else
    next.alpha_timer = state.alpha_timer + 1;
  if (state.packet_count >= config_field(REG_DCQCN_BYTES, 0, 11)) begin
    next.packet_count = 0;
    next.byte_stage = (state.byte_stage < 7) ? state.byte_stage + 1 : 7;
    expired = 1;
  end
  if (expired) begin
    if (next.timer_stage < stages && next.byte_stage < stages)
      next.target_rate = (next.target_rate < maximum) ? next.target_rate : maximum;
    else if (next.timer_stage >= stages && next.byte_stage >= stages)
      next.target_rate = (next.target_rate + config_field(REG_RATE_HAI, 0, 19) < maximum)
                         ? next.target_rate + config_field(REG_RATE_HAI, 0, 19) : maximum;
    else
      next.target_rate = (next.target_rate + config_field(REG_RATE_AI, 0, 19) < maximum)
                         ? next.target_rate + config_field(REG_RATE_AI, 0, 19) : maximum;
    next.current_rate = (next.current_rate + next.target_rate) >> 1;
    if (next.current_rate > maximum)
      next.current_rate = maximum;
    if (next.current_rate != state.current_rate)
      next.gap_stale = 1;
  end
  return next;
endfunction

function automatic string rate_text(input rate_state_t state);
  return $sformatf("Rc %0d Rt %0d alpha %0d cpb %0d count %0d stale %0d timers %0d/%0d stages %0d/%0d",
                   state.current_rate, state.target_rate, state.alpha, state.cycles_per_byte,
                   state.packet_count, state.gap_stale, state.rate_timer, state.alpha_timer,
                   state.timer_stage, state.byte_stage);
endfunction

// The later state must follow from the earlier one by k idle visits, k in the given range.
function automatic bit idle_visits_match(input rate_state_t earlier, input rate_state_t later, input int most,
                                         input int stale_cpb, output int visits);
  rate_state_t state;
  state = earlier;
  for (int k = 0; k <= most; k++) begin
    if (k > 0)
      state = dcqcn_idle_visit(state);
    if (state.current_rate == later.current_rate && state.target_rate == later.target_rate
        && state.alpha == later.alpha && state.packet_count == later.packet_count
        && state.rate_timer == later.rate_timer && state.alpha_timer == later.alpha_timer
        && state.timer_stage == later.timer_stage && state.byte_stage == later.byte_stage) begin
      visits = k;
      if (later.gap_stale)
        return 1;
      return later.cycles_per_byte == reciprocal(later.current_rate)
             || (!state.gap_stale && later.cycles_per_byte == state.cycles_per_byte)
             || later.cycles_per_byte == stale_cpb;
    end
  end
  visits = -1;
  return 0;
endfunction

task automatic fetch_rate(input int qp, output rate_state_t state, output longint fetch_cycle);
  logic [31:0] data;
  write_register(REG_QP_SELECT, 32'(qp));
  read_register(REG_QP_RATE0, data);
  fetch_cycle = core_cycle;
  fetched_rate[31:0] = data;
  read_register(REG_QP_RATE1, data);
  fetched_rate[63:32] = data;
  read_register(REG_QP_RATE2, data);
  fetched_rate[95:64] = data;
  read_register(REG_QP_RATE3, data);
  fetched_rate[127:96] = data;
  state = unpack_rate(fetched_rate);
endtask

// Follows an idle QP through alpha decays and increases, one fetch at a time.
task automatic track_idle_qp(input int qp, input int fetches, input string what);
  rate_state_t previous;
  rate_state_t current;
  longint previous_cycle;
  longint current_cycle;
  int most;
  int visits;
  int total_visits;
  int sweep_period;
  sweep_period = 256;
  total_visits = 0;
  fetch_rate(qp, previous, previous_cycle);
  for (int i = 0; i < fetches; i++) begin
    wait_core_cycles(300);
    fetch_rate(qp, current, current_cycle);
    most = int'((current_cycle - previous_cycle) / 128) + 2;
    if (!idle_visits_match(previous, current, most, previous.cycles_per_byte, visits)) begin
      fail($sformatf("%s: QP %0d went from %s to %s, no sequence of up to %0d visits gives it", what, qp,
                     rate_text(previous), rate_text(current), most));
      return;
    end
    total_visits += visits;
    previous = current;
    previous_cycle = current_cycle;
  end
  $display("cnp: %s on QP %0d: %0d visits checked, ends at %s", what, qp, total_visits, rate_text(previous));
endtask

// Cuts on two idle QPs, one in each rate bank, down to RATE_MIN with 126-byte frames. Each cut moves
// next_time by the new gap less the old one. The sweep floors a time that has fallen more than a sweep
// period behind now, so the time is compared only where the earlier fetch found it at most half a sweep
// period behind; the last cuts, with gaps of thousands of cycles, always are.
task automatic check_cut_times();
  rate_state_t earlier;
  rate_state_t later;
  rate_state_t expected;
  longint fetch_cycle;
  logic [31:0] now_word;
  logic [23:0] next_before;
  logic [23:0] next_after;
  logic [23:0] next_expected;
  logic [23:0] lead;
  int frame_bytes;
  int compared;
  write_register(REG_RATE_MIN, 100);
  set_payload_length(52);
  frame_bytes = 74 + 52;
  for (int qp = 24; qp < 26; qp++) begin
    compared = 0;
    fetch_rate(qp, earlier, fetch_cycle);
    next_before = fetched_rate[79:56];
    read_register(REG_TIME_BASE, now_word);
    for (int cut = 0; cut < 12; cut++) begin
      send_rx(new_rx_frame(KIND_CNP, qp, 0), 1);
      wait_rx_idle();
      wait_core_cycles(40);
      fetch_rate(qp, later, fetch_cycle);
      next_after = fetched_rate[79:56];
      expected = dcqcn_cut(earlier);
      expected.rate_timer = later.rate_timer;
      expected.alpha_timer = later.alpha_timer;
      if (later !== expected)
        fail($sformatf("cut %0d of QP %0d: %s, expected %s", cut, qp, rate_text(later), rate_text(expected)));
      lead = next_before - now_word[23:0];
      if (!lead[23] || -lead < 24'd256) begin
        next_expected = next_before - 24'(frame_gap(earlier.cycles_per_byte, frame_bytes))
                        + 24'(frame_gap(expected.cycles_per_byte, frame_bytes));
        if (next_after !== next_expected)
          fail($sformatf("cut %0d of QP %0d moved next_time from 0x%06h to 0x%06h, expected 0x%06h (cycles per byte %0d to %0d)",
                         cut, qp, next_before, next_after, next_expected, earlier.cycles_per_byte,
                         expected.cycles_per_byte));
        compared++;
      end
      earlier = later;
      next_before = next_after;
      read_register(REG_TIME_BASE, now_word);
    end
    $display("cnp: twelve cuts of QP %0d, next_time compared on %0d, last %s", qp, compared, rate_text(earlier));
    if (compared < 2)
      fail($sformatf("QP %0d: next_time compared on %0d cuts only", qp, compared));
  end
endtask

task automatic run_cnp();
  rate_state_t earlier;
  rate_state_t later;
  rate_state_t expected;
  longint fetch_cycle;
  longint start_count;
  longint start_cycle;
  longint count;
  int gap_old;
  int gap_new;
  int frame_bytes;
  int span;
  watchdog_cycles = 160000;
  start_run(reset_length_cycles);

  // Cuts on idle QPs, exact; the periods are long so that no timer expires
  write_register(REG_DCQCN_G, 4);
  write_register(REG_DCQCN_PERIODS, 32'hFFFF);
  write_register(REG_DCQCN_BYTES, 1);
  write_register(REG_DCQCN_F, 2);
  write_register(REG_RATE_AI, 1000);
  write_register(REG_RATE_HAI, 5000);
  write_register(REG_RATE_MIN, 80000);
  for (int qp = 20; qp < 24; qp++) begin
    fetch_rate(qp, earlier, fetch_cycle);
    for (int cut = 0; cut < 3; cut++) begin
      send_rx(new_rx_frame(KIND_CNP, qp, 0), 1);
      wait_rx_idle();
      wait_core_cycles(40);
      fetch_rate(qp, later, fetch_cycle);
      expected = dcqcn_cut(earlier);
      expected.rate_timer = later.rate_timer;
      expected.alpha_timer = later.alpha_timer;
      if (later.rate_timer != later.alpha_timer || later.rate_timer > 2)
        fail($sformatf("QP %0d timers %0d and %0d after a cut", qp, later.rate_timer, later.alpha_timer));
      if (later !== expected)
        fail($sformatf("cut %0d of QP %0d: %s, expected %s", cut, qp, rate_text(later), rate_text(expected)));
      earlier = later;
    end
  end
  $display("cnp: three cuts on each of QPs 20 to 23 checked, last %s", rate_text(earlier));
  check_cut_times();

  // Alpha decay, fast recovery and additive increase on an idle QP
  write_register(REG_RATE_MIN, 100);
  write_register(REG_DCQCN_PERIODS, 32'h0204);
  track_idle_qp(21, 24, "alpha decay and increases");

  // Hyper increase: the byte stage counts sends, then the QP goes idle
  set_payload_length(52);
  write_register(REG_DCQCN_PERIODS, 32'h0210);
  activate_qp(30, 1);
  set_enable(1);
  send_rx(new_rx_frame(KIND_CNP, 30, 0), 1);
  send_rx(new_rx_frame(KIND_CNP, 30, 0), 1);
  wait_core_cycles(1200);
  activate_qp(30, 0);
  wait_core_cycles(200);
  track_idle_qp(30, 20, "hyper increase");
  stop_and_drain();

  // Spacing on TX later a cut: one QP alone, average over many sweep periods
  // A byte-stage threshold of one packet would make every visit of the sending QP an increase, which undoes
  // the cut within a few visits, so we raise it to the largest value for this step.
  write_register(REG_DCQCN_PERIODS, 32'hFFFF);
  write_register(REG_DCQCN_BYTES, 2047);
  set_payload_length(1024);
  frame_bytes = 74 + 1024;
  fetch_rate(50, earlier, fetch_cycle);
  gap_old = frame_gap(earlier.cycles_per_byte, frame_bytes);
  activate_qp(50, 1);
  set_enable(1);
  wait_core_cycles(1500);
  span = 5000;
  start_count = qp_tx_count[50];
  wait_core_cycles(span);
  count = qp_tx_count[50] - start_count;
  if (count > span / gap_old + 256 / gap_old + 2 || count < span / gap_old - 256 / gap_old - 2)
    fail($sformatf("QP 50 sent %0d packets in %0d cycles at a gap of %0d", count, span, gap_old));
  send_rx(new_rx_frame(KIND_CNP, 50, 0), 1);
  wait_rx_idle();
  wait_core_cycles(20);
  start_count = qp_tx_count[50];
  wait_core_cycles(span);
  count = qp_tx_count[50] - start_count;
  fetch_rate(50, later, fetch_cycle);
  gap_new = frame_gap(later.cycles_per_byte, frame_bytes);
  $display("cnp: QP 50 gap %0d cycles before the cut, %0d after; %0d packets in %0d cycles after", gap_old, gap_new,
           count, span);
  if (later.current_rate >= earlier.current_rate || gap_new <= gap_old)
    fail($sformatf("QP 50 not cut by its CNP: %s before, %s after", rate_text(earlier), rate_text(later)));
  if (count > span / gap_new + 256 / gap_new + 2 || count < span / gap_new - 256 / gap_new - 2)
    fail($sformatf("QP 50 sent %0d packets in %0d cycles after the cut, gap %0d", count, span, gap_new));
  stop_and_drain();
  activate_qp(50, 0);

  // CNPs at every offset around increases and their gap writes (bank 0, rate period of one visit)
  write_register(REG_DCQCN_PERIODS, 32'hFF01);
  for (int m = 0; m < 48; m++)
    send_rx(new_rx_frame(KIND_CNP, 4 * m + 64, 0), 1);
  wait_rx_idle();
  wait_core_cycles(700);
  for (int m = 0; m < 48; m++) begin
    rx_frame frame;
    frame = new_rx_frame(KIND_CNP, 4 * m + 64, 0);
    frame.idle_before = 1 + (m % 3);
    send_rx(frame, 1);
  end
  wait_rx_idle();
  // While Rt climbs by RATE_AI every visit, Rc trails it by about RATE_AI. We set RATE_AI to 0 so that Rt
  // holds and Rc closes on it by halving, and the reciprocal then catches up with a few QPs per visit.
  write_register(REG_RATE_AI, 0);
  wait_core_cycles(24000);
  for (int m = 0; m < 48; m++) begin
    fetch_rate(4 * m + 64, later, fetch_cycle);
    if (later.gap_stale || later.cycles_per_byte != reciprocal(later.current_rate)
        || later.current_rate + 1 < later.target_rate || later.current_rate > later.target_rate)
      fail($sformatf("QP %0d after CNPs around its increases: %s", 4 * m + 64, rate_text(later)));
  end
  check_rx_counters();
  check_tx_counters();
endtask

// CNP REACTION

localparam int RATE_BANKS = 2;                   // NUM_BANKS of rtg as built
localparam int RATE_SWEEP_PERIOD = 1024 / RATE_BANKS;
localparam int SEND_PATH_CYCLES = 12;            // grant to first TX beat, no tracker sweep slot in the way
localparam int CNP_REACTION_LIMIT = 9;
localparam int REACTION_FIRST_QP = 40;
localparam int REACTION_OFFSET = 300;            // CNP first beat after the first frame of a burst

int reaction_qp = -1;
bit reaction_in_frame = 0;
longint reaction_cnp_cycle;

// CNP to reaction_qp on rx_axis, untagged, recorded in the cycle in which its first beat is presented
always @(posedge core_clk) begin
  if (rx_axis_tvalid) begin
    if (!reaction_in_frame && reaction_qp >= 0 && rx_axis_tdata[8 * 42 +: 8] == 8'h81
        && {rx_axis_tdata[8 * 47 +: 8], rx_axis_tdata[8 * 48 +: 8], rx_axis_tdata[8 * 49 +: 8]}
           == register_value[REG_LOCAL_QPN_BASE >> 2][23:0] + 24'(reaction_qp))
      reaction_cnp_cycle = core_cycle;
    reaction_in_frame = !rx_axis_tlast;
  end
end

// Cycle 0 is the cycle in which the CNP's first beat is presented on rx_axis. The pin registers take it
// at the end of that cycle, so cycle 0 of the specification's CNP path table is our cycle 1. The end is
// the cycle of the first grant made on the rate bit that the CNP's update wrote.
//
// The grant is not visible at the ports. We take the start of the QP's first TX frame after the CNP and
// count back the send path of the specification, 12 cycles, or 13 when the tracker's sweep owns the read
// slot. The caller removes that extra cycle by pairing CNPs two cycles apart.
//
// The QP sends 2-beat frames alone at a gap of about 36 cycles. After each sweep visit it sends a burst
// until its next-eligible time passes now, then waits with its rate bit clear for the next visit. The CNP
// comes in that wait, late enough that the cut leaves the time passed, so its update sets the rate bit
// and the next grant is the QP's.
task automatic time_cnp_reaction(input int qp, input int phase, output int cycles);
  longint seen;
  longint previous;
  longint burst_start;
  longint due;
  longint deadline;
  cycles = -1;
  reaction_qp = qp;
  reaction_cnp_cycle = -1;
  activate_qp(qp, 1);

  // First frame of a burst after a quiet stretch
  seen = qp_tx_count[qp];
  previous = -1;
  burst_start = -1;
  deadline = core_cycle + 4 * RATE_SWEEP_PERIOD;
  while (burst_start < 0 && core_cycle < deadline) begin
    @(posedge core_clk);
    if (qp_tx_count[qp] != seen) begin
      seen = qp_tx_count[qp];
      if (previous >= 0 && qp_last_start[qp] - previous > RATE_SWEEP_PERIOD / 2)
        burst_start = qp_last_start[qp];
      previous = qp_last_start[qp];
    end
  end

  if (burst_start < 0) begin
    fail($sformatf("reaction: QP %0d sent no burst after a quiet stretch", qp));
  end else begin
    // First beat in a cycle of the given phase modulo 4
    due = burst_start + REACTION_OFFSET;
    while (due % 4 != longint'(phase))
      due++;
    while (core_cycle < due - 1)
      @(core_drive_event);
    if (qp_last_start[qp] > due - 100)
      fail($sformatf("reaction: QP %0d still sending in cycle %0d, ahead of its CNP", qp, qp_last_start[qp]));
    seen = qp_tx_count[qp];
    send_rx(new_rx_frame(KIND_CNP, qp, 0), 1);

    deadline = due + 64;
    while (qp_tx_count[qp] == seen && core_cycle < deadline)
      @(posedge core_clk);
    @(posedge core_clk);
    if (reaction_cnp_cycle != due)
      fail($sformatf("reaction: QP %0d CNP presented in cycle %0d, planned for %0d", qp, reaction_cnp_cycle,
                     due));
    else if (qp_tx_count[qp] == seen)
      fail($sformatf("reaction: QP %0d sent no frame within 64 cycles of its CNP", qp));
    else
      cycles = int'(qp_last_start[qp] - SEND_PATH_CYCLES - reaction_cnp_cycle);
  end

  activate_qp(qp, 0);
  wait_core_cycles(200);
  reaction_qp = -1;
endtask

// Each rate bank has one QP for each phase of the first beat modulo 4. Two CNPs two cycles apart meet
// the same odd-slot parity in the rate bank, and their grants are two cycles apart, so at most one of the
// two sends finds its tracker read slot taken by the sweep (one slot in four). The smaller of the two is
// the reaction of that parity.
task automatic run_reaction();
  int cycles [RATE_BANKS][4];
  int pair;
  int worst;
  bit timed;
  watchdog_cycles = 40000;
  start_run(reset_length_cycles);
  rx_vlan = 0;

  // Responses 8 cycles after each frame, so that a burst's ACKs have left the RX port before the CNP
  peer_latency = 8;

  // Four cuts take Rc from RATE_MAX to about 25,000 Mb/s, a gap of 36 cycles for 126-byte frames
  for (int qp = REACTION_FIRST_QP; qp < REACTION_FIRST_QP + 4 * RATE_BANKS; qp++)
    for (int cut = 0; cut < 4; cut++) begin
      send_rx(new_rx_frame(KIND_CNP, qp, 0), 1);
      wait_rx_idle();
      wait_core_cycles(20);
    end
  set_payload_length(52);
  set_enable(1);

  for (int phase = 0; phase < 4; phase++)
    for (int bank = 0; bank < RATE_BANKS; bank++) begin
      int qp;
      qp = REACTION_FIRST_QP + RATE_BANKS * phase + bank;
      time_cnp_reaction(qp, phase, cycles[bank][phase]);
      $display("reaction: QP %0d, rate bank %0d, CNP in cycle %0d (phase %0d), next frame less the send path %0d",
               qp, bank, reaction_cnp_cycle, phase, cycles[bank][phase]);
    end

  // A phase that was not timed leaves no figure
  worst = -1;
  timed = 1;
  foreach (cycles[bank, phase])
    if (cycles[bank][phase] < 0)
      timed = 0;
  for (int bank = 0; bank < RATE_BANKS && timed; bank++)
    for (int parity = 0; parity < 2; parity++) begin
      pair = (cycles[bank][parity] < cycles[bank][parity + 2]) ? cycles[bank][parity] : cycles[bank][parity + 2];
      if (cycles[bank][parity] - cycles[bank][parity + 2] > 1
          || cycles[bank][parity + 2] - cycles[bank][parity] > 1)
        fail($sformatf("reaction: rate bank %0d phases %0d and %0d differ by more than the tracker's sweep slot",
                       bank, parity, parity + 2));
      $display("reaction: rate bank %0d, first beat in phases %0d and %0d: %0d cycles", bank, parity, parity + 2,
               pair);
      if (pair > worst)
        worst = pair;
    end
  if (timed)
    $display("FIGURE cnp_cycles %0d", worst);
  if (worst > CNP_REACTION_LIMIT)
    fail($sformatf("reaction: %0d cycles from the CNP at the RX port to the grant on its new rate, limit %0d",
                   worst, CNP_REACTION_LIMIT));

  stop_and_drain();
  check_peer_complete(REACTION_FIRST_QP, 4 * RATE_BANKS);
  check_tx_counters();
  check_rx_counters();
endtask

// REPLAY

function automatic logic [23:0] track_unacked(input logic [63:0] word);
  return word[63:40];
endfunction

task automatic run_replay();
  logic [31:0] data;
  logic [31:0] stale_before;
  logic [63:0] track_before;
  longint stop_seen;
  longint count_at_stop;
  int window;
  window = 16;
  watchdog_cycles = 150000;
  start_run(reset_length_cycles);

  write_register(REG_RETRY_TIMEOUT, 4);
  write_register(REG_RETRY_LIMIT, 3);
  write_register(REG_WINDOW, window);
  write_register(REG_IRQ_ENABLE, 32'h1);
  set_payload_length(256);
  activate_range(0, 8);
  set_enable(1);
  $display("replay: QPs 0 to 7, payload 256, WINDOW %0d, RETRY_TIMEOUT 4 visits, RETRY_LIMIT 3", window);
  wait_core_cycles(2000);

  // NAK replay: single losses, then three in a row
  peer_drop[1] = 1;
  wait_core_cycles(700);
  peer_drop[2] = 1;
  peer_drop[3] = 3;
  wait_core_cycles(3000);
  if (tx_resent_seen == 0)
    fail("no resend after lost packets");

  // Timeout replay: QP 4 loses its ACKs, QP 5 its packets, both for about one timeout
  peer_ack_drop[4] = 1000000;
  peer_silent[5] = 1;
  wait_core_cycles(3000);
  peer_ack_drop[4] = 0;
  peer_silent[5] = 0;
  wait_core_cycles(6000);
  if (max_in_flight[4] != window)
    fail($sformatf("QP 4 reached %0d packets in flight without ACKs, WINDOW is %0d", max_in_flight[4], window));

  // Retry limit: QP 7's peer stops answering
  peer_silent[7] = 1;
  stop_seen = -1;
  for (int i = 0; i < 60 && stop_seen < 0; i++) begin
    wait_core_cycles(500);
    read_register(REG_IRQ_STATUS, data);
    if (data[0])
      stop_seen = core_cycle;
  end
  if (stop_seen < 0)
    fail("QP 7 not stopped after RETRY_LIMIT timeouts with no answer");
  @(cfg_sample_event);
  if (irq !== 1'b1)
    fail("irq low with IRQ_STATUS[0] set and enabled");
  expect_counter(REG_QPS_STOPPED, 1, "QPS_STOPPED");
  fetch_qp_state(7);
  if (fetched_track[0] !== 1'b1)
    fail($sformatf("QP 7 tracker word 0x%016h not stopped", fetched_track));
  count_at_stop = qp_tx_count[7];
  wait_core_cycles(4000);
  if (qp_tx_count[7] != count_at_stop)
    fail("stopped QP 7 still sends");
  for (int q = 0; q < 7; q++) begin
    fetch_qp_state(q);
    if (fetched_track[0] !== 1'b0)
      fail($sformatf("healthy QP %0d is stopped", q));
  end
  write_register(REG_IRQ_STATUS, 32'h1);
  read_register(REG_IRQ_STATUS, data);
  if (data[0] !== 1'b0)
    fail("IRQ_STATUS[0] not cleared by a write of 1");

  stop_and_drain();
  check_peer_complete(0, 7);
  check_tx_counters();
  check_rx_counters();

  // Stale ACKs around the PSN wrap on a QP with nothing in flight
  fetch_qp_state(0);
  track_before = fetched_track;
  read_register(REG_STALE_ACKS, stale_before);
  send_rx(new_rx_frame(KIND_ACK, 0, track_unacked(track_before) - 24'd1), 1);
  send_rx(new_rx_frame(KIND_ACK, 0, 24'hFFFFFF), 1);
  send_rx(new_rx_frame(KIND_ACK, 0, track_unacked(track_before) + 24'h800000), 1);
  send_rx(new_rx_frame(KIND_NAK, 0, track_unacked(track_before) + 24'h7FFFFF), 1);
  wait_rx_idle();
  wait_core_cycles(100);
  expect_counter(REG_STALE_ACKS, stale_before + 4, "STALE_ACKS after four stale events");
  fetch_qp_state(0);
  if (fetched_track !== track_before)
    fail($sformatf("QP 0 tracker word moved from 0x%016h to 0x%016h on stale events", track_before, fetched_track));
  check_rx_counters();
endtask

// BACKPRESSURE

task automatic run_backpressure();
  int qp_count;
  qp_count = 16;
  watchdog_cycles = 120000;
  start_run(reset_length_cycles);

  write_register(REG_VLAN, 32'h15064);
  allowed_tag[0] = 0;
  allowed_tag[1] = 1;
  rx_vlan = 1;
  set_payload_length(300);
  activate_range(100, qp_count);
  tready_mode = 2;
  tready_percent = 50;
  set_enable(1);
  $display("backpressure: %0d QPs, payload 300 bytes with a VLAN tag, tready random at 50%% with stretches low",
           qp_count);
  wait_core_cycles(30000);

  // Long hold low, then high again
  tready_mode = 1;
  tready_percent = 0;
  wait_core_cycles(3000);
  tready_percent = 90;
  wait_core_cycles(5000);
  tready_mode = 0;
  stop_and_drain();
  check_peer_complete(100, qp_count);
  check_tx_counters();
  check_rx_counters();
  for (int q = 100; q < 100 + qp_count; q++)
    if (qp_tx_count[q] < 10)
      fail($sformatf("QP %0d sent %0d packets under backpressure", q, qp_tx_count[q]));
endtask

// RX FRAMES

int rx_frames_sent;

task automatic send_rx(input rx_frame frame, input bit accepted);
  frame.accepted = accepted;
  queue_test_frame(frame);
  rx_frames_sent++;
endtask

task automatic run_rxframes();
  rx_frame frame;
  int acks;
  int naks;
  int cnps;
  logic [31:0] data;
  watchdog_cycles = 100000;
  start_run(reset_length_cycles);
  write_register(REG_IRQ_ENABLE, 32'h4);

  for (int with_tag = 0; with_tag < 2; with_tag++) begin
    rx_vlan = with_tag;

    // Accepted kinds
    send_rx(new_rx_frame(KIND_ACK, 3, 24'h000010), 1);
    send_rx(new_rx_frame(KIND_NAK, 4, 24'h000020), 1);
    send_rx(new_rx_frame(KIND_CNP, 5, 0), 1);
    frame = new_rx_frame(KIND_ACK, 511, 24'hFFFFFF);
    frame.data[54 + frame.vlan_offset] = 8'h1F;
    send_rx(frame, 1);
    frame = new_rx_frame(KIND_CNP, 0, 0);
    frame.stall_beat = 1;
    send_rx(frame, 1);

    // Address and protocol mismatches
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[5] ^= 8'h01;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[0] ^= 8'h80;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[13 + frame.vlan_offset] = 8'hDD;
    frame.data[12 + frame.vlan_offset] = 8'h86;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[14 + frame.vlan_offset] = 8'h65;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[14 + frame.vlan_offset] = 8'h46;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[20 + frame.vlan_offset] = 8'h60;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[21 + frame.vlan_offset] = 8'h01;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[23 + frame.vlan_offset] = 8'd6;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[33 + frame.vlan_offset] ^= 8'h01;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[30 + frame.vlan_offset] ^= 8'h40;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[37 + frame.vlan_offset] = 8'hB6;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_CNP, 3, 0);
    frame.data[36 + frame.vlan_offset] = 8'h13;
    send_rx(frame, 0);

    // Opcodes and syndromes
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[42 + frame.vlan_offset] = 8'h0A;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[42 + frame.vlan_offset] = 8'h80;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[54 + frame.vlan_offset] = 8'h20;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[54 + frame.vlan_offset] = 8'h61;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data[54 + frame.vlan_offset] = 8'h7F;
    send_rx(frame, 0);

    // QPN range: base + 512 and base - 1
    frame = new_rx_frame(KIND_ACK, 512, 0);
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_CNP, -1, 0);
    send_rx(frame, 0);

    // Truncated and flagged frames
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data = new[57 + frame.vlan_offset](frame.data);
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data = new[40](frame.data);
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_CNP, 3, 0);
    frame.data = new[64](frame.data);
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_CNP, 3, 0);
    frame.data = new[73 + frame.vlan_offset](frame.data);
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_ACK, 9, 24'h000100);
    frame.data = new[130](frame.data);
    send_rx(frame, 1);
    // A CNP of three beats or more is long enough whatever its last beat holds, with or without an idle
    // cycle ahead of that beat
    frame = new_rx_frame(KIND_CNP, 10, 0);
    frame.data = new[129 + frame.vlan_offset](frame.data);
    send_rx(frame, 1);
    frame = new_rx_frame(KIND_CNP, 11, 0);
    frame.data = new[129 + frame.vlan_offset](frame.data);
    frame.stall_beat = 2;
    send_rx(frame, 1);
    frame = new_rx_frame(KIND_CNP, 12, 0);
    frame.data = new[200](frame.data);
    frame.stall_beat = 3;
    send_rx(frame, 1);
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.tuser = 1;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_CNP, 6, 0);
    frame.tuser = 1;
    send_rx(frame, 0);
    frame = new_rx_frame(KIND_NAK, 7, 0);
    frame.tuser = 1;
    frame.idle_before = 3;
    send_rx(frame, 0);

    // A long frame that is not RoCE
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.data = new[300](frame.data);
    frame.data[23 + frame.vlan_offset] = 8'd6;
    frame.stall_beat = 2;
    send_rx(frame, 0);
    wait_rx_idle();
  end
  rx_vlan = 0;
  wait_core_cycles(64);
  check_rx_counters();
  read_register(REG_IRQ_STATUS, data);
  if (data[2] !== 1'b1)
    fail("IRQ_STATUS[2] not set after dropped frames");
  @(cfg_sample_event);
  if (irq !== 1'b1)
    fail("irq low with IRQ_STATUS[2] set and enabled");
  write_register(REG_IRQ_STATUS, 32'h4);
  read_register(REG_IRQ_STATUS, data);
  if (data[2] !== 1'b0)
    fail("IRQ_STATUS[2] not cleared by a write of 1");
  @(cfg_sample_event);
  if (irq !== 1'b0)
    fail("irq high after IRQ_STATUS was cleared");

  // One event per cycle: back-to-back one-beat frames, ACK, NAK and CNP mixed
  acks = 0;
  naks = 0;
  cnps = 0;
  for (int i = 0; i < 96; i++) begin
    int kind;
    kind = (i % 3 == 0) ? KIND_ACK : ((i % 3 == 1) ? KIND_NAK : KIND_ACK);
    frame = new_rx_frame(kind, (i * 37) % 512, 24'(i));
    send_rx(frame, 1);
  end
  for (int i = 0; i < 32; i++) begin
    frame = new_rx_frame(KIND_CNP, (i * 11) % 512, 0);
    send_rx(frame, 1);
  end
  wait_rx_idle();
  wait_core_cycles(200);
  check_rx_counters();
  expect_counter(REG_EVENTS_DROPPED, 0, "EVENTS_DROPPED");
  expect_counter(REG_STALE_ACKS, expected_rx_acks + expected_rx_naks, "STALE_ACKS");
  expect_counter(REG_TX_PACKETS, 0, "TX_PACKETS");
endtask

// REGISTERS

bit state_fetched;    // QP_RATE1 to QP_TRACK1 hold the last fetch, not their reset value

task automatic check_reset_values(input string when);
  logic [31:0] data;
  logic [1:0] response;
  for (int i = 0; i < 128; i++) begin
    logic [15:0] address;
    address = 16'(4 * i);
    if (register_access[i] == ACCESS_NONE || address == REG_STATUS || address == REG_TIME_BASE
        || address == REG_QP_RATE0)
      continue;
    if (state_fetched && address > REG_QP_RATE0 && address <= REG_QP_TRACK1)
      continue;
    axil_read_full(address, data, response);
    if (response != 2'b00)
      fail($sformatf("%s: read of 0x%03h answered %0d", when, address, response));
    else if (data !== register_reset[i])
      fail($sformatf("%s: 0x%03h reads 0x%08h, reset value 0x%08h", when, address, data, register_reset[i]));
  end
  read_register(REG_STATUS, data);
  if (data !== 32'h5)
    fail($sformatf("%s: STATUS reads 0x%08h once ready, expected 0x5", when, data));
endtask

task automatic write_strobed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
  logic [1:0] response;
  axil_write_full(address, data, strobe, ORDER_TOGETHER, response);
  if (response != 2'b00)
    fail($sformatf("write of 0x%08h to 0x%03h with wstrb 0x%h answered %0d", data, address, strobe, response));
endtask

task automatic run_registers();
  logic [31:0] data;
  logic [31:0] expected;
  logic [1:0] response;
  logic [15:0] unmapped [];
  logic [15:0] address;
  longint start;
  watchdog_cycles = 150000;
  start_run(reset_length_cycles);

  // Reset values
  check_reset_values("after reset");

  // QP state reads of QPs in each bank, before the DCQCN registers change
  for (int q = 0; q < 8; q++) begin
    fetch_qp_state(q * 65);
    if (field_current_rate(fetched_rate) != int'(register_value[REG_RATE_MAX >> 2])
        || field_target_rate(fetched_rate) != int'(register_value[REG_RATE_MAX >> 2])
        || field_alpha(fetched_rate) != 1023)
      fail($sformatf("QP %0d rate word 0x%032h after init", q * 65, fetched_rate));
    if (fetched_track !== 64'h0)
      fail($sformatf("QP %0d tracker word 0x%016h after init", q * 65, fetched_track));
  end
  state_fetched = 1;

  // RW fields: ones and then zeros, each in two halves by wstrb, then the reset value back.
  // Every byte lane is written once with its strobe set and once with it clear against a different value.
  for (int i = 0; i < 128; i++) begin
    address = 16'(4 * i);
    if (register_access[i] != ACCESS_RW || address == REG_CTRL || address == REG_TIME_BASE
        || address == REG_PAYLOAD_LENGTH)
      continue;
    write_register(address, 32'h0);
    write_strobed(address, 32'hFFFFFFFF, 4'b0101);
    expect_register(address, register_mask[i] & 32'h00FF00FF, "ones written with wstrb 0101");
    write_strobed(address, 32'hFFFFFFFF, 4'b1010);
    expect_register(address, register_mask[i], "ones written with wstrb 1010");
    write_strobed(address, 32'h0, 4'b1010);
    expect_register(address, register_mask[i] & 32'h00FF00FF, "zeros written with wstrb 1010");
    write_strobed(address, 32'h0, 4'b0101);
    expect_register(address, 32'h0, "zeros written with wstrb 0101");
    write_register(address, register_reset[i]);
  end

  // PAYLOAD_LENGTH range: 4 to 4096, bits 1:0 read as zero
  write_register(REG_PAYLOAD_LENGTH, 32'h0000_1003);
  expect_register(REG_PAYLOAD_LENGTH, 32'h1000, "PAYLOAD_LENGTH 4099 written");
  write_register(REG_PAYLOAD_LENGTH, 32'h7);
  expect_register(REG_PAYLOAD_LENGTH, 32'h4, "PAYLOAD_LENGTH 7 written");
  axil_write_full(REG_PAYLOAD_LENGTH, 32'h1004, 4'hF, ORDER_TOGETHER, response);
  if (response != 2'b10)
    fail($sformatf("PAYLOAD_LENGTH write of 4100 answered %0d", response));
  axil_write_full(REG_PAYLOAD_LENGTH, 32'h0, 4'hF, ORDER_TOGETHER, response);
  if (response != 2'b10)
    fail($sformatf("PAYLOAD_LENGTH write of 0 answered %0d", response));
  expect_register(REG_PAYLOAD_LENGTH, 32'h4, "PAYLOAD_LENGTH after refused writes");
  write_register(REG_PAYLOAD_LENGTH, 1024);

  // RO registers answer OKAY and drop the write
  for (int i = 0; i < 128; i++) begin
    logic [31:0] held;
    address = 16'(4 * i);
    if (register_access[i] != ACCESS_RO || address == REG_STATUS || address == REG_QP_RATE0)
      continue;
    read_register(address, held);
    axil_write_full(address, 32'hFFFFFFFF, 4'hF, ORDER_TOGETHER, response);
    if (response != 2'b00)
      fail($sformatf("write to RO 0x%03h answered %0d", address, response));
    expect_register(address, held, "RO register after a write");
  end

  // Byte strobes
  write_register(REG_RKEY, 32'h11223344);
  for (int strobe = 0; strobe < 16; strobe++) begin
    axil_write_full(REG_RKEY, 32'hA0B0C0D0 + 32'(strobe), 4'(strobe), ORDER_TOGETHER, response);
    if (response != 2'b00)
      fail($sformatf("write with wstrb 0x%h answered %0d", strobe, response));
    expect_register(REG_RKEY, register_value[REG_RKEY >> 2], $sformatf("RKEY after wstrb 0x%h", strobe));
  end
  write_register(REG_RKEY, 32'h1234);
  axil_write_full(REG_LOCAL_MAC_HIGH, 32'hFFFF_ABCD, 4'b1100, ORDER_TOGETHER, response);
  expect_register(REG_LOCAL_MAC_HIGH, 32'h0, "upper strobes of LOCAL_MAC_HIGH");
  axil_write_full(REG_LOCAL_MAC_HIGH, 32'hFFFF_ABCD, 4'b0010, ORDER_TOGETHER, response);
  expect_register(REG_LOCAL_MAC_HIGH, 32'h0000_AB00, "byte 1 of LOCAL_MAC_HIGH");
  write_register(REG_LOCAL_MAC_HIGH, 0);

  // aw and w order, late bready and rready
  for (int order = 0; order < 3; order++)
    for (int delay = 0; delay < 3; delay++) begin
      axil_response_delay = delay;
      axil_write_full(REG_ADDRESS_BASE_LOW, 32'h1000 * 32'(order * 3 + delay + 1), 4'hF, order, response);
      if (response != 2'b00)
        fail($sformatf("write in order %0d answered %0d", order, response));
      expect_register(REG_ADDRESS_BASE_LOW, 32'h1000 * 32'(order * 3 + delay + 1), "write in each aw and w order");
    end
  axil_response_delay = 0;
  write_register(REG_ADDRESS_BASE_LOW, 0);

  // Unmapped addresses and the low address bits
  unmapped = '{16'h04C, 16'h0DC, 16'h0FC, 16'h12C, 16'h1FC, 16'h200, 16'h1048, 16'hFFFC};
  foreach (unmapped[i]) begin
    axil_read_full(unmapped[i], data, response);
    if (response != 2'b10 || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%04h gave 0x%08h, response %0d", unmapped[i], data, response));
    axil_write_full(unmapped[i], 32'hFFFFFFFF, 4'hF, ORDER_TOGETHER, response);
    if (response != 2'b10)
      fail($sformatf("write to unmapped 0x%04h answered %0d", unmapped[i], response));
  end
  check_reset_values("after writes to unmapped addresses");
  axil_write_full(REG_RKEY | 16'h3, 32'h55667788, 4'hF, ORDER_TOGETHER, response);
  mirror_write(REG_RKEY, 32'h55667788, 4'hF);
  expect_register(REG_RKEY | 16'h1, 32'h55667788, "address bits 1:0 ignored");
  write_register(REG_RKEY, 32'h1234);

  // Time base load
  write_register(REG_TIME_BASE, 32'h00FFFF00);
  read_register(REG_TIME_BASE, data);
  if (data < 32'h00FFFF00 || data > 32'h00FFFF00 + 200)
    fail($sformatf("TIME_BASE reads 0x%08h after a load of 0x00FFFF00", data));
  wait_core_cycles(400);
  read_register(REG_TIME_BASE, data);
  if (data > 32'h400)
    fail($sformatf("TIME_BASE reads 0x%08h after its wrap", data));

  // Dropped-frame counter and interrupt at both cfg_clk phases of the core_clk event
  write_register(REG_IRQ_ENABLE, 32'h4);
  for (int phase = 0; phase < 8; phase++) begin
    rx_frame frame;
    longint dropped_before;
    dropped_before = expected_rx_dropped;
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.tuser = 1;
    frame.idle_before = phase;
    send_rx(frame, 0);
    if (phase >= 4) begin
      frame = new_rx_frame(KIND_ACK, 3, 0);
      frame.data[0] = 8'hFF;
      send_rx(frame, 0);
    end
    wait_rx_idle();
    wait_core_cycles(phase + 8);
    expect_counter(REG_RX_DROPPED, expected_rx_dropped, $sformatf("RX_DROPPED at phase %0d", phase));
    read_register(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("IRQ_STATUS[2] not set by a dropped frame at phase %0d", phase));
    @(cfg_sample_event);
    if (irq !== 1'b1)
      fail($sformatf("irq not raised by a dropped frame at phase %0d", phase));
    write_register(REG_IRQ_STATUS, 32'h4);
    @(cfg_sample_event);
    if (irq !== 1'b0)
      fail($sformatf("irq still high after the W1C at phase %0d", phase));
  end

  // A set in the cycles around the W1C write: the bit must end set when the frame came last
  for (int phase = 0; phase < 6; phase++) begin
    rx_frame frame;
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.tuser = 1;
    frame.idle_before = 6 + phase;
    send_rx(frame, 0);
    write_register(REG_IRQ_STATUS, 32'h4);
    wait_rx_idle();
    wait_core_cycles(16);
    read_register(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b1) begin
      wait_core_cycles(1);
    end
    write_register(REG_IRQ_STATUS, 32'h4);
    read_register(REG_IRQ_STATUS, data);
    if (data[2] !== 1'b0)
      fail("IRQ_STATUS[2] not cleared");
  end
  expect_counter(REG_RX_DROPPED, expected_rx_dropped, "RX_DROPPED after the W1C races");

  // IRQ_ENABLE masks the pin
  write_register(REG_IRQ_ENABLE, 32'h0);
  begin
    rx_frame frame;
    frame = new_rx_frame(KIND_ACK, 3, 0);
    frame.tuser = 1;
    send_rx(frame, 0);
    wait_rx_idle();
    wait_core_cycles(16);
  end
  @(cfg_sample_event);
  if (irq !== 1'b0)
    fail("irq high with IRQ_ENABLE clear");
  write_register(REG_IRQ_ENABLE, 32'h4);
  @(cfg_sample_event);
  if (irq !== 1'b1)
    fail("irq low after IRQ_ENABLE set over a pending status bit");
  write_register(REG_IRQ_STATUS, 32'h7);
  write_register(REG_IRQ_ENABLE, 32'h0);

  // PAYLOAD_LENGTH while enabled: refused, frames keep their length. The RW pass above left RATE_MAX and
  // the DCQCN periods at other values for some sweep visits, so a soft reset first brings every rate word
  // back to its init value.
  soft_reset_and_wait(4000);
  reset_peer();
  clear_counter_expectations();
  set_payload_length(1024);
  activate_range(40, 4);
  set_enable(1);
  wait_core_cycles(2000);
  axil_write_full(REG_PAYLOAD_LENGTH, 200, 4'hF, ORDER_TOGETHER, response);
  if (response != 2'b10)
    fail($sformatf("PAYLOAD_LENGTH write while enabled answered %0d", response));
  start = tx_frames_seen;
  wait_core_cycles(2000);
  expect_register(REG_PAYLOAD_LENGTH, 1024, "PAYLOAD_LENGTH after a write while enabled");
  if (tx_frames_seen - start < 20)
    fail("too few frames after a PAYLOAD_LENGTH write while enabled");
  stop_and_drain();
  check_peer_complete(40, 4);
  check_tx_counters();
  check_rx_counters();
endtask

// RESETS

localparam int RESET_MINIMUM_CYCLES = 2;

task automatic start_traffic(input int first, input int count);
  set_payload_length(1024);
  activate_range(first, count);
  set_enable(1);
endtask

// Hardware reset while the RX port is inside a long frame; the rest of that frame must be discarded.
task automatic reset_in_rx_frame(input int delay_cycles);
  rx_frame frame;
  frame = new_rx_frame(KIND_ACK, 3, 0);
  frame.data = new[1200](frame.data);
  queue_test_frame(frame);
  while (rx_sending.size() == 0 || rx_beat < 3)
    @(posedge core_clk);
  wait_core_cycles(delay_cycles);
  rx_sending[0].discarded = 1;
  clear_counter_expectations();
  hardware_reset(RESET_MINIMUM_CYCLES);
endtask

task automatic check_first_access(input string what);
  logic [1:0] response;
  logic [31:0] data;
  axil_write_full(REG_RKEY, 32'h5A5A0001, 4'hF, ORDER_TOGETHER, response);
  if (response != 2'b00)
    fail($sformatf("%s: first write answered %0d", what, response));
  read_register(REG_RKEY, data);
  if (data !== 32'h5A5A0001)
    fail($sformatf("%s: first write gave RKEY 0x%08h", what, data));
  write_register(REG_RKEY, 32'h1234);
endtask

task automatic run_resets();
  logic [31:0] data;
  logic [1:0] response;
  longint frames_at_request;
  watchdog_cycles = 120000;
  start_run(RESET_MINIMUM_CYCLES);
  tready_mode = 1;
  tready_percent = 70;

  // Hardware reset alone in mid-traffic, inside an RX frame, at the minimum length
  for (int trial = 0; trial < 2; trial++) begin
    start_traffic(200, 8);
    wait_core_cycles(1200 + 3 * trial);
    reset_in_rx_frame(trial);
    check_first_access($sformatf("hardware reset %0d", trial));
    check_reset_values($sformatf("after hardware reset %0d", trial));
    wait_ready(400);
    wait_rx_idle();
    start_traffic(200, 8);
    wait_core_cycles(1500);
    stop_and_drain();
    check_peer_complete(200, 8);
    check_tx_counters();
    check_rx_counters();
  end

  // Soft reset alone in mid-frame with tready low and a QP state fetch issued with it
  for (int trial = 0; trial < 2; trial++) begin
    start_traffic(200, 8);
    wait_core_cycles(1000);
    tready_percent = 0;
    wait_core_cycles(20);
    frames_at_request = tx_frames_seen;
    psn_checks_enable = 0;
    // The parser discards the first frame after the reset, which must be the flush frame below,
    // so the responder stays silent from the request until the reset has ended.
    for (int q = 200; q < 208; q++)
      peer_silent[q] = 1;
    write_register(REG_QP_SELECT, 201);
    fork
      begin
        repeat (trial)
          @(cfg_drive_event);
        axil_read_full(REG_QP_RATE0, data, response);
        if (response != 2'b00 && response != 2'b10)
          fail($sformatf("QP_RATE0 read during a soft reset answered %0d", response));
      end
      begin
        write_register(REG_CTRL, 32'h2);
      end
    join
    wait_core_cycles(300);
    read_register(REG_STATUS, data);
    if (!data[1])
      fail("soft reset not busy while tx_axis_tready is low with a frame open");
    // A TIME_BASE write in the sequence is refused and loads nothing; the reset then clears now.
    axil_write_full(REG_TIME_BASE, 32'h00ABCDEF, 4'hF, ORDER_TOGETHER, response);
    if (response != 2'b10)
      fail($sformatf("TIME_BASE write during a soft reset answered %0d", response));
    tready_percent = 100;
    do
      read_register(REG_STATUS, data);
    while (data[1] || !data[0]);
    read_register(REG_TIME_BASE, data);
    if (data > 32'h1000)
      fail($sformatf("TIME_BASE reads 0x%06h after a soft reset that refused a load of 0xABCDEF", data));
    // The frame held at the port and one frame whose beat 0 the builder built before the stop may both end.
    if (tx_frames_seen > frames_at_request + 2)
      fail($sformatf("%0d frames started after the soft reset request", tx_frames_seen - frames_at_request - 2));
    reset_peer();
    clear_counter_expectations();
    psn_checks_enable = 1;
    expect_counter(REG_TX_PACKETS, 0, "TX_PACKETS after a soft reset");
    expect_register(REG_QP_ACTIVE0 + 16'h18, 32'hFF00, "QP_ACTIVE6 kept by a soft reset");
    expect_register(REG_PAYLOAD_LENGTH, 1024, "PAYLOAD_LENGTH kept by a soft reset");
    read_register(REG_QP_RATE0, data);
    send_flush_frame();
    tready_percent = 70;
    set_enable(1);
    wait_core_cycles(1500);
    stop_and_drain();
    check_peer_complete(200, 8);
    check_tx_counters();
    check_rx_counters();
  end

  // Both together: a hardware reset ends a soft reset stuck in its drain
  start_traffic(200, 8);
  wait_core_cycles(800);
  tready_percent = 0;
  wait_core_cycles(20);
  write_register(REG_CTRL, 32'h3);
  wait_core_cycles(100);
  clear_counter_expectations();
  hardware_reset(RESET_MINIMUM_CYCLES);
  tready_percent = 70;
  check_first_access("hardware reset in a soft reset");
  check_reset_values("after a hardware reset in a soft reset");
  wait_ready(400);
  send_flush_frame();
  start_traffic(200, 8);
  wait_core_cycles(1500);
  stop_and_drain();
  check_peer_complete(200, 8);
  check_tx_counters();
  check_rx_counters();
  tready_mode = 0;
endtask

// OVERLOAD

// Soft reset through CTRL, waiting for busy to clear and ready to rise.
task automatic soft_reset_and_wait(input int limit_cycles);
  logic [31:0] data;
  longint start;
  write_register(REG_CTRL, register_value[REG_CTRL >> 2] | 32'h2);
  start = core_cycle;
  do begin
    read_register(REG_STATUS, data);
    if (core_cycle - start > limit_cycles) begin
      fail($sformatf("soft reset still busy after %0d cycles", limit_cycles));
      return;
    end
  end while (data[1] || !data[0]);
  send_flush_frame();
endtask

task automatic run_overload();
  logic [31:0] stale_before;
  logic [31:0] dropped_before;
  logic [31:0] stale_after;
  logic [31:0] dropped_after;
  logic [31:0] data;
  longint frames_before;
  longint read_start;
  longint read_cycles;
  int flood;
  watchdog_cycles = 200000;
  start_run(reset_length_cycles);

  // ACK queue overflow with no traffic: every event is stale or dropped
  write_register(REG_IRQ_ENABLE, 32'h2);
  read_register(REG_STALE_ACKS, stale_before);
  read_register(REG_EVENTS_DROPPED, dropped_before);
  flood = 120;
  // PSNs start at 1 because a NAK of the unacked PSN is in flight even with nothing sent.
  for (int i = 0; i < flood; i++)
    send_rx(new_rx_frame(i % 5 == 0 ? KIND_NAK : KIND_ACK, 4 * (i % 128), 24'(i + 1)), 1);
  wait_rx_idle();
  wait_core_cycles(300);
  read_register(REG_STALE_ACKS, stale_after);
  read_register(REG_EVENTS_DROPPED, dropped_after);
  if (dropped_after == dropped_before)
    fail("no event dropped by 120 back-to-back events to one tracker bank");
  if ((stale_after - stale_before) + (dropped_after - dropped_before) != flood)
    fail($sformatf("%0d stale and %0d dropped events, %0d sent", stale_after - stale_before,
                   dropped_after - dropped_before, flood));
  read_register(REG_IRQ_STATUS, data);
  if (data[1] !== 1'b1)
    fail("IRQ_STATUS[1] not set by a dropped event");
  @(cfg_sample_event);
  if (irq !== 1'b1)
    fail("irq low with IRQ_STATUS[1] set and enabled");
  write_register(REG_IRQ_STATUS, 32'h2);
  $display("overload: %0d events to tracker bank 0, %0d dropped", flood, dropped_after - dropped_before);

  // Dropped ACKs and NAKs under traffic, recovered by timeout
  write_register(REG_RETRY_TIMEOUT, 4);
  set_payload_length(52);
  activate_range(0, 1);
  activate_qp(4, 1);
  activate_qp(8, 1);
  set_enable(1);
  wait_core_cycles(1000);
  peer_drop[4] = 1;
  for (int i = 0; i < 200; i++)
    send_rx(new_rx_frame(KIND_ACK, 4 * (20 + i % 100), 24'(i)), 1);
  wait_rx_idle();
  wait_core_cycles(6000);
  read_register(REG_EVENTS_DROPPED, data);
  if (data == dropped_after)
    fail("no event dropped by the flood under traffic");
  stop_and_drain();
  check_peer_complete(0, 12);
  for (int q = 0; q <= 8; q += 4) begin
    fetch_qp_state(q);
    if (fetched_track[0] !== 1'b0)
      fail($sformatf("QP %0d stopped after the ACK flood", q));
  end
  check_tx_counters();
  check_rx_counters();

  // CNP incast to one rate bank under 2-beat sends, with a QP state read pending
  activate_qp(12, 1);
  set_enable(1);
  wait_core_cycles(500);
  frames_before = tx_frames_seen;
  for (int i = 0; i < 64; i++)
    send_rx(new_rx_frame(KIND_CNP, 4 * i + 16, 0), 1);
  wait_core_cycles(20);
  read_start = core_cycle;
  write_register(REG_QP_SELECT, 16);
  read_register(REG_QP_RATE0, data);
  read_cycles = core_cycle - read_start;
  $display("overload: QP state read during a 64-CNP incast took %0d cycles", read_cycles);
  wait_rx_idle();
  if (tx_frames_seen == frames_before)
    fail("no TX frame during the CNP incast");
  wait_core_cycles(500);
  for (int i = 0; i < 64; i++) begin
    fetch_qp_state(4 * i + 16);
    if (field_current_rate(fetched_rate) >= int'(register_value[REG_RATE_MAX >> 2]))
      fail($sformatf("QP %0d not cut by its CNP in the incast", 4 * i + 16));
  end
  stop_and_drain();
  check_peer_complete(0, 16);
  check_tx_counters();
  check_rx_counters();

  // Spacing of slow QPs granted around sweep visits
  check_slow_spacing();
endtask

// Soft reset re-initializes the rate words at a low RATE_MAX; the gap exceeds one sweep period.
// Every send floors its time at now less one sweep period before adding the gap, so two packets of a QP
// are at least the gap less one sweep period apart, and a QP that is granted within one sweep period of
// its time keeps its schedule.
task automatic check_slow_spacing();
  int rate;
  int gap;
  int sweep_period;
  int frame_bytes;
  int qp;
  longint span;
  longint count;
  rate = 1500;
  frame_bytes = 74 + 52;
  gap = frame_gap(reciprocal(rate), frame_bytes);
  sweep_period = 512;
  write_register(REG_RATE_MAX, rate);
  write_register(REG_RATE_MIN, 100);
  soft_reset_and_wait(4000);
  reset_peer();
  clear_counter_expectations();
  for (int q = 0; q < 8; q++) begin
    qp = 9 * q;
    watch_enable[qp] = 1;
    watch_count[qp] = 0;
    watch_closest[qp] = 1000000;
    activate_qp(qp, 1);
  end
  set_enable(1);
  wait_core_cycles(30000);
  stop_and_drain();
  for (int q = 0; q < 8; q++) begin
    qp = 9 * q;
    watch_enable[qp] = 0;
    count = watch_count[qp];
    span = watch_last[qp] - watch_first[qp];
    $display("overload: QP %0d at %0d Mb/s, gap %0d cycles: %0d packets over %0d cycles, closest %0d cycles apart",
             qp, rate, gap, count, span, watch_closest[qp]);
    if (count < 30000 / gap - 3) begin
      fail($sformatf("slow QP %0d sent %0d packets in 30000 cycles at a gap of %0d", qp, count, gap));
      continue;
    end
    if (watch_closest[qp] < gap - sweep_period)
      fail($sformatf("QP %0d packets %0d cycles apart, gap %0d", qp, watch_closest[qp], gap));
    if ((count - 1) * gap > span + gap)
      fail($sformatf("QP %0d sent %0d packets in %0d cycles at a gap of %0d", qp, count, span, gap));
    if (span > (count - 1) * gap + sweep_period + gap)
      fail($sformatf("QP %0d took %0d cycles for %0d packets at a gap of %0d", qp, span, count, gap));
  end
  check_peer_complete(0, 72);
endtask

// PACING

// Sends counted per QP from a snapshot of qp_tx_count.
longint sends_before [NUM_QPS];

task automatic snapshot_sends();
  for (int q = 0; q < NUM_QPS; q++)
    sends_before[q] = qp_tx_count[q];
endtask

task automatic run_pacing();
  longint word_on [16];
  longint word_off [16];
  longint window;
  longint sent;
  longint fewest;
  longint most;
  int rate;
  int gap;
  int sweep_period;
  int frame_bytes;
  int block_cycles;
  int lowest;
  int highest;
  int word;
  watchdog_cycles = 120000;
  start_run(reset_length_cycles);
  frame_bytes = 74 + 52;
  set_payload_length(52);

  // WINDOW of one with the ACKs held back: every QP sends exactly one packet. Blocks of eight QPs of one
  // tracker bank are activated together, so four grants reach that bank back to back.
  write_register(REG_WINDOW, 1);
  peer_latency = 3000;
  set_enable(1);
  snapshot_sends();
  for (int w = 0; w < 16; w++) begin
    for (int r = 0; r < 4; r++) begin
      set_active_word(w, 32'h11111111 << r);
      wait_core_cycles(60);
    end
    set_active_word(w, 0);
  end
  stop_and_drain();
  peer_latency = 100;
  write_register(REG_WINDOW, 64);
  for (int q = 0; q < NUM_QPS; q++)
    if (qp_tx_count[q] - sends_before[q] != 1)
      fail($sformatf("QP %0d sent %0d packets with WINDOW 1 and its ACK held back", q,
                     qp_tx_count[q] - sends_before[q]));
  check_peer_complete(0, NUM_QPS);
  check_tx_counters();
  check_rx_counters();
  expect_counter(REG_STALE_ACKS, 0, "STALE_ACKS after the WINDOW 1 blocks");
  $display("pacing: 512 QPs in blocks of 8 sent one packet each with WINDOW 1");

  // Every QP at a gap below one sweep period: 64 QPs of one tracker bank at a time, half the line.
  // A QP sends at its gap, with at most two sweep periods of backlog at the start and one of lag at the end.
  rate = 3544;
  gap = frame_gap(reciprocal(rate), frame_bytes);
  sweep_period = 512;
  block_cycles = 4000;
  write_register(REG_RATE_MAX, rate);
  soft_reset_and_wait(4000);
  reset_peer();
  clear_counter_expectations();
  set_enable(1);
  snapshot_sends();
  for (int block = 0; block < 8; block++) begin
    int r;
    int half;
    r = block % 4;
    half = block / 4;
    for (int w = 8 * half; w < 8 * half + 8; w++) begin
      set_active_word(w, 32'h11111111 << r);
      word_on[w] = core_cycle;
    end
    wait_core_cycles(block_cycles);
    for (int w = 8 * half; w < 8 * half + 8; w++) begin
      set_active_word(w, 0);
      word_off[w] = core_cycle;
    end
    wait_core_cycles(200);
    fewest = 1000000;
    most = 0;
    for (int i = 0; i < 64; i++) begin
      int q;
      q = 256 * half + 4 * i + r;
      word = q / 32;
      window = word_off[word] - word_on[word];
      sent = qp_tx_count[q] - sends_before[q];
      if (sent < fewest)
        fewest = sent;
      if (sent > most)
        most = sent;
      lowest = int'((window - sweep_period) / gap) - 1;
      highest = int'((window + 2 * sweep_period) / gap) + 2;
      if (sent < lowest || sent > highest)
        fail($sformatf("QP %0d sent %0d packets in %0d cycles at a gap of %0d, expected %0d to %0d", q, sent,
                       window, gap, lowest, highest));
    end
    $display("pacing: QPs %0d mod 4 of %0d to %0d, gap %0d cycles, %0d to %0d packets in %0d cycles", r,
             256 * half, 256 * half + 255, gap, fewest, most, block_cycles);
  end
  stop_and_drain();
  check_peer_complete(0, NUM_QPS);
  check_tx_counters();
  check_rx_counters();
  // ACKs reach the tracker in order and each acknowledges a packet in flight
  expect_counter(REG_STALE_ACKS, 0, "STALE_ACKS after pacing");
  expect_counter(REG_TIMEOUTS, 0, "TIMEOUTS after pacing");
endtask

// CREDITS AND SEND-PENDING BITS

localparam int TRACK_CREDITS = 4;                // per tracker bank
localparam int CREDIT_LOOP_CYCLES = 9;           // grant to the grant that spends its tracker credit again
localparam int PENDING_CNP_DELAY = 7;            // idle cycles on rx_axis between a trial's ACK and its CNP

// QPs of one tracker bank alone send 2-beat frames at RATE_MAX. A tracker credit is returned with the
// packet's move to the builder in cycle 7 of the send path and spent again two cycles later, so each of
// the bank's four credits serves at most one grant in 9 cycles, and one in 10 when the tracker's sweep
// slot delays the read. The builder and the TX stream could take one frame every two cycles.
task automatic check_track_credits();
  int span;
  longint start;
  longint frames;
  longint most;
  longint least;
  span = 3000;
  most = TRACK_CREDITS * (span / CREDIT_LOOP_CYCLES + 1) + 4;
  least = TRACK_CREDITS * span / (CREDIT_LOOP_CYCLES + 1) - 4;
  peer_ack_every = 8;
  set_enable(1);
  for (int t = 0; t < 4; t++) begin
    for (int w = 0; w < 4; w++)
      set_active_word(w, 32'h11111111 << t);
    wait_core_cycles(500);
    start = tx_frames_seen;
    wait_core_cycles(span);
    frames = tx_frames_seen - start;
    for (int w = 0; w < 4; w++)
      set_active_word(w, 0);
    wait_core_cycles(300);
    $display("grants: 32 QPs of tracker bank %0d sent %0d frames of 2 beats in %0d cycles, limits %0d to %0d", t,
             frames, span, least, most);
    if (frames > most || frames < least)
      fail($sformatf("tracker bank %0d alone sent %0d frames in %0d cycles, %0d credits allow %0d to %0d", t,
                     frames, span, TRACK_CREDITS, least, most));
  end
  stop_and_drain();
  peer_ack_every = 1;
  check_peer_complete(0, 128);
  check_tx_counters();
  check_rx_counters();
endtask

// A CNP that reaches the rate bank while a QP's send is pending writes a rate update computed without
// that send. While the QP is rate-pending such a set must be ignored, or the QP is granted again once the
// tracker's send update reopens its window, ahead of its gap. With WINDOW 2 and two packets in flight
// unacknowledged, an ACK of both releases one grant, and a CNP 7 idle cycles behind the ACK on rx_axis
// reaches the rate bank in the cycle in which that send can first be served, or one before. Whether its
// read comes ahead of the send's depends on the phase of the ACK against the tracker's sweep slot, which
// the bench cannot see, so every QP is tried in two rounds whose ACKs fall two cycles apart modulo 4.
// At 1,130 Mb/s the gap of a 126-byte frame is 803 cycles, more than a sweep period, so no send leaves
// the QP eligible. DCQCN_G of 0 with an alpha period of one visit returns alpha to 0 before each CNP, so
// the cut keeps Rc, moves next_time by a few cycles only and leaves the CNP's update a set. QPs are
// deactivated eight at a time once tried, so that their next sends do not compete with later trials.
task automatic check_pending_sets();
  rate_state_t state;
  longint ack_cycle [NUM_QPS];
  longint deadline;
  logic [31:0] data;
  int rate;
  int gap_cut;
  int sweep_period;
  int waiting;
  rate = 1130;
  sweep_period = 512;
  state.current_rate = rate;
  state.target_rate = rate;
  state.alpha = 0;
  state.cycles_per_byte = reciprocal(rate);
  state.packet_count = 0;
  state.gap_stale = 0;
  state.rate_timer = 0;
  state.alpha_timer = 0;
  state.timer_stage = 0;
  state.byte_stage = 0;
  write_register(REG_RATE_MAX, rate);
  write_register(REG_WINDOW, 2);
  write_register(REG_DCQCN_G, 0);
  write_register(REG_DCQCN_PERIODS, 32'h01FF);
  soft_reset_and_wait(4000);
  reset_peer();
  clear_counter_expectations();

  // ACKs from the responder are held back for the rest of the run.
  peer_latency = 1000000;
  set_enable(1);
  for (int round = 0; round < 2; round++) begin
    state = dcqcn_cut(state);
    state.alpha = 0;
    gap_cut = frame_gap(state.cycles_per_byte, 74 + 52);

    // Two packets in flight on every QP, and its time passed
    for (int n = 0; n < 16; n++)
      set_active_word(n, 32'hFFFFFFFF);
    deadline = core_cycle + 10000;
    do begin
      wait_core_cycles(200);
      waiting = 0;
      for (int q = 0; q < NUM_QPS; q++)
        if (sent_next[q] - ack_delivered[q] != 24'd2)
          waiting++;
    end while (waiting > 0 && core_cycle < deadline);
    if (waiting > 0)
      fail($sformatf("round %0d: %0d QPs without two packets in flight at WINDOW 2", round, waiting));
    wait_core_cycles(3 * sweep_period);

    for (int q = 0; q < NUM_QPS; q++) begin
      rx_frame frame;
      watch_enable[q] = 1;
      watch_count[q] = 0;
      watch_closest[q] = 1000000;
      // The ACK's first beat is presented in a cycle of 2 * round modulo 4.
      @(core_drive_event);
      while (core_cycle % 4 != longint'((2 * round + 3) % 4))
        @(core_drive_event);
      ack_cycle[q] = core_cycle + 1;
      send_rx(new_rx_frame(KIND_ACK, q, sent_next[q] - 24'd1), 1);
      frame = new_rx_frame(KIND_CNP, q, 0);
      frame.idle_before = PENDING_CNP_DELAY;
      send_rx(frame, 1);
      wait_rx_idle();
      wait_core_cycles(8);
      if (q % 8 == 7)
        set_active_word(q / 32, register_value[(REG_QP_ACTIVE0 >> 2) + q / 32] & ~(32'hFF << (q % 32 - 7)));
    end
    wait_core_cycles(100);
    for (int q = 0; q < NUM_QPS; q++) begin
      watch_enable[q] = 0;
      if (watch_count[q] == 0)
        fail($sformatf("round %0d: QP %0d sent nothing after the ACK of its two packets", round, q));
      else if (watch_first[q] - ack_cycle[q] > 40)
        fail($sformatf("round %0d: QP %0d sent %0d cycles after its ACK, not released by it", round, q,
                       watch_first[q] - ack_cycle[q]));
      else if (watch_count[q] > 1 && watch_closest[q] < gap_cut - sweep_period)
        fail($sformatf("round %0d: QP %0d sent two packets %0d cycles apart after a CNP during its send, gap %0d",
                       round, q, watch_closest[q], gap_cut));
    end
    $display("grants: round %0d, 512 QPs each released by an ACK with a CNP behind it; gap %0d cycles", round,
             gap_cut);
  end
  set_enable(0);
  deadline = core_cycle + 4000;
  do
    read_register(REG_STATUS, data);
  while (!data[2] && core_cycle < deadline);
  check_peer_complete(0, NUM_QPS);
  check_tx_counters();
  check_rx_counters();
endtask

// FIRST REQUESTS OF A GROUP
// A grant that enters a group of 32 QPs from an earlier group, or wraps around to it, takes the group's
// lowest request. Here every group holds one set of requests at a time inside one aligned block of four
// QPs: all four, the upper three, the upper two or the top one, at one of the group's eight blocks.
// Neighbouring groups hold different sets, so their lowest QPs differ in the two low bits, which choose
// the rate and tracker banks. In 32 rounds every group holds every set at every block. Every QP of a set
// must send in its round, and the checks on every TX packet (PSN order above all) must hold.
localparam int SET_ROUND_CYCLES = 300;

task automatic check_first_requests();
  logic [3:0] sets [4];
  logic [31:0] words [16];
  logic [23:0] sent_before [NUM_QPS];
  int silent;
  sets[0] = 4'b1111;
  sets[1] = 4'b1110;
  sets[2] = 4'b1100;
  sets[3] = 4'b1000;
  set_enable(1);
  for (int round = 0; round < 32; round++) begin
    for (int g = 0; g < 16; g++)
      words[g] = 32'(sets[(g + round / 8) % 4]) << (4 * ((g + round) % 8));
    for (int g = 0; g < 16; g++)
      set_active_word(g, words[g]);
    for (int q = 0; q < NUM_QPS; q++)
      sent_before[q] = sent_next[q];
    wait_core_cycles(SET_ROUND_CYCLES);
    silent = 0;
    for (int q = 0; q < NUM_QPS; q++)
      if (words[q / 32][q % 32] && sent_next[q] == sent_before[q])
        silent++;
    if (silent > 0)
      fail($sformatf("first requests, round %0d: %0d active QPs sent nothing in %0d cycles", round, silent,
                     SET_ROUND_CYCLES));
  end
  for (int g = 0; g < 16; g++)
    set_active_word(g, 0);
  stop_and_drain();
  check_peer_complete(0, NUM_QPS);
  check_tx_counters();
  check_rx_counters();
  $display("grants: 32 rounds of one set of requests in one block of four QPs of every group");
endtask

task automatic run_grants();
  watchdog_cycles = 120000;
  start_run(reset_length_cycles);
  set_payload_length(52);
  check_track_credits();
  check_first_requests();
  check_pending_sets();
endtask

// INCAST AND SAME-QP DISTANCES

function automatic bit rate_fields_equal(input rate_state_t a, input rate_state_t b);
  return a.current_rate == b.current_rate && a.target_rate == b.target_rate && a.alpha == b.alpha
         && a.cycles_per_byte == b.cycles_per_byte && a.gap_stale == b.gap_stale
         && a.timer_stage == b.timer_stage && a.byte_stage == b.byte_stage;
endfunction

task automatic run_incast();
  rate_state_t earlier [4];
  rate_state_t expected;
  rate_state_t later;
  rate_state_t start_state;
  longint fetch_cycle;
  int qps [4];
  int cuts [4];
  int order [NUM_QPS];
  int pick;
  int swap;
  watchdog_cycles = 300000;
  start_run(reset_length_cycles);
  set_payload_length(52);

  // Alpha decays to 1 with DCQCN_G = 1, so that later cuts take off a fraction of a percent each
  write_register(REG_DCQCN_G, 1);
  write_register(REG_DCQCN_PERIODS, 32'h01FF);
  wait_core_cycles(14 * 512);
  write_register(REG_DCQCN_G, 8);
  write_register(REG_DCQCN_PERIODS, 32'hFFFF);
  write_register(REG_DCQCN_BYTES, 2047);

  // CNPs to QPs that send 2-beat frames back to back, one QP in each macro pair of each rate bank.
  // Reads of a QP's sends and cuts meet at every distance; each cut must survive the sends around it.
  set_enable(1);
  for (int round = 0; round < 4; round++) begin
    qps[0] = 40 * round + 6;
    qps[1] = 40 * round + 7;
    qps[2] = 40 * round + 262;
    qps[3] = 40 * round + 263;
    for (int k = 0; k < 4; k++) begin
      fetch_rate(qps[k], earlier[k], fetch_cycle);
      cuts[k] = 0;
      activate_qp(qps[k], 1);
    end
    wait_core_cycles(100);
    for (int n = 0; n < 48; n++) begin
      rx_frame frame;
      pick = $urandom_range(3);
      frame = new_rx_frame(KIND_CNP, qps[pick], 0);
      frame.idle_before = $urandom_range(20, 10);
      send_rx(frame, 1);
      cuts[pick]++;
    end
    wait_rx_idle();
    wait_core_cycles(40);
    for (int k = 0; k < 4; k++)
      activate_qp(qps[k], 0);
    wait_core_cycles(200);
    for (int k = 0; k < 4; k++) begin
      fetch_rate(qps[k], later, fetch_cycle);
      expected = earlier[k];
      for (int c = 0; c < cuts[k]; c++)
        expected = dcqcn_cut(expected);
      if (!rate_fields_equal(later, expected))
        fail($sformatf("QP %0d after %0d CNPs while sending: %s, expected %s", qps[k], cuts[k], rate_text(later),
                       rate_text(expected)));
    end
    $display("incast: QPs %0d %0d %0d %0d took %0d %0d %0d %0d CNPs while sending", qps[0], qps[1], qps[2],
             qps[3], cuts[0], cuts[1], cuts[2], cuts[3]);
  end
  stop_and_drain();
  check_tx_counters();
  check_rx_counters();

  // One CNP to each of the 256 QPs of a rate bank in a random order, back to back, while four QPs of that
  // bank send 2-beat frames, so that sends compete with the CNPs for odd slots; then one more to each QP
  // in bursts by offset; then the other bank. Every word is checked at the end.
  soft_reset_and_wait(4000);
  reset_peer();
  clear_counter_expectations();
  set_enable(1);
  for (int bank = 0; bank < 2; bank++) begin
    for (int i = 0; i < 256; i++)
      order[i] = 2 * i + bank;
    for (int i = 255; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < 4; k++)
      activate_qp(64 * k + 32 + bank, 1);
    wait_core_cycles(100);
    for (int i = 0; i < 256; i++)
      send_rx(new_rx_frame(KIND_CNP, order[i], 0), 1);
    wait_rx_idle();

    // Then a burst of 16 CNPs for each offset within a group of 16 local QPs, one CNP to each group, so
    // that every QP waits in the pending bits as the only one of its group and is found as its group's
    // lowest pending QP. Sixteen more QPs of the bank, in both of its tracker banks, send, so that sends
    // hold every other odd slot, and the responder acknowledges every 16th packet only, so that its ACKs
    // leave rx_axis to the CNPs, one every two cycles, which then queue. A CNP for a QP whose pending bit
    // is still set would merge with it, so each burst starts once the pending bits ahead of it have
    // drained: a waiting CNP gets one of every four odd slots, 8 cycles, at the latest.
    for (int k = 0; k < 16; k++)
      activate_qp(32 * k + 16 + 2 * (k % 2) + bank, 1);
    peer_ack_every = 16;
    wait_core_cycles(8 * 256);
    for (int offset = 0; offset < 16; offset++) begin
      for (int group = 15; group >= 0; group--)
        send_rx(new_rx_frame(KIND_CNP, 2 * (16 * group + offset) + bank, 0), 1);
      wait_rx_idle();
      wait_core_cycles(8 * 16);
    end
    peer_ack_every = 1;
    for (int k = 0; k < 4; k++)
      activate_qp(64 * k + 32 + bank, 0);
    for (int k = 0; k < 16; k++)
      activate_qp(32 * k + 16 + 2 * (k % 2) + bank, 0);
  end
  stop_and_drain();
  check_peer_complete(0, NUM_QPS);
  wait_core_cycles(1000);
  start_state.current_rate = config_field(REG_RATE_MAX, 0, 19);
  start_state.target_rate = start_state.current_rate;
  start_state.alpha = 1023;
  start_state.cycles_per_byte = reciprocal(start_state.current_rate);
  start_state.packet_count = 0;
  start_state.gap_stale = 0;
  start_state.rate_timer = 0;
  start_state.alpha_timer = 0;
  start_state.timer_stage = 0;
  start_state.byte_stage = 0;
  expected = dcqcn_cut(dcqcn_cut(start_state));
  for (int q = 0; q < NUM_QPS; q++) begin
    fetch_rate(q, later, fetch_cycle);
    if (!rate_fields_equal(later, expected))
      fail($sformatf("QP %0d after one CNP of the incast and one of the bursts: %s, expected %s", q,
                     rate_text(later), rate_text(expected)));
  end
  $display("incast: 512 QPs cut twice, %s", rate_text(expected));

  // Recovery: an increase on every visit with RATE_AI at 0, so Rc closes on Rt and every gap is recomputed
  write_register(REG_RATE_AI, 0);
  write_register(REG_DCQCN_PERIODS, 32'hFF01);
  wait_core_cycles(24000);
  for (int q = 0; q < NUM_QPS; q++) begin
    fetch_rate(q, later, fetch_cycle);
    if (later.gap_stale || later.cycles_per_byte != reciprocal(later.current_rate)
        || later.current_rate + 1 < later.target_rate || later.current_rate > later.target_rate
        || later.target_rate != expected.target_rate)
      fail($sformatf("QP %0d after recovery from the incast: %s", q, rate_text(later)));
  end
  check_rx_counters();
  check_tx_counters();
endtask
