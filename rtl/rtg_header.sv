// RDMA WRITE Only header bytes 0 to 73 for the first two beats of a frame.
module rtg_header (
  // CONFIGURATION
  input  logic [47:0] local_mac,
  input  logic [47:0] peer_mac,
  input  logic [31:0] local_ip,
  input  logic [31:0] peer_ip,
  input  logic [2:0] vlan_priority,
  input  logic [11:0] vlan_id,
  input  logic [5:0] dscp,
  input  logic [6:0] udp_source_high,
  input  logic [31:0] rkey,

  // FRAME
  input  logic vlan,
  input  logic [8:0] qp,
  input  logic [23:0] destination_qpn,
  input  logic [23:0] psn,
  input  logic [63:0] address,
  input  logic [12:0] length,
  input  logic [15:0] checksum,

  output logic [73:0][7:0] header       // frame byte i in element i
);

  localparam int TAIL_BYTES = 58;       // untagged bytes 12 to 69

  // UNTAGGED TAIL
  // Element i is untagged frame byte 12 + i.
  logic [TAIL_BYTES-1:0][7:0] tail;
  logic [15:0] total_length;
  logic [15:0] udp_length;

  assign total_length = 16'(length) + 16'd60;
  assign udp_length = 16'(length) + 16'd40;

  always_comb begin
    tail = '0;
    // Ethernet type
    tail[0] = 8'h08;
    tail[1] = 8'h00;
    // IPv4
    tail[2] = 8'h45;
    tail[3] = {dscp, 2'b10};
    tail[4] = total_length[15:8];
    tail[5] = total_length[7:0];
    tail[8] = 8'h40;
    tail[10] = 8'd64;
    tail[11] = 8'd17;
    tail[12] = checksum[15:8];
    tail[13] = checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      tail[14 + i] = local_ip[31 - 8 * i -: 8];
      tail[18 + i] = peer_ip[31 - 8 * i -: 8];
    end
    // UDP
    tail[22] = {udp_source_high, qp[8]};
    tail[23] = qp[7:0];
    tail[24] = 8'h12;
    tail[25] = 8'hB7;
    tail[26] = udp_length[15:8];
    tail[27] = udp_length[7:0];
    // BTH
    tail[30] = 8'h0A;
    tail[32] = 8'hFF;
    tail[33] = 8'hFF;
    for (int i = 0; i < 3; i++) begin
      tail[35 + i] = destination_qpn[23 - 8 * i -: 8];
      tail[39 + i] = psn[23 - 8 * i -: 8];
    end
    tail[38] = 8'h80;
    // RETH
    for (int i = 0; i < 8; i++) begin
      tail[42 + i] = address[63 - 8 * i -: 8];
    end
    for (int i = 0; i < 4; i++) begin
      tail[50 + i] = rkey[31 - 8 * i -: 8];
    end
    tail[56] = 8'(length >> 8);
    tail[57] = length[7:0];
  end

  // ROTATOR
  // A tag moves every byte from 12 on by four lanes.
  always_comb begin
    header = '0;
    for (int i = 0; i < 6; i++) begin
      header[i] = peer_mac[47 - 8 * i -: 8];
      header[6 + i] = local_mac[47 - 8 * i -: 8];
    end
    if (vlan) begin
      header[12] = 8'h81;
      header[13] = 8'h00;
      header[14] = {vlan_priority, 1'b0, vlan_id[11:8]};
      header[15] = vlan_id[7:0];
      for (int i = 0; i < TAIL_BYTES; i++) begin
        header[16 + i] = tail[i];
      end
    end else begin
      for (int i = 0; i < TAIL_BYTES; i++) begin
        header[12 + i] = tail[i];
      end
    end
  end

endmodule
