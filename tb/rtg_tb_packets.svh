// CRC-32

function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
  logic [31:0] next;
  next = crc ^ {24'd0, value};
  for (int i = 0; i < 8; i++)
    next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
  return next;
endfunction

// PRBS31 PAYLOAD BYTE STREAM

logic [30:0] prbs_window;
longint prbs_position;

// Positions the generator on frame byte start_byte of the sequence seeded by (qp, psn).
function automatic void prbs_start(input int qp, input logic [23:0] psn, input int start_byte);
  logic [30:0] seed;
  logic bit_value;
  seed = {1'b1, qp[8:0], psn[20:0]};
  prbs_window = seed;
  prbs_position = 31;
  while (prbs_position < 8 * longint'(start_byte)) begin
    bit_value = prbs_window[0] ^ prbs_window[28];
    prbs_window = {bit_value, prbs_window[30:1]};
    prbs_position++;
  end
endfunction

function automatic logic [7:0] prbs_next_byte();
  logic [7:0] value;
  logic bit_value;
  for (int k = 0; k < 8; k++) begin
    bit_value = prbs_window[0] ^ prbs_window[28];
    prbs_window = {bit_value, prbs_window[30:1]};
    value[k] = bit_value;
  end
  prbs_position += 8;
  return value;
endfunction

// IPV4 HEADER CHECKSUM

function automatic logic [15:0] ip_checksum(input logic [7:0] header [20]);
  logic [31:0] sum;
  sum = 0;
  for (int i = 0; i < 20; i += 2)
    if (i != 10)
      sum += {header[i], header[i + 1]};
  sum = sum[15:0] + sum[31:16];
  sum = sum[15:0] + sum[31:16];
  return ~sum[15:0];
endfunction

// EXPECTED TX FRAME

logic [7:0] expected_bytes [8192];
int expected_length;

function automatic logic [47:0] register_mac(input int low_address, input int high_address);
  return {register_value[high_address >> 2][15:0], register_value[low_address >> 2]};
endfunction

// Builds the RDMA WRITE Only frame of (qp, psn) from the register values, payload length_bytes.
function automatic void build_tx_frame(input int qp, input logic [23:0] psn, input int length_bytes, input bit tagged_frame);
  int v;
  int ip_start;
  logic [7:0] header [20];
  logic [15:0] checksum;
  logic [63:0] address;
  logic [23:0] destination_qpn;
  logic [47:0] peer_mac;
  logic [47:0] local_mac;
  logic [31:0] crc;
  logic [31:0] vlan;
  int j;

  v = tagged_frame ? 4 : 0;
  vlan = register_value[REG_VLAN >> 2];
  expected_length = 74 + v + length_bytes;
  peer_mac = register_mac(REG_PEER_MAC_LOW, REG_PEER_MAC_HIGH);
  local_mac = register_mac(REG_LOCAL_MAC_LOW, REG_LOCAL_MAC_HIGH);

  // Ethernet
  for (int i = 0; i < 6; i++) begin
    expected_bytes[i] = peer_mac[47 - 8 * i -: 8];
    expected_bytes[6 + i] = local_mac[47 - 8 * i -: 8];
  end
  if (v == 4) begin
    expected_bytes[12] = 8'h81;
    expected_bytes[13] = 8'h00;
    expected_bytes[14] = {vlan[14:12], 1'b0, vlan[11:8]};
    expected_bytes[15] = vlan[7:0];
  end
  expected_bytes[12 + v] = 8'h08;
  expected_bytes[13 + v] = 8'h00;

  // IPv4
  ip_start = 14 + v;
  header[0] = 8'h45;
  header[1] = {register_value[REG_DSCP >> 2][5:0], 2'b10};
  header[2] = 8'((60 + length_bytes) >> 8);
  header[3] = 8'(60 + length_bytes);
  header[4] = 8'h00;
  header[5] = 8'h00;
  header[6] = 8'h40;
  header[7] = 8'h00;
  header[8] = 8'd64;
  header[9] = 8'd17;
  header[10] = 8'h00;
  header[11] = 8'h00;
  for (int i = 0; i < 4; i++) begin
    header[12 + i] = register_value[REG_LOCAL_IP >> 2][31 - 8 * i -: 8];
    header[16 + i] = register_value[REG_PEER_IP >> 2][31 - 8 * i -: 8];
  end
  checksum = ip_checksum(header);
  header[10] = checksum[15:8];
  header[11] = checksum[7:0];
  for (int i = 0; i < 20; i++)
    expected_bytes[ip_start + i] = header[i];

  // UDP
  expected_bytes[34 + v] = {register_value[REG_UDP_SOURCE >> 2][15:9], qp[8]};
  expected_bytes[35 + v] = qp[7:0];
  expected_bytes[36 + v] = 8'h12;
  expected_bytes[37 + v] = 8'hB7;
  expected_bytes[38 + v] = 8'((40 + length_bytes) >> 8);
  expected_bytes[39 + v] = 8'(40 + length_bytes);
  expected_bytes[40 + v] = 8'h00;
  expected_bytes[41 + v] = 8'h00;

  // BTH
  destination_qpn = register_value[REG_REMOTE_QPN_BASE >> 2][23:0] + 24'(qp);
  expected_bytes[42 + v] = 8'h0A;
  expected_bytes[43 + v] = 8'h00;
  expected_bytes[44 + v] = 8'hFF;
  expected_bytes[45 + v] = 8'hFF;
  expected_bytes[46 + v] = 8'h00;
  expected_bytes[47 + v] = destination_qpn[23:16];
  expected_bytes[48 + v] = destination_qpn[15:8];
  expected_bytes[49 + v] = destination_qpn[7:0];
  expected_bytes[50 + v] = 8'h80;
  expected_bytes[51 + v] = psn[23:16];
  expected_bytes[52 + v] = psn[15:8];
  expected_bytes[53 + v] = psn[7:0];

  // RETH
  address = {register_value[REG_ADDRESS_BASE_HIGH >> 2], register_value[REG_ADDRESS_BASE_LOW >> 2]}
            + (64'(qp) << 20) + (64'(psn[7:0]) << 12);
  for (int i = 0; i < 8; i++)
    expected_bytes[54 + v + i] = address[63 - 8 * i -: 8];
  for (int i = 0; i < 4; i++) begin
    expected_bytes[62 + v + i] = register_value[REG_RKEY >> 2][31 - 8 * i -: 8];
    expected_bytes[66 + v + i] = 8'(length_bytes >> (24 - 8 * i));
  end

  // Payload
  prbs_start(qp, psn, 70 + v);
  for (int i = 0; i < length_bytes; i++)
    expected_bytes[70 + v + i] = prbs_next_byte();

  // ICRC over the masked IP, UDP and BTH headers, the RETH and the payload
  crc = 32'hFFFFFFFF;
  for (int i = 0; i < 8; i++)
    crc = crc32_byte(crc, 8'hFF);
  for (j = ip_start; j < 70 + v + length_bytes; j++) begin
    if (j == ip_start + 1 || j == ip_start + 8 || j == ip_start + 10 || j == ip_start + 11
        || j == 40 + v || j == 41 + v || j == 46 + v)
      crc = crc32_byte(crc, 8'hFF);
    else
      crc = crc32_byte(crc, expected_bytes[j]);
  end
  crc = ~crc;
  for (int i = 0; i < 4; i++)
    expected_bytes[70 + v + length_bytes + i] = crc[8 * i +: 8];
endfunction

function automatic string tx_field_name(input int offset, input int v, input int length_bytes);
  if (offset < 6) return "destination MAC";
  if (offset < 12) return "source MAC";
  if (offset < 12 + v) return "VLAN tag";
  if (offset < 14 + v) return "ethertype";
  if (offset < 34 + v) return "IPv4 header";
  if (offset < 42 + v) return "UDP header";
  if (offset < 47 + v) return "BTH opcode, flags or P_Key";
  if (offset < 50 + v) return "BTH destination QPN";
  if (offset < 51 + v) return "BTH AckReq";
  if (offset < 54 + v) return "BTH PSN";
  if (offset < 62 + v) return "RETH virtual address";
  if (offset < 66 + v) return "RETH R_Key";
  if (offset < 70 + v) return "RETH DMA length";
  if (offset < 70 + v + length_bytes) return "payload";
  return "ICRC";
endfunction

// RX FRAMES FROM THE PEER

// Fills frame_data with an ACK (syndrome 0), a NAK (syndrome 0x60) or a CNP for local QP qp.
function automatic void build_rx_frame(input rx_frame frame, input int kind, input int qp, input logic [23:0] psn,
                              input logic [7:0] syndrome);
  int v;
  int length;
  logic [7:0] header [20];
  logic [15:0] checksum;
  logic [23:0] destination_qpn;
  logic [47:0] peer_mac;
  logic [47:0] local_mac;
  logic [31:0] vlan;

  v = rx_vlan ? 4 : 0;
  vlan = register_value[REG_VLAN >> 2];
  length = (kind == KIND_CNP) ? 74 + v : 58 + v;
  peer_mac = register_mac(REG_PEER_MAC_LOW, REG_PEER_MAC_HIGH);
  local_mac = register_mac(REG_LOCAL_MAC_LOW, REG_LOCAL_MAC_HIGH);
  frame.data = new[length];
  foreach (frame.data[i])
    frame.data[i] = 8'h00;

  for (int i = 0; i < 6; i++) begin
    frame.data[i] = local_mac[47 - 8 * i -: 8];
    frame.data[6 + i] = peer_mac[47 - 8 * i -: 8];
  end
  if (v == 4) begin
    frame.data[12] = 8'h81;
    frame.data[13] = 8'h00;
    frame.data[14] = {vlan[14:12], 1'b0, vlan[11:8]};
    frame.data[15] = vlan[7:0];
  end
  frame.data[12 + v] = 8'h08;
  frame.data[13 + v] = 8'h00;

  header[0] = 8'h45;
  header[1] = 8'h02;
  header[2] = 8'((length - 14 - v) >> 8);
  header[3] = 8'(length - 14 - v);
  header[4] = 8'h00;
  header[5] = 8'h00;
  header[6] = 8'h40;
  header[7] = 8'h00;
  header[8] = 8'd64;
  header[9] = 8'd17;
  header[10] = 8'h00;
  header[11] = 8'h00;
  for (int i = 0; i < 4; i++) begin
    header[12 + i] = register_value[REG_PEER_IP >> 2][31 - 8 * i -: 8];
    header[16 + i] = register_value[REG_LOCAL_IP >> 2][31 - 8 * i -: 8];
  end
  checksum = ip_checksum(header);
  header[10] = checksum[15:8];
  header[11] = checksum[7:0];
  for (int i = 0; i < 20; i++)
    frame.data[14 + v + i] = header[i];

  frame.data[34 + v] = 8'hC0;
  frame.data[35 + v] = 8'h01;
  frame.data[36 + v] = 8'h12;
  frame.data[37 + v] = 8'hB7;
  frame.data[38 + v] = 8'((length - 34 - v) >> 8);
  frame.data[39 + v] = 8'(length - 34 - v);

  destination_qpn = register_value[REG_LOCAL_QPN_BASE >> 2][23:0] + 24'(qp);
  frame.data[42 + v] = (kind == KIND_CNP) ? 8'h81 : 8'h11;
  frame.data[44 + v] = 8'hFF;
  frame.data[45 + v] = 8'hFF;
  frame.data[47 + v] = destination_qpn[23:16];
  frame.data[48 + v] = destination_qpn[15:8];
  frame.data[49 + v] = destination_qpn[7:0];
  frame.data[51 + v] = psn[23:16];
  frame.data[52 + v] = psn[15:8];
  frame.data[53 + v] = psn[7:0];
  if (kind != KIND_CNP)
    frame.data[54 + v] = syndrome;

  frame.kind = kind;
  frame.qp = qp;
  frame.psn = psn;
  frame.vlan_offset = v;
  frame.tuser = 0;
  frame.accepted = 1;
  frame.discarded = 0;
endfunction
