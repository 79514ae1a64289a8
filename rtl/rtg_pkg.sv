// Shared sizes, field layouts and event codes of Bluethroat-RTG.
package rtg_pkg;

  // SIZES
  localparam int NUM_QPS = 512;
  localparam int QP_WIDTH = 9;
  localparam int PSN_WIDTH = 24;
  localparam int TIME_WIDTH = 24;
  localparam int TRACK_BANKS = 4;
  localparam int TRACK_LOCAL_WIDTH = 7;

  // RX EVENTS
  localparam logic [1:0] EVENT_ACK = 2'd0;
  localparam logic [1:0] EVENT_NAK = 2'd1;
  localparam logic [1:0] EVENT_CNP = 2'd2;

  // RATE WORD (128 bits, high macro holds [127:64])
  localparam int RATE_WIDTH = 19;          // Mb/s
  localparam int ALPHA_WIDTH = 10;         // 0.10 fixed point, 1023 stands for 1
  localparam int CPB_WIDTH = 22;           // cycles per byte, 7.15 fixed point
  localparam int PACKET_COUNT_WIDTH = 11;
  localparam int VISIT_COUNT_WIDTH = 8;
  localparam int STAGE_WIDTH = 3;

  typedef struct packed {
    logic [RATE_WIDTH-1:0] current_rate;          // [127:109]
    logic [RATE_WIDTH-1:0] target_rate;           // [108:90]
    logic [ALPHA_WIDTH-1:0] alpha;                // [89:80]
    logic [TIME_WIDTH-1:0] next_time;             // [79:56]
    logic [CPB_WIDTH-1:0] cycles_per_byte;        // [55:34]
    logic [PACKET_COUNT_WIDTH-1:0] packet_count;  // [33:23]
    logic gap_stale;                              // [22]
    logic [VISIT_COUNT_WIDTH-1:0] rate_timer;     // [21:14]
    logic [VISIT_COUNT_WIDTH-1:0] alpha_timer;    // [13:6]
    logic [STAGE_WIDTH-1:0] timer_stage;          // [5:3]
    logic [STAGE_WIDTH-1:0] byte_stage;           // [2:0]
  } rate_word_t;

  // TRACKER WORD (64 bits)
  localparam int OFFSET_WIDTH = 10;
  localparam int RETRY_TIMER_WIDTH = 16;
  localparam int RETRY_COUNT_WIDTH = 3;

  typedef struct packed {
    logic [PSN_WIDTH-1:0] unacked_psn;            // [63:40]
    logic [OFFSET_WIDTH-1:0] next_offset;         // [39:30] next PSN minus unacked PSN
    logic [OFFSET_WIDTH-1:0] sent_offset;         // [29:20] highest sent PSN plus one, minus unacked PSN
    logic [RETRY_TIMER_WIDTH-1:0] retry_timer;    // [19:4] sweep visits since the last progress
    logic [RETRY_COUNT_WIDTH-1:0] retry_count;    // [3:1]
    logic stopped;                                // [0]
  } track_word_t;

  // CONFIGURATION (cfg_clk registers, read by core_clk units through one register stage)
  typedef struct packed {
    logic enable;
    logic [47:0] local_mac;
    logic [47:0] peer_mac;
    logic [31:0] local_ip;
    logic [31:0] peer_ip;
    logic vlan_enable;
    logic [2:0] vlan_priority;
    logic [11:0] vlan_id;
    logic [5:0] dscp;
    logic [6:0] udp_source_high;                  // source port = {udp_source_high, qp}
    logic [23:0] local_qpn_base;
    logic [23:0] remote_qpn_base;
    logic [31:0] rkey;
    logic [63:0] address_base;
    logic [12:0] payload_length;                  // bytes, multiple of 4, 4 to 4096
    logic [3:0] alpha_shift;                      // g = 2^-alpha_shift
    logic [VISIT_COUNT_WIDTH-1:0] rate_period;    // sweep visits
    logic [VISIT_COUNT_WIDTH-1:0] alpha_period;   // sweep visits
    logic [PACKET_COUNT_WIDTH-1:0] byte_threshold;  // packets
    logic [STAGE_WIDTH-1:0] fast_recovery_steps;  // F
    logic [RATE_WIDTH-1:0] additive_step;         // Mb/s
    logic [RATE_WIDTH-1:0] hyper_step;            // Mb/s
    logic [RATE_WIDTH-1:0] minimum_rate;          // Mb/s
    logic [RATE_WIDTH-1:0] maximum_rate;          // Mb/s
    logic [OFFSET_WIDTH-1:0] window;              // packets in flight
    logic [RETRY_TIMER_WIDTH-1:0] retry_timeout;  // tracker sweep visits
    logic [RETRY_COUNT_WIDTH-1:0] retry_limit;
  } config_t;

  // RX PIN REGISTERS
  // The parser reads these first-beat bits and tkeep bits, at tag offsets 0
  // and 4. Only they are registered at the pins, and they reach the parser
  // packed in ascending bit order.
  function automatic logic [511:0] rx_data_read_mask();
    logic [511:0] mask;
    mask = '0;
    mask[47:0] = '1;                  // destination MAC
    for (int v = 0; v <= 4; v += 4) begin
      mask[8*(12+v) +: 16] = '1;      // tag protocol or ethertype
      mask[8*(14+v) +: 8] = '1;       // version and IHL
      mask[8*(20+v) +: 6] = '1;       // MF and fragment offset
      mask[8*(21+v) +: 8] = '1;
      mask[8*(23+v) +: 8] = '1;       // protocol
      mask[8*(30+v) +: 32] = '1;      // destination IP
      mask[8*(36+v) +: 16] = '1;      // UDP destination port
      mask[8*(42+v) +: 8] = '1;       // BTH opcode
      mask[8*(47+v) +: 24] = '1;      // destination QPN
      mask[8*(51+v) +: 24] = '1;      // PSN
      mask[8*(54+v) +: 8] = '1;       // AETH syndrome
    end
    return mask;
  endfunction

  localparam logic [511:0] RX_DATA_READ = rx_data_read_mask();
  // Last byte of a one-beat ACK or NAK, and of the second beat of a CNP
  localparam logic [63:0] RX_KEEP_READ = (64'd1 << 9) | (64'd1 << 13) | (64'd1 << 57) | (64'd1 << 61);
  localparam int RX_DATA_READ_WIDTH = $countones(RX_DATA_READ);  // 324
  localparam int RX_KEEP_READ_WIDTH = $countones(RX_KEEP_READ);  // 4

  // Position of beat bit index among the packed bits of mask
  function automatic int read_position(logic [511:0] mask, int index);
    return $countones(mask & ~({512{1'b1}} << index));
  endfunction

endpackage
