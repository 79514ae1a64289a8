// Reset pin register, reset tree, soft reset sequence and the ready level.
module rtg_control #(
  parameter int NUM_BANKS = 4
) (
  input  logic clock,
  input  logic rst_n,

  // REGISTERS
  input  logic enable,                  // CTRL.enable, cfg_clk
  input  logic soft_reset_request,      // cfg_clk level, held until soft_reset_busy
  output logic soft_reset_busy,
  output logic ready,
  output logic tx_quiet,

  // UNITS
  input  logic [NUM_BANKS-1:0] rate_init_done,
  input  logic [3:0] track_init_done,
  input  logic tx_idle,
  input  logic scheduler_idle,
  output logic grant_enable,
  output logic builder_stop,
  output logic state_abort,

  // RESET TREE
  output logic reset_regs,              // cfg_clk branch
  output logic regs_reset_pending,      // rst_n low or on its way to reset_regs
  output logic reset_timebase,
  output logic reset_rx_parser,
  output logic reset_event_queue,
  output logic [NUM_BANKS-1:0] reset_rate_bank,
  output logic [3:0] reset_gbn,
  output logic reset_send_merge,
  output logic reset_scheduler,
  output logic reset_packet_builder,
  output logic reset_state_port
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] STOP = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] ABORT = 3'd3;
  localparam logic [2:0] RESET = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;

  // Cycles that the stopped builder must report idle before the reset.
  localparam int DRAIN_CYCLES = 4;
  localparam int RESET_CYCLES = 4;
  // The core branches leave a hardware reset this many cycles after the
  // cfg_clk branch, so their last reset cycle sees rtg_regs' reset values.
  localparam int CORE_EXTRA_CYCLES = 3;
  // Cycles after a reset branch falls before init_done is trusted; covers
  // the branch register and a bank's own init_done register.
  localparam int SETTLE_CYCLES = 4;

  // PIN REGISTER
  logic pin_reset;
  logic hardware_reset;
  logic [1:0] core_extra_count;
  logic core_hardware_reset;

  always_ff @(posedge clock) begin
    pin_reset <= ~rst_n;
    hardware_reset <= pin_reset;
  end

  // The count has no reset because the pin loads it.
  always_ff @(posedge clock) begin
    if (pin_reset) begin
      core_extra_count <= 2'(CORE_EXTRA_CYCLES);
    end else if (core_extra_count != 2'd0) begin
      core_extra_count <= core_extra_count - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    core_hardware_reset <= pin_reset | (core_extra_count != 2'd0);
  end

  // rtg_regs holds its AXI readies low from the first edge that samples rst_n
  // low until reset_regs takes over. rst_n enters combinationally because a
  // handshake taken while the reset is still in the pin registers would be
  // cleared by reset_regs a few edges later and never answered.
  assign regs_reset_pending = ~rst_n | pin_reset | hardware_reset;

  // SOFT RESET SEQUENCE
  logic [2:0] state;
  logic [2:0] count;
  logic soft_request;
  logic soft_active;
  logic enable_q;
  logic tx_quiet_now;
  logic core_soft_reset;

  always_ff @(posedge clock) begin
    soft_request <= soft_reset_request;
    enable_q <= enable;
  end

  assign tx_quiet_now = tx_idle & scheduler_idle;

  always_ff @(posedge clock) begin
    if (core_hardware_reset) begin
      state <= SETTLE;
      count <= 3'(SETTLE_CYCLES);
      soft_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (soft_request) begin
            state <= STOP;
            count <= 3'd2;
            soft_active <= 1'b1;
          end
        end
        STOP: begin
          count <= count - 3'd1;
          if (count == 3'd0) begin
            state <= DRAIN;
            count <= 3'(DRAIN_CYCLES);
          end
        end
        DRAIN: begin
          if (~tx_idle) begin
            count <= 3'(DRAIN_CYCLES);
          end else if (count == 3'd0) begin
            state <= ABORT;
            count <= 3'd2;
          end else begin
            count <= count - 3'd1;
          end
        end
        ABORT: begin
          count <= count - 3'd1;
          if (count == 3'd0) begin
            state <= RESET;
            count <= 3'(RESET_CYCLES);
          end
        end
        RESET: begin
          count <= count - 3'd1;
          if (count == 3'd0) begin
            state <= SETTLE;
            count <= 3'(SETTLE_CYCLES);
          end
        end
        default: begin
          if (count != 3'd0) begin
            count <= count - 3'd1;
          end else if ((&rate_init_done) & (&track_init_done)) begin
            state <= IDLE;
            soft_active <= 1'b0;
          end
        end
      endcase
    end
  end

  assign core_soft_reset = (state == RESET);

  // LEVELS
  always_ff @(posedge clock) begin
    if (core_hardware_reset) begin
      soft_reset_busy <= 1'b0;
      ready <= 1'b0;
      grant_enable <= 1'b0;
      state_abort <= 1'b0;
      builder_stop <= 1'b0;
      tx_quiet <= 1'b0;
    end else begin
      soft_reset_busy <= soft_active;
      ready <= (state == IDLE) & ~soft_request;
      grant_enable <= (state == IDLE) & ~soft_request & enable_q;
      state_abort <= (state == ABORT);
      builder_stop <= soft_active;
      tx_quiet <= tx_quiet_now;
    end
  end

  // RESET TREE
  // Each branch register is a kept module, since synthesis merges equal
  // registers and the tree has one branch per unit.
  logic core_reset;

  always_ff @(posedge clock) begin
    core_reset <= core_hardware_reset | core_soft_reset;
  end

  rtg_reset_branch regs_branch (.clock, .reset_in(hardware_reset), .reset_out(reset_regs));
  rtg_reset_branch timebase_branch (.clock, .reset_in(core_reset), .reset_out(reset_timebase));
  rtg_reset_branch rx_parser_branch (.clock, .reset_in(core_reset), .reset_out(reset_rx_parser));
  rtg_reset_branch event_queue_branch (.clock, .reset_in(core_reset), .reset_out(reset_event_queue));
  rtg_reset_branch send_merge_branch (.clock, .reset_in(core_reset), .reset_out(reset_send_merge));
  rtg_reset_branch scheduler_branch (.clock, .reset_in(core_reset), .reset_out(reset_scheduler));
  rtg_reset_branch packet_builder_branch (.clock, .reset_in(core_reset), .reset_out(reset_packet_builder));
  rtg_reset_branch state_port_branch (.clock, .reset_in(core_reset), .reset_out(reset_state_port));

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : rate_bank_branches
    rtg_reset_branch branch (.clock, .reset_in(core_reset), .reset_out(reset_rate_bank[bank]));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gbn_branches
    rtg_reset_branch branch (.clock, .reset_in(core_reset), .reset_out(reset_gbn[bank]));
  end

endmodule
