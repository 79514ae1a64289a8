// AXI4-Lite register slave in the cfg_clk domain.
module rtg_regs
  import rtg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic reset_pending,                 // readies and valids low, reset_regs follows

  // AXI4-LITE
  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  // CONFIGURATION
  output config_t configuration,
  output logic [NUM_QPS-1:0] qp_active,

  // CONTROL (core_clk levels)
  output logic soft_reset_request,            // held until soft_reset_busy
  input  logic soft_reset_busy,
  input  logic ready,
  input  logic tx_quiet,

  // TIME BASE
  output logic time_load_request,             // toggle
  output logic [TIME_WIDTH-1:0] time_load_value,
  input  logic time_load_done,
  input  logic [TIME_WIDTH-1:0] now,

  // STATE PORT
  output logic state_request,                 // toggle
  output logic [QP_WIDTH-1:0] state_qp,
  input  logic state_done,
  input  logic state_error,
  input  logic [127:0] rate_word,
  input  logic [63:0] track_word,
  output logic irq_clear_request,             // toggle
  output logic [2:0] irq_clear_mask,
  input  logic irq_clear_done,
  input  logic [2:0] irq_status,
  input  logic [10:0][31:0] counters
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ADDRESSES
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] IRQ_STATUS = 16'h008;
  localparam logic [15:0] IRQ_ENABLE = 16'h00C;
  localparam logic [15:0] LOCAL_MAC_LOW = 16'h010;
  localparam logic [15:0] LOCAL_MAC_HIGH = 16'h014;
  localparam logic [15:0] PEER_MAC_LOW = 16'h018;
  localparam logic [15:0] PEER_MAC_HIGH = 16'h01C;
  localparam logic [15:0] LOCAL_IP = 16'h020;
  localparam logic [15:0] PEER_IP = 16'h024;
  localparam logic [15:0] VLAN = 16'h028;
  localparam logic [15:0] DSCP = 16'h02C;
  localparam logic [15:0] UDP_SOURCE = 16'h030;
  localparam logic [15:0] LOCAL_QPN_BASE = 16'h034;
  localparam logic [15:0] REMOTE_QPN_BASE = 16'h038;
  localparam logic [15:0] RKEY = 16'h03C;
  localparam logic [15:0] ADDRESS_BASE_LOW = 16'h040;
  localparam logic [15:0] ADDRESS_BASE_HIGH = 16'h044;
  localparam logic [15:0] PAYLOAD_LENGTH = 16'h048;
  localparam logic [15:0] DCQCN_G = 16'h050;
  localparam logic [15:0] DCQCN_PERIODS = 16'h054;
  localparam logic [15:0] DCQCN_BYTES = 16'h058;
  localparam logic [15:0] DCQCN_F = 16'h05C;
  localparam logic [15:0] RATE_AI = 16'h060;
  localparam logic [15:0] RATE_HAI = 16'h064;
  localparam logic [15:0] RATE_MIN = 16'h068;
  localparam logic [15:0] RATE_MAX = 16'h06C;
  localparam logic [15:0] WINDOW = 16'h070;
  localparam logic [15:0] RETRY_TIMEOUT = 16'h074;
  localparam logic [15:0] RETRY_LIMIT = 16'h078;
  localparam logic [15:0] TIME_BASE = 16'h07C;
  localparam logic [15:0] QP_ACTIVE0 = 16'h080;
  localparam logic [15:0] QP_SELECT = 16'h0C0;
  localparam logic [15:0] QP_RATE0 = 16'h0C4;
  localparam logic [15:0] QP_TRACK0 = 16'h0D4;
  localparam logic [15:0] COUNTER0 = 16'h100;

  // Writes wait this many cycles after a CTRL write, so a PAYLOAD_LENGTH
  // write sees TX quiet only after the last grant's effect has reached it.
  localparam int CTRL_SETTLE_CYCLES = 3;

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        old_value[8*i +: 8] = data[8*i +: 8];
      end
    end
    return old_value;
  endfunction

  // REGISTER FILE
  logic enable;
  logic [2:0] irq_enable;
  logic [31:0] local_mac_low;
  logic [15:0] local_mac_high;
  logic [31:0] peer_mac_low;
  logic [15:0] peer_mac_high;
  logic [31:0] local_ip;
  logic [31:0] peer_ip;
  logic vlan_insert;
  logic [14:0] vlan_tag;
  logic [5:0] dscp;
  logic [6:0] udp_source_high;
  logic [23:0] local_qpn_base;
  logic [23:0] remote_qpn_base;
  logic [31:0] rkey;
  logic [63:0] address_base;
  logic [12:0] payload_length;
  logic [3:0] dcqcn_g;
  logic [15:0] dcqcn_periods;
  logic [10:0] dcqcn_bytes;
  logic [2:0] dcqcn_f;
  logic [RATE_WIDTH-1:0] rate_ai;
  logic [RATE_WIDTH-1:0] rate_hai;
  logic [RATE_WIDTH-1:0] rate_min;
  logic [RATE_WIDTH-1:0] rate_max;
  logic [OFFSET_WIDTH-1:0] window;
  logic [RETRY_TIMER_WIDTH-1:0] retry_timeout;
  logic [RETRY_COUNT_WIDTH-1:0] retry_limit;
  logic [15:0][31:0] qp_active_words;
  logic [QP_WIDTH-1:0] qp_select;

  // CORE AVAILABILITY
  // Core-side requests wait for ready and for no soft reset request, so no
  // toggle is issued to logic that is about to enter or is in reset. ready is
  // registered here first, because it gates every register write and the
  // control unit sits across the block; STATUS.ready reads the same register.
  logic ready_level;
  logic core_available;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= ready;
    end
  end

  assign core_available = ready_level & ~soft_reset_request;

  // READ VALUES
  // Every readable word by address. The write path uses only the mapped bit,
  // so synthesis keeps a single copy of the wide read mux.
  function automatic logic [32:0] read_value(input logic [15:0] address);
    logic [31:0] value;
    logic mapped;
    value = '0;
    mapped = 1'b1;
    case (address)
      CTRL: value = {30'd0, soft_reset_request | soft_reset_busy, enable};
      STATUS: value = {29'd0, tx_quiet, soft_reset_request | soft_reset_busy, ready_level};
      IRQ_STATUS: value = {29'd0, irq_status};
      IRQ_ENABLE: value = {29'd0, irq_enable};
      LOCAL_MAC_LOW: value = local_mac_low;
      LOCAL_MAC_HIGH: value = {16'd0, local_mac_high};
      PEER_MAC_LOW: value = peer_mac_low;
      PEER_MAC_HIGH: value = {16'd0, peer_mac_high};
      LOCAL_IP: value = local_ip;
      PEER_IP: value = peer_ip;
      VLAN: value = {15'd0, vlan_insert, 1'b0, vlan_tag};
      DSCP: value = {26'd0, dscp};
      UDP_SOURCE: value = {16'd0, udp_source_high, 9'd0};
      LOCAL_QPN_BASE: value = {8'd0, local_qpn_base};
      REMOTE_QPN_BASE: value = {8'd0, remote_qpn_base};
      RKEY: value = rkey;
      ADDRESS_BASE_LOW: value = address_base[31:0];
      ADDRESS_BASE_HIGH: value = address_base[63:32];
      PAYLOAD_LENGTH: value = {19'd0, payload_length};
      DCQCN_G: value = {28'd0, dcqcn_g};
      DCQCN_PERIODS: value = {16'd0, dcqcn_periods};
      DCQCN_BYTES: value = {21'd0, dcqcn_bytes};
      DCQCN_F: value = {29'd0, dcqcn_f};
      RATE_AI: value = 32'(rate_ai);
      RATE_HAI: value = 32'(rate_hai);
      RATE_MIN: value = 32'(rate_min);
      RATE_MAX: value = 32'(rate_max);
      WINDOW: value = 32'(window);
      RETRY_TIMEOUT: value = 32'(retry_timeout);
      RETRY_LIMIT: value = 32'(retry_limit);
      TIME_BASE: value = 32'(now);
      QP_SELECT: value = 32'(qp_select);
      QP_RATE0: value = rate_word[31:0];
      QP_RATE0 + 16'h4: value = rate_word[63:32];
      QP_RATE0 + 16'h8: value = rate_word[95:64];
      QP_RATE0 + 16'hC: value = rate_word[127:96];
      QP_TRACK0: value = track_word[31:0];
      QP_TRACK0 + 16'h4: value = track_word[63:32];
      default: begin
        if (address[15:6] == QP_ACTIVE0[15:6]) begin
          value = qp_active_words[address[5:2]];
        end else if ((address[15:8] == COUNTER0[15:8]) & (address[7:2] < 6'd11)) begin
          value = counters[address[5:2]];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
    return {mapped, value};
  endfunction

  // WRITE CHANNELS
  logic aw_full;
  logic [15:0] aw_address;
  logic w_full;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic write_wait;
  logic [1:0] ctrl_settle;
  logic write_execute;
  logic [32:0] write_decode;
  logic write_mapped;
  logic [31:0] payload_value;
  logic [31:0] time_value;
  logic write_ctrl_settled;

  assign write_ctrl_settled = ctrl_settle == 2'd0;
  assign write_execute = aw_full & w_full & ~s_axil_bvalid & ~write_wait & write_ctrl_settled;
  assign write_decode = read_value(aw_address);
  assign write_mapped = write_decode[32];
  assign payload_value = merge(32'(payload_length), w_data, w_strobe);
  assign time_value = merge(32'(now), w_data, w_strobe);

  always_ff @(posedge clock) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_full <= 1'b1;
        aw_address <= {s_axil_awaddr[15:2], 2'b00};
        s_axil_awready <= 1'b0;
      end else if (write_execute) begin
        aw_full <= 1'b0;
        s_axil_awready <= ~reset_pending;
      end else begin
        s_axil_awready <= ~aw_full & ~reset_pending;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_full <= 1'b1;
        w_data <= s_axil_wdata;
        w_strobe <= s_axil_wstrb;
        s_axil_wready <= 1'b0;
      end else if (write_execute) begin
        w_full <= 1'b0;
        s_axil_wready <= ~reset_pending;
      end else begin
        s_axil_wready <= ~w_full & ~reset_pending;
      end
    end
  end

  // WRITE EXECUTION
  logic write_error;

  always_comb begin
    write_error = ~write_mapped;
    case (aw_address)
      PAYLOAD_LENGTH: begin
        write_error = enable
                    | ~tx_quiet
                    | ({payload_value[12:2], 2'b00} < 13'd4)
                    | ({payload_value[12:2], 2'b00} > 13'd4096);
      end
      TIME_BASE, IRQ_STATUS: begin
        write_error = ~core_available;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
      soft_reset_request <= 1'b0;
      irq_enable <= '0;
      local_mac_low <= 32'h02000001;
      local_mac_high <= 16'h0000;
      peer_mac_low <= 32'h02000002;
      peer_mac_high <= 16'h0000;
      local_ip <= 32'h0A000001;
      peer_ip <= 32'h0A000002;
      vlan_insert <= 1'b0;
      vlan_tag <= '0;
      dscp <= 6'h1A;
      udp_source_high <= 7'h60;
      local_qpn_base <= 24'h000100;
      remote_qpn_base <= 24'h000200;
      rkey <= 32'h00001234;
      address_base <= '0;
      payload_length <= 13'd1024;
      dcqcn_g <= 4'd8;
      dcqcn_periods <= 16'hC1C1;
      dcqcn_bytes <= 11'd1024;
      dcqcn_f <= 3'd5;
      rate_ai <= 19'd40;
      rate_hai <= 19'd400;
      rate_min <= 19'd100;
      rate_max <= 19'd400000;
      window <= 10'd64;
      retry_timeout <= 16'd1758;
      retry_limit <= 3'd7;
      qp_active_words <= '0;
      qp_select <= '0;
      time_load_request <= 1'b0;
      irq_clear_request <= 1'b0;
      write_wait <= 1'b0;
      ctrl_settle <= '0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (soft_reset_busy) begin
        soft_reset_request <= 1'b0;
      end
      if (ctrl_settle != 2'd0) begin
        ctrl_settle <= ctrl_settle - 2'd1;
      end
      if (s_axil_bvalid & s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (write_wait & (time_load_done == time_load_request) & (irq_clear_done == irq_clear_request)) begin
        write_wait <= 1'b0;
        s_axil_bvalid <= 1'b1;
      end

      if (write_execute) begin
        s_axil_bresp <= write_error ? SLVERR : OKAY;
        s_axil_bvalid <= 1'b1;
        if (~write_error) begin
          // Each register merges the written bytes into its own value.
          case (aw_address)
            CTRL: begin
              if (w_strobe[0]) begin
                enable <= w_data[0];
              end
              ctrl_settle <= 2'(CTRL_SETTLE_CYCLES);
              if (w_strobe[0] & w_data[1] & ~soft_reset_busy) begin
                soft_reset_request <= 1'b1;
              end
            end
            IRQ_STATUS: begin
              irq_clear_mask <= w_data[2:0] & {3{w_strobe[0]}};
              irq_clear_request <= ~irq_clear_request;
              write_wait <= 1'b1;
              s_axil_bvalid <= 1'b0;
            end
            IRQ_ENABLE: irq_enable <= 3'(merge(32'(irq_enable), w_data, w_strobe));
            LOCAL_MAC_LOW: local_mac_low <= merge(local_mac_low, w_data, w_strobe);
            LOCAL_MAC_HIGH: local_mac_high <= 16'(merge(32'(local_mac_high), w_data, w_strobe));
            PEER_MAC_LOW: peer_mac_low <= merge(peer_mac_low, w_data, w_strobe);
            PEER_MAC_HIGH: peer_mac_high <= 16'(merge(32'(peer_mac_high), w_data, w_strobe));
            LOCAL_IP: local_ip <= merge(local_ip, w_data, w_strobe);
            PEER_IP: peer_ip <= merge(peer_ip, w_data, w_strobe);
            VLAN: begin
              if (w_strobe[2]) begin
                vlan_insert <= w_data[16];
              end
              vlan_tag <= 15'(merge(32'(vlan_tag), w_data, w_strobe));
            end
            DSCP: dscp <= 6'(merge(32'(dscp), w_data, w_strobe));
            UDP_SOURCE: begin
              if (w_strobe[1]) begin
                udp_source_high <= w_data[15:9];
              end
            end
            LOCAL_QPN_BASE: local_qpn_base <= 24'(merge(32'(local_qpn_base), w_data, w_strobe));
            REMOTE_QPN_BASE: remote_qpn_base <= 24'(merge(32'(remote_qpn_base), w_data, w_strobe));
            RKEY: rkey <= merge(rkey, w_data, w_strobe);
            ADDRESS_BASE_LOW: address_base[31:0] <= merge(address_base[31:0], w_data, w_strobe);
            ADDRESS_BASE_HIGH: address_base[63:32] <= merge(address_base[63:32], w_data, w_strobe);
            PAYLOAD_LENGTH: payload_length <= {payload_value[12:2], 2'b00};
            DCQCN_G: dcqcn_g <= 4'(merge(32'(dcqcn_g), w_data, w_strobe));
            DCQCN_PERIODS: dcqcn_periods <= 16'(merge(32'(dcqcn_periods), w_data, w_strobe));
            DCQCN_BYTES: dcqcn_bytes <= 11'(merge(32'(dcqcn_bytes), w_data, w_strobe));
            DCQCN_F: dcqcn_f <= 3'(merge(32'(dcqcn_f), w_data, w_strobe));
            RATE_AI: rate_ai <= RATE_WIDTH'(merge(32'(rate_ai), w_data, w_strobe));
            RATE_HAI: rate_hai <= RATE_WIDTH'(merge(32'(rate_hai), w_data, w_strobe));
            RATE_MIN: rate_min <= RATE_WIDTH'(merge(32'(rate_min), w_data, w_strobe));
            RATE_MAX: rate_max <= RATE_WIDTH'(merge(32'(rate_max), w_data, w_strobe));
            WINDOW: window <= OFFSET_WIDTH'(merge(32'(window), w_data, w_strobe));
            RETRY_TIMEOUT: retry_timeout <= RETRY_TIMER_WIDTH'(merge(32'(retry_timeout), w_data, w_strobe));
            RETRY_LIMIT: retry_limit <= RETRY_COUNT_WIDTH'(merge(32'(retry_limit), w_data, w_strobe));
            TIME_BASE: begin
              time_load_value <= time_value[TIME_WIDTH-1:0];
              time_load_request <= ~time_load_request;
              write_wait <= 1'b1;
              s_axil_bvalid <= 1'b0;
            end
            QP_SELECT: qp_select <= QP_WIDTH'(merge(32'(qp_select), w_data, w_strobe));
            default: begin
              if (aw_address[15:6] == QP_ACTIVE0[15:6]) begin
                qp_active_words[aw_address[5:2]] <= merge(qp_active_words[aw_address[5:2]], w_data, w_strobe);
              end
            end
          endcase
        end
      end

      // A response open when a reset starts is withdrawn at once, as the
      // readies are, since reset_regs clears it only some edges later.
      if (reset_pending) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  // A QP_RATE0 read starts a fetch of QP_SELECT and answers when the state
  // port returns its toggle; every other read answers in the next cycle.
  logic ar_full;
  logic [15:0] ar_address;
  logic read_wait;
  logic read_execute;
  logic [32:0] read_result;

  assign read_execute = ar_full & ~s_axil_rvalid & ~read_wait;
  assign read_result = read_value(ar_address);

  always_ff @(posedge clock) begin
    if (reset) begin
      ar_full <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
      read_wait <= 1'b0;
      state_request <= 1'b0;
      state_qp <= '0;
    end else begin
      if (s_axil_arvalid & s_axil_arready) begin
        ar_full <= 1'b1;
        ar_address <= {s_axil_araddr[15:2], 2'b00};
        s_axil_arready <= 1'b0;
      end else if (read_execute) begin
        ar_full <= 1'b0;
        s_axil_arready <= ~reset_pending;
      end else begin
        s_axil_arready <= ~ar_full & ~reset_pending;
      end

      if (s_axil_rvalid & s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end

      if (read_execute) begin
        if (ar_address == QP_RATE0 & core_available) begin
          state_request <= ~state_request;
          state_qp <= qp_select;
          read_wait <= 1'b1;
        end else if (ar_address == QP_RATE0) begin
          s_axil_rdata <= '0;
          s_axil_rresp <= SLVERR;
          s_axil_rvalid <= 1'b1;
        end else begin
          s_axil_rdata <= read_result[31:0];
          s_axil_rresp <= read_result[32] ? OKAY : SLVERR;
          s_axil_rvalid <= 1'b1;
        end
      end

      if (read_wait & (state_done == state_request)) begin
        read_wait <= 1'b0;
        s_axil_rdata <= state_error ? 32'd0 : rate_word[31:0];
        s_axil_rresp <= state_error ? SLVERR : OKAY;
        s_axil_rvalid <= 1'b1;
      end

      if (reset_pending) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clock) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION
  assign qp_active = qp_active_words;

  always_comb begin
    configuration.enable = enable;
    configuration.local_mac = {local_mac_high, local_mac_low};
    configuration.peer_mac = {peer_mac_high, peer_mac_low};
    configuration.local_ip = local_ip;
    configuration.peer_ip = peer_ip;
    configuration.vlan_enable = vlan_insert;
    configuration.vlan_priority = vlan_tag[14:12];
    configuration.vlan_id = vlan_tag[11:0];
    configuration.dscp = dscp;
    configuration.udp_source_high = udp_source_high;
    configuration.local_qpn_base = local_qpn_base;
    configuration.remote_qpn_base = remote_qpn_base;
    configuration.rkey = rkey;
    configuration.address_base = address_base;
    configuration.payload_length = payload_length;
    configuration.alpha_shift = dcqcn_g;
    configuration.rate_period = dcqcn_periods[7:0];
    configuration.alpha_period = dcqcn_periods[15:8];
    configuration.byte_threshold = dcqcn_bytes;
    configuration.fast_recovery_steps = dcqcn_f;
    configuration.additive_step = rate_ai;
    configuration.hyper_step = rate_hai;
    configuration.minimum_rate = rate_min;
    configuration.maximum_rate = rate_max;
    configuration.window = window;
    configuration.retry_timeout = retry_timeout;
    configuration.retry_limit = retry_limit;
  end

endmodule
