// Rate state of one bank of QPs: DCQCN, send pacing, sweep and gap recomputation.
module rtg_rate_bank
  import rtg_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int LOCAL_WIDTH = QP_WIDTH - $clog2(NUM_BANKS)
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic [TIME_WIDTH-1:0] now,
  input  config_t configuration,
  input  logic ready,
  output logic init_done,

  // CNP EVENTS
  input  logic cnp_valid,
  input  logic [LOCAL_WIDTH-1:0] cnp_qp,
  output logic cnp_ready,

  // SENDS
  input  logic send_valid,
  input  logic [LOCAL_WIDTH-1:0] send_qp,
  output logic send_credit,

  // RATE UPDATES
  output logic rate_update_valid,
  output logic [LOCAL_WIDTH-1:0] rate_update_qp,
  output logic rate_update_eligible,
  output logic rate_update_send,

  // QP STATE
  input  logic state_valid,
  input  logic [LOCAL_WIDTH-1:0] state_qp,
  output logic state_ready,
  output rate_word_t state_rate_word
);

  localparam int PAIRS = 4 / NUM_BANKS;
  localparam int SWEEP_PERIOD = 1024 / NUM_BANKS;
  localparam int SEND_DEPTH = 6;
  localparam int FRAME_OVERHEAD = 74;
  localparam int CPB_FRACTION = 15;
  localparam int SCALE_WIDTH = 13;
  localparam int SCALE_FRACTION = 12;
  localparam int GAP_WIDTH = 20;
  localparam int FRAME_WIDTH = 13;
  localparam int WIDE = 40;
  localparam int SCALE_DIGITS = 7;
  localparam int ALPHA_DIGITS = 6;
  localparam int FRAME_DIGITS = 7;

  typedef logic [WIDE-1:0] wide_t;

  // Radix-4 Booth digit, -2 to +2
  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  typedef enum logic [2:0] {
    KIND_SWEEP,
    KIND_SEND,
    KIND_CNP,
    KIND_STATE,
    KIND_GAP
  } kind_t;

  // BOOTH MULTIPLICATION
  // Products are written as sums of Booth partial products so that each
  // product and the additions around it form one compressor tree with one
  // carry-propagate adder. A row's sign is kept as an inverted top bit, and
  // the constant below takes the sign extension of every row.
  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.negative = bits[2] && !(bits[1] && bits[0]);
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return digit;
  endfunction

  function automatic logic [6:0][2:0] booth_encode(input logic [12:0] multiplier);
    logic [15:0] extended;
    logic [6:0][2:0] digits;
    extended = {2'b00, multiplier, 1'b0};
    for (int i = 0; i < 7; i++) begin
      digits[i] = booth_digit(extended[2*i +: 3]);
    end
    return digits;
  endfunction

  typedef wide_t rows_t [12];

  // Rows of a product, the sign extension constant last.
  function automatic rows_t booth_rows(input logic [6:0][2:0] digits, input int count,
                                       input wide_t multiplicand, input int width);
    rows_t rows;
    wide_t constant;
    constant = '0;
    for (int i = 0; i < 12; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < count; i++) begin
      digit_t digit;
      wide_t row;
      digit = digits[i];
      row = digit.one ? multiplicand : (digit.two ? (multiplicand << 1) : '0);
      if (digit.negative) begin
        row = row ^ ((wide_t'(1) << (width + 1)) - wide_t'(1));
      end
      row[width + 1] = !digit.negative;
      rows[i] = row << (2 * i);
      constant = constant - (wide_t'(1) << (width + 1 + 2 * i));
    end
    for (int i = 0; i < count; i++) begin
      digit_t digit;
      digit = digits[i];
      constant = constant + (wide_t'(digit.negative) << (2 * i));
    end
    rows[count] = constant;
    return rows;
  endfunction

  // Carry-save reduction of the first count rows to two.
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t level;
    rows_t reduced;
    int size;
    int next;
    level = rows;
    size = count;
    while (size > 2) begin
      next = 0;
      for (int i = 0; i < 12; i++) begin
        reduced[i] = '0;
      end
      for (int i = 0; i + 2 < size; i += 3) begin
        reduced[next] = level[i] ^ level[i + 1] ^ level[i + 2];
        reduced[next + 1] = ((level[i] & level[i + 1]) | (level[i] & level[i + 2])
                             | (level[i + 1] & level[i + 2])) << 1;
        next += 2;
      end
      for (int i = size - size % 3; i < size; i++) begin
        reduced[next] = level[i];
        next += 1;
      end
      level = reduced;
      size = next;
    end
    return level;
  endfunction

  function automatic wide_t booth_product(input logic [6:0][2:0] digits, input int count,
                                          input wide_t multiplicand, input int width,
                                          input wide_t addend, input wide_t constant);
    rows_t rows;
    rows = booth_rows(digits, count, multiplicand, width);
    rows[count] = rows[count] | constant;
    rows[count + 1] = addend;
    rows = compress(rows, count + 2);
    return rows[0] + rows[1];
  endfunction

  // SCALE TABLE
  // 1 / (1 - alpha/2) at the middle of each alpha[9:3] bucket, 1.12 fixed
  // point, kept in Booth digits. The read data stage looks the entry up on
  // the forwarded alpha, so no lookup sits in front of the scaling product.
  typedef logic [SCALE_DIGITS*3-1:0] scale_table_t [128];

  function automatic scale_table_t scale_table_entries();
    scale_table_t entries;
    for (int i = 0; i < 128; i++) begin
      int denominator;
      denominator = 2048 - (8 * i + 4);
      entries[i] = booth_encode(SCALE_WIDTH'(((1 << SCALE_FRACTION) * 2048 + denominator / 2) / denominator));
    end
    return entries;
  endfunction

  localparam scale_table_t SCALE_TABLE = scale_table_entries();

  // CONFIGURATION AND TIME
  // M2 works on the time base of the cycle before, taken from registers,
  // because the time base arrives from across the block.
  config_t config_q;
  logic [FRAME_WIDTH-1:0] frame_bytes;
  logic [6:0][2:0] frame_digits;
  logic [6:0][2:0] frame_digits_early;
  logic [FRAME_WIDTH-1:0] frame_sum;
  logic [FRAME_WIDTH-1:0] frame_sum_early;
  logic [TIME_WIDTH-1:0] time_now;
  logic [TIME_WIDTH-1:0] time_next;
  logic [TIME_WIDTH-1:0] floor_limit;

  always_ff @(posedge clock) begin
    time_now <= now;
    time_next <= now + TIME_WIDTH'(1);
    floor_limit <= now - TIME_WIDTH'(SWEEP_PERIOD);
    config_q <= configuration;
    frame_bytes <= frame_sum;
    frame_digits_early <= booth_encode(frame_sum_early);
    frame_digits <= frame_digits_early;
  end

  // The read data stage starts the send gap product one cycle before M1, so
  // it takes the frame length's digits from the configuration port one cycle
  // earlier. Every stage then sees the same length as before.
  assign frame_sum = FRAME_WIDTH'(FRAME_OVERHEAD)
                   + (config_q.vlan_enable ? FRAME_WIDTH'(4) : FRAME_WIDTH'(0))
                   + config_q.payload_length;
  assign frame_sum_early = FRAME_WIDTH'(FRAME_OVERHEAD)
                         + (configuration.vlan_enable ? FRAME_WIDTH'(4) : FRAME_WIDTH'(0))
                         + configuration.payload_length;

  // PIPELINE REGISTERS
  logic issue_valid;
  kind_t issue_kind;
  logic [LOCAL_WIDTH-1:0] issue_qp;

  logic d_valid;
  kind_t d_kind;
  logic [LOCAL_WIDTH-1:0] d_qp;
  logic [RATE_WIDTH-1:0] d_rate_from;
  logic [CPB_WIDTH-1:0] d_cycles_per_byte;

  logic m1_valid;
  kind_t m1_kind;
  logic [LOCAL_WIDTH-1:0] m1_qp;
  rate_word_t m1_word;
  rate_word_t m1_result;
  logic [6:0][2:0] m1_scale_digits;
  logic [RATE_WIDTH-1:0] m1_rate_from;
  logic [CPB_WIDTH-1:0] m1_cycles_per_byte;
  logic m1_forwarded;
  logic [6:0][2:0] m1_alpha_digits;
  logic [FRAME_WIDTH+CPB_WIDTH-1:0] m1_gap_sum;
  logic [FRAME_WIDTH+CPB_WIDTH-1:0] m1_gap_carry;

  logic m2_valid;
  kind_t m2_kind;
  logic [LOCAL_WIDTH-1:0] m2_qp;
  rate_word_t m2_word;
  logic [RATE_WIDTH-1:0] m2_rate_old;
  logic m2_gap_match;
  logic [GAP_WIDTH-1:0] m2_gap;          // gated clock
  logic m2_floored;                      // gated clock

  logic w_valid;
  logic w_init;
  logic [LOCAL_WIDTH-1:0] w_qp;
  rate_word_t w_word;

  // RECIPROCAL
  logic reciprocal_start;
  logic [LOCAL_WIDTH-1:0] reciprocal_qp;
  logic [RATE_WIDTH-1:0] reciprocal_rate;
  logic reciprocal_busy;
  logic reciprocal_done;
  logic [LOCAL_WIDTH-1:0] reciprocal_done_qp;
  logic [RATE_WIDTH-1:0] reciprocal_done_rate;
  logic [CPB_WIDTH-1:0] reciprocal_done_cycles_per_byte;
  logic reciprocal_free;

  logic gap_pending;
  logic [LOCAL_WIDTH-1:0] gap_qp;
  logic [RATE_WIDTH-1:0] gap_rate;
  logic [CPB_WIDTH-1:0] gap_cycles_per_byte;

  // INIT
  typedef enum logic [1:0] {
    INIT_START,
    INIT_DIVIDE,
    INIT_WRITE,
    INIT_FINISHED
  } init_state_t;

  init_state_t init_state;
  logic [6:0] init_index;
  logic [CPB_WIDTH-1:0] init_cycles_per_byte;
  rate_word_t init_word;

  always_ff @(posedge clock) begin
    if (reset) begin
      init_state <= INIT_START;
      init_index <= '0;
      init_done <= 1'b0;
    end else begin
      case (init_state)
        INIT_START: begin
          init_state <= INIT_DIVIDE;
        end
        INIT_DIVIDE: begin
          if (reciprocal_done) begin
            init_cycles_per_byte <= reciprocal_done_cycles_per_byte;
            init_state <= INIT_WRITE;
          end
        end
        INIT_WRITE: begin
          init_index <= init_index + 7'd1;
          if (init_index == 7'd127) begin
            init_state <= INIT_FINISHED;
            init_done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    init_word = '0;
    init_word.current_rate = config_q.maximum_rate;
    init_word.target_rate = config_q.maximum_rate;
    init_word.alpha = '1;
    init_word.cycles_per_byte = init_cycles_per_byte;
  end

  // SEND BUFFER
  logic [LOCAL_WIDTH-1:0] send_buffer [SEND_DEPTH];
  logic [2:0] send_head;
  logic [2:0] send_tail;
  logic [2:0] send_count;
  logic send_pop;

  always_ff @(posedge clock) begin
    if (send_valid) begin
      send_buffer[send_tail] <= send_qp;
    end
    if (reset) begin
      send_head <= '0;
      send_tail <= '0;
      send_count <= '0;
      send_credit <= 1'b0;
    end else begin
      if (send_valid) begin
        send_tail <= (send_tail == 3'(SEND_DEPTH - 1)) ? 3'd0 : send_tail + 3'd1;
      end
      if (send_pop) begin
        send_head <= (send_head == 3'(SEND_DEPTH - 1)) ? 3'd0 : send_head + 3'd1;
      end
      send_count <= send_count + 3'(send_valid) - 3'(send_pop);
      send_credit <= send_pop;
    end
  end

  // SLOTS
  // Even slots belong to the sweep. Odd slots rotate among the waiting kinds,
  // starting after the kind served last.
  logic slot_odd;
  logic [LOCAL_WIDTH-1:0] sweep_index;
  logic [1:0] last_served;
  logic state_busy;
  logic [3:0] odd_request;
  logic [3:0] odd_rotated;
  logic [3:0] odd_grant;
  logic [1:0] odd_choice;
  logic odd_any;
  logic serving;

  assign serving = init_done && ready;
  assign odd_request[0] = send_count != 3'd0;
  assign odd_request[1] = cnp_valid;
  assign odd_request[2] = state_valid && !state_busy;
  assign odd_request[3] = gap_pending;

  always_comb begin
    odd_rotated = 4'({odd_request, odd_request} >> (last_served + 2'd1));
    odd_choice = last_served;
    odd_any = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (odd_rotated[k]) begin
        odd_choice = last_served + 2'd1 + 2'(k);
        odd_any = 1'b1;
      end
    end
    odd_grant = '0;
    if (serving && slot_odd && odd_any) begin
      odd_grant[odd_choice] = 1'b1;
    end
  end

  assign send_pop = odd_grant[0];
  assign cnp_ready = odd_grant[1];

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_SWEEP;
    issue_qp = sweep_index;
    if (init_done && !slot_odd) begin
      issue_valid = 1'b1;
    end
    if (odd_grant[0]) begin
      issue_valid = 1'b1;
      issue_kind = KIND_SEND;
      issue_qp = send_buffer[send_head];
    end
    if (odd_grant[1]) begin
      issue_valid = 1'b1;
      issue_kind = KIND_CNP;
      issue_qp = cnp_qp;
    end
    if (odd_grant[2]) begin
      issue_valid = 1'b1;
      issue_kind = KIND_STATE;
      issue_qp = state_qp;
    end
    if (odd_grant[3]) begin
      issue_valid = 1'b1;
      issue_kind = KIND_GAP;
      issue_qp = gap_qp;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_odd <= 1'b0;
      sweep_index <= '0;
      last_served <= 2'd3;
    end else if (init_done) begin
      slot_odd <= !slot_odd;
      if (!slot_odd) begin
        sweep_index <= sweep_index + 1'b1;
      end
      if (|odd_grant) begin
        last_served <= odd_choice;
      end
    end
  end

  // MEMORIES
  // Bits 127:64 of a word sit in the high macro of a pair. At NUM_BANKS = 2
  // the local index bit 7 selects the pair, and init writes both pairs at once.
  logic [PAIRS-1:0][127:0] pair_data;
  logic [PAIRS-1:0] pair_select_d;
  rate_word_t read_word;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic pair_read;
    logic pair_write;

    if (PAIRS == 1) begin : g_single
      assign pair_read = issue_valid;
      assign pair_write = w_valid;
    end else begin : g_double
      assign pair_read = issue_valid && (issue_qp[LOCAL_WIDTH-1] == 1'(p));
      assign pair_write = w_valid && (w_init || (w_qp[LOCAL_WIDTH-1] == 1'(p)));
    end

    rtg_sram_128x64 high (
      .clock         (clock),
      .read_enable   (pair_read),
      .read_address  (issue_qp[6:0]),
      .read_data     (pair_data[p][127:64]),
      .write_enable  (pair_write),
      .write_address (w_qp[6:0]),
      .write_data    (w_word[127:64])
    );

    rtg_sram_128x64 low (
      .clock         (clock),
      .read_enable   (pair_read),
      .read_address  (issue_qp[6:0]),
      .read_data     (pair_data[p][63:0]),
      .write_enable  (pair_write),
      .write_address (w_qp[6:0]),
      .write_data    (w_word[63:0])
    );
  end

  always_comb begin
    read_word = pair_data[0];
    for (int p = 1; p < PAIRS; p++) begin
      if (pair_select_d[p]) begin
        read_word = pair_data[p];
      end
    end
  end

  // STAGE D: READ DATA
  // The operation two cycles ahead is in M2 and has every field but next_time
  // and gap_stale final, three ahead is in the write stage, and four ahead
  // meets the read on one edge and the wrapper forwards it.
  rate_word_t d_word;

  always_comb begin
    d_word = read_word;
    if (w_valid && !w_init && (w_qp == d_qp)) begin
      d_word = w_word;
    end
    if (m2_valid && (m2_qp == d_qp)) begin
      d_word = m2_word;
    end
  end

  always_ff @(posedge clock) begin
    d_kind <= issue_kind;
    d_qp <= issue_qp;
    d_rate_from <= gap_rate;
    d_cycles_per_byte <= gap_cycles_per_byte;
    for (int p = 0; p < PAIRS; p++) begin
      pair_select_d[p] <= (PAIRS == 1) || (issue_qp[LOCAL_WIDTH-1] == 1'(p));
    end
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue_valid;
    end
  end

  // The operation one ahead forwards its M1 result into the M1 registers at
  // the end of this stage, so M1 starts from registers without a multiplexer.
  // next_time and gap_stale of that result are not final and are not taken.
  logic d_hit_m1;
  rate_word_t d_forward_word;
  logic [ALPHA_WIDTH-1:0] d_forward_alpha;
  logic [6:0][2:0] d_alpha_digits;

  always_comb begin
    d_hit_m1 = m1_valid && (m1_qp == d_qp);
    d_forward_word = d_hit_m1 ? m1_result : d_word;
    d_forward_word.next_time = d_word.next_time;
    d_forward_word.gap_stale = d_word.gap_stale;
    d_forward_alpha = d_hit_m1 ? m1_result.alpha : d_word.alpha;
    d_alpha_digits = booth_encode(13'(d_forward_alpha));
    // Negated digits give the product with minus alpha.
    for (int i = 0; i < ALPHA_DIGITS; i++) begin
      d_alpha_digits[i][2] = !d_alpha_digits[i][2] && (d_alpha_digits[i][1] || d_alpha_digits[i][0]);
    end
  end

  // SEND GAP PRODUCT ROWS
  // The operation one ahead of an odd-slot operation is a sweep, which leaves
  // cycles_per_byte as it is, so the send gap product starts here on the read
  // data word and is reduced to two rows. M1 adds them.
  rows_t gap_rows;

  always_comb begin
    gap_rows = booth_rows(frame_digits_early, FRAME_DIGITS, WIDE'(d_word.cycles_per_byte), CPB_WIDTH);
    gap_rows[FRAME_DIGITS] = gap_rows[FRAME_DIGITS] | WIDE'(1 << (CPB_FRACTION - 1));
    gap_rows = compress(gap_rows, FRAME_DIGITS + 1);
  end

  always_ff @(posedge clock) begin
    m1_kind <= d_kind;
    m1_qp <= d_qp;
    m1_rate_from <= d_rate_from;
    m1_cycles_per_byte <= d_cycles_per_byte;
    m1_word <= d_forward_word;
    m1_scale_digits <= SCALE_TABLE[d_forward_alpha[9:3]];
    m1_alpha_digits <= d_alpha_digits;
    m1_forwarded <= d_hit_m1;
    m1_gap_sum <= gap_rows[0][FRAME_WIDTH+CPB_WIDTH-1:0];
    m1_gap_carry <= gap_rows[1][FRAME_WIDTH+CPB_WIDTH-1:0];
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= d_valid;
    end
  end

  // STAGE M1: FORWARDING
  // next_time and gap_stale are final only at the end of M2. They are
  // forwarded from the write stage here (two ahead) and again at the start of
  // M2 (one ahead). The QP compares are made one cycle ahead, so the selects
  // come from registers. M1 uses them for nothing else.
  rate_word_t m1_source;
  logic m1_hit_w;
  logic m2_hit_w;

  always_ff @(posedge clock) begin
    m1_hit_w <= m2_valid && (m2_qp == d_qp);
    m2_hit_w <= m1_forwarded;
  end

  always_comb begin
    m1_source = m1_word;
    m1_source.next_time = m1_hit_w ? w_word.next_time : m1_word.next_time;
    m1_source.gap_stale = m1_hit_w ? w_word.gap_stale : m1_word.gap_stale;
  end

  // STAGE M1: CNP CUT
  logic [RATE_WIDTH+10:0] cut_product;
  logic [RATE_WIDTH+12:0] cut_margin;
  logic [RATE_WIDTH-1:0] cut_rate;
  logic cut_floored;
  logic [ALPHA_WIDTH+1:0] cut_alpha_sum;
  logic [ALPHA_WIDTH-1:0] cut_alpha;
  logic [CPB_WIDTH+SCALE_WIDTH-1:0] cut_scaled;
  logic [CPB_WIDTH-1:0] cut_cycles_per_byte;
  rows_t cut_rows;

  always_comb begin
    cut_product = (RATE_WIDTH+11)'(booth_product(m1_alpha_digits, ALPHA_DIGITS, WIDE'(m1_source.current_rate),
                                                 RATE_WIDTH, WIDE'({m1_source.current_rate, 11'b0}), '0));
    cut_rate = cut_product[RATE_WIDTH+10:11];
    cut_rows = booth_rows(m1_alpha_digits, ALPHA_DIGITS, WIDE'(m1_source.current_rate), RATE_WIDTH);
    cut_rows[ALPHA_DIGITS] = cut_rows[ALPHA_DIGITS] | WIDE'(1 << 11);
    cut_rows[ALPHA_DIGITS + 1] = WIDE'({m1_source.current_rate, 11'b0});
    cut_rows[ALPHA_DIGITS + 2] = {~(WIDE - 11)'(config_q.minimum_rate), 11'b0};
    cut_rows = compress(cut_rows, ALPHA_DIGITS + 3);
    cut_margin = (RATE_WIDTH+13)'(cut_rows[0] + cut_rows[1]);
    cut_floored = cut_margin[RATE_WIDTH+12];
    cut_alpha_sum = (ALPHA_WIDTH+2)'(m1_source.alpha)
                  - (ALPHA_WIDTH+2)'(m1_source.alpha >> config_q.alpha_shift)
                  + (ALPHA_WIDTH+2)'(11'd1024 >> config_q.alpha_shift);
    cut_alpha = (cut_alpha_sum > (ALPHA_WIDTH+2)'(1023)) ? '1 : cut_alpha_sum[ALPHA_WIDTH-1:0];
    cut_scaled = (CPB_WIDTH+SCALE_WIDTH)'(booth_product(m1_scale_digits, SCALE_DIGITS,
                                                         WIDE'(m1_word.cycles_per_byte), CPB_WIDTH,
                                                         '0, WIDE'(1 << (SCALE_FRACTION - 1))));
    cut_cycles_per_byte = cut_scaled[CPB_WIDTH+SCALE_WIDTH-1:CPB_WIDTH+SCALE_FRACTION]
                          != '0
                          ? '1
                          : cut_scaled[CPB_WIDTH+SCALE_FRACTION-1:SCALE_FRACTION];
  end

  // STAGE M1: SEND GAP
  logic [FRAME_WIDTH+CPB_WIDTH-1:0] gap_product;
  logic [GAP_WIDTH-1:0] m1_gap;

  assign gap_product = m1_gap_sum + m1_gap_carry;
  assign m1_gap = gap_product[CPB_FRACTION+GAP_WIDTH-1:CPB_FRACTION];

  // STAGE M1: SWEEP
  // Every increase step is computed in full, clamps included, and the stage
  // counts only choose among the three, so no adder waits for them.
  localparam int SUM_WIDTH = RATE_WIDTH + 2;

  logic rate_expired;
  logic alpha_expired;
  logic bytes_expired;
  logic increase;
  logic [STAGE_WIDTH-1:0] sweep_timer_stage;
  logic [STAGE_WIDTH-1:0] sweep_byte_stage;
  logic [2:0][RATE_WIDTH-1:0] step_value;
  logic [2:0][RATE_WIDTH-1:0] step_target;
  logic [2:0][RATE_WIDTH-1:0] step_current;
  logic [SUM_WIDTH-1:0] maximum;
  logic [SUM_WIDTH-1:0] capped_sum;
  logic [RATE_WIDTH-1:0] capped_current;
  logic [1:0] step_choice;
  logic [RATE_WIDTH-1:0] sweep_target_rate;
  logic [RATE_WIDTH-1:0] sweep_current_rate;
  logic [ALPHA_WIDTH-1:0] sweep_alpha;

  always_comb begin
    rate_expired = ({1'b0, m1_source.rate_timer} + 9'd1) >= {1'b0, config_q.rate_period};
    alpha_expired = ({1'b0, m1_source.alpha_timer} + 9'd1) >= {1'b0, config_q.alpha_period};
    bytes_expired = m1_source.packet_count >= config_q.byte_threshold;
    increase = rate_expired || bytes_expired;

    sweep_timer_stage = m1_source.timer_stage;
    if (rate_expired && (m1_source.timer_stage != '1)) begin
      sweep_timer_stage = m1_source.timer_stage + 1'b1;
    end
    sweep_byte_stage = m1_source.byte_stage;
    if (bytes_expired && (m1_source.byte_stage != '1)) begin
      sweep_byte_stage = m1_source.byte_stage + 1'b1;
    end

    if ((sweep_timer_stage >= config_q.fast_recovery_steps)
        && (sweep_byte_stage >= config_q.fast_recovery_steps)) begin
      step_choice = 2'd2;
    end else if ((sweep_timer_stage >= config_q.fast_recovery_steps)
                 || (sweep_byte_stage >= config_q.fast_recovery_steps)) begin
      step_choice = 2'd1;
    end else begin
      step_choice = 2'd0;
    end

    step_value[0] = '0;
    step_value[1] = config_q.additive_step;
    step_value[2] = config_q.hyper_step;
    maximum = SUM_WIDTH'(config_q.maximum_rate);
    capped_sum = SUM_WIDTH'(m1_source.current_rate) + maximum;
    capped_current = (SUM_WIDTH'(m1_source.current_rate) > maximum + SUM_WIDTH'(1))
                     ? config_q.maximum_rate
                     : capped_sum[RATE_WIDTH:1];
    for (int step = 0; step < 3; step++) begin
      logic [SUM_WIDTH-1:0] target_sum;
      logic [SUM_WIDTH-1:0] current_sum;
      target_sum = SUM_WIDTH'(m1_source.target_rate) + SUM_WIDTH'(step_value[step]);
      current_sum = SUM_WIDTH'(m1_source.current_rate) + SUM_WIDTH'(m1_source.target_rate)
                  + SUM_WIDTH'(step_value[step]);
      if (target_sum > maximum) begin
        step_target[step] = config_q.maximum_rate;
        step_current[step] = capped_current;
      end else begin
        step_target[step] = target_sum[RATE_WIDTH-1:0];
        step_current[step] = ((SUM_WIDTH+1)'(current_sum) > {maximum, 1'b1})
                             ? config_q.maximum_rate
                             : current_sum[RATE_WIDTH:1];
      end
    end
    sweep_target_rate = step_target[step_choice];
    sweep_current_rate = step_current[step_choice];

    sweep_alpha = m1_source.alpha;
    if (alpha_expired) begin
      sweep_alpha = m1_source.alpha - (m1_source.alpha >> config_q.alpha_shift);
    end
  end

  // STAGE M1: RESULT

  always_comb begin
    m1_result = m1_source;
    case (m1_kind)
      KIND_SWEEP: begin
        m1_result.alpha = sweep_alpha;
        m1_result.rate_timer = rate_expired ? '0 : m1_source.rate_timer + 1'b1;
        m1_result.alpha_timer = alpha_expired ? '0 : m1_source.alpha_timer + 1'b1;
        m1_result.timer_stage = sweep_timer_stage;
        m1_result.byte_stage = sweep_byte_stage;
        if (bytes_expired) begin
          m1_result.packet_count = '0;
        end
        if (increase) begin
          m1_result.target_rate = sweep_target_rate;
          m1_result.current_rate = sweep_current_rate;
        end
      end
      KIND_SEND: begin
        if (m1_source.packet_count != '1) begin
          m1_result.packet_count = m1_source.packet_count + 1'b1;
        end
      end
      KIND_CNP: begin
        m1_result.current_rate = cut_floored ? config_q.minimum_rate : cut_rate;
        m1_result.target_rate = m1_source.current_rate;
        m1_result.alpha = cut_alpha;
        m1_result.cycles_per_byte = cut_cycles_per_byte;
        m1_result.packet_count = '0;
        m1_result.rate_timer = '0;
        m1_result.alpha_timer = '0;
        m1_result.timer_stage = '0;
        m1_result.byte_stage = '0;
      end
      KIND_GAP: begin
        if (m1_source.current_rate == m1_rate_from) begin
          m1_result.cycles_per_byte = m1_cycles_per_byte;
        end
      end
      default: begin
      end
    endcase
  end

  // MULTIPLY STAGE CLOCK GATE
  // The gap and floor registers are loaded only for sends and CNPs.
  logic multiply_clock;

  rtg_clock_gate multiply_gate (
    .clock       (clock),
    .enable      (m1_valid && ((m1_kind == KIND_SEND) || (m1_kind == KIND_CNP))),
    .scan_enable (scan_enable),
    .gated_clock (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    m2_gap <= m1_gap;
    m2_floored <= cut_floored;
  end

  always_ff @(posedge clock) begin
    m2_kind <= m1_kind;
    m2_qp <= m1_qp;
    m2_word <= m1_result;
    m2_rate_old <= m1_source.current_rate;
    m2_gap_match <= m1_source.current_rate == m1_rate_from;
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  // STAGE M2: FORWARDING
  logic [TIME_WIDTH-1:0] m2_next_time;
  logic m2_gap_stale;

  assign m2_next_time = m2_hit_w ? w_word.next_time : m2_word.next_time;
  assign m2_gap_stale = m2_hit_w ? w_word.gap_stale : m2_word.gap_stale;

  // STAGE M2: NEXT TIME
  // Times compare by the sign of their 24-bit difference. The floor keeps a
  // QP's time within one sweep period behind now. Each kind's new time and
  // its eligibility are formed in parallel; the CNP's are each one sum with
  // the new gap's product, 15 fraction bits below the time.
  localparam int CNP_SUM_WIDTH = TIME_WIDTH + CPB_FRACTION;

  logic [TIME_WIDTH-1:0] floor_difference;
  logic floor_below;
  logic [TIME_WIDTH-1:0] send_time;
  logic [TIME_WIDTH-1:0] send_lateness;
  logic [TIME_WIDTH-1:0] send_floored_lateness;
  logic send_eligible;
  logic [CNP_SUM_WIDTH-1:0] cnp_sum;
  logic [CNP_SUM_WIDTH-1:0] cnp_lateness;
  rows_t cnp_rows;
  logic [TIME_WIDTH-1:0] sweep_lateness;
  logic [TIME_WIDTH-1:0] m2_result_time;
  logic m2_result_eligible;
  logic m2_result_stale;
  logic m2_submit;

  always_comb begin
    floor_difference = m2_next_time - floor_limit;
    floor_below = floor_difference[TIME_WIDTH-1];

    send_time = (floor_below ? floor_limit : m2_next_time) + TIME_WIDTH'(m2_gap);
    send_lateness = time_now - m2_next_time - TIME_WIDTH'(m2_gap);
    send_floored_lateness = TIME_WIDTH'(SWEEP_PERIOD) - TIME_WIDTH'(m2_gap);
    send_eligible = floor_below ? !send_floored_lateness[TIME_WIDTH-1] : !send_lateness[TIME_WIDTH-1];

    cnp_rows = booth_rows(frame_digits, FRAME_DIGITS, WIDE'(m2_word.cycles_per_byte), CPB_WIDTH);
    cnp_rows[FRAME_DIGITS + 1] = WIDE'({m2_next_time, CPB_FRACTION'(0)});
    cnp_rows[FRAME_DIGITS] = cnp_rows[FRAME_DIGITS] | WIDE'(3 << (CPB_FRACTION - 1));
    cnp_rows[FRAME_DIGITS + 2] = WIDE'({~TIME_WIDTH'(m2_gap), CPB_FRACTION'(0)});
    cnp_rows = compress(cnp_rows, FRAME_DIGITS + 3);
    cnp_sum = CNP_SUM_WIDTH'(cnp_rows[0] + cnp_rows[1]);
    // now - new time, as now * 2^15 + 2^15 - 1 minus the sum above
    cnp_lateness = CNP_SUM_WIDTH'({time_next, CPB_FRACTION'(1)} + ~cnp_rows[0] + ~cnp_rows[1]);

    sweep_lateness = time_now - m2_next_time;

    m2_result_time = m2_next_time;
    m2_result_eligible = 1'b0;
    m2_result_stale = m2_gap_stale;
    case (m2_kind)
      KIND_SWEEP: begin
        m2_result_time = floor_below ? floor_limit : m2_next_time;
        m2_result_eligible = floor_below || !sweep_lateness[TIME_WIDTH-1];
        m2_result_stale = m2_gap_stale || (m2_word.current_rate != m2_rate_old);
      end
      KIND_SEND: begin
        m2_result_time = send_time;
        m2_result_eligible = send_eligible;
      end
      KIND_CNP: begin
        m2_result_time = cnp_sum[CNP_SUM_WIDTH-1:CPB_FRACTION];
        m2_result_eligible = !cnp_lateness[CNP_SUM_WIDTH-1];
        m2_result_stale = m2_gap_stale || m2_floored;
      end
      KIND_GAP: begin
        if (m2_gap_match) begin
          m2_result_stale = 1'b0;
        end
      end
      default: begin
      end
    endcase

    m2_submit = m2_valid && (m2_kind == KIND_SWEEP) && m2_result_stale && reciprocal_free;
  end

  // STAGE W: WRITE-BACK
  always_ff @(posedge clock) begin
    rate_update_qp <= m2_qp;
    rate_update_eligible <= m2_result_eligible;
    rate_update_send <= m2_kind == KIND_SEND;
    if (init_state == INIT_WRITE) begin
      w_qp <= LOCAL_WIDTH'(init_index);
      w_word <= init_word;
    end else begin
      w_qp <= m2_qp;
      w_word <= m2_word;
      w_word.next_time <= m2_result_time;
      w_word.gap_stale <= m2_result_stale;
    end
    if (reset) begin
      w_valid <= 1'b0;
      w_init <= 1'b0;
      rate_update_valid <= 1'b0;
      state_ready <= 1'b0;
    end else begin
      w_valid <= m2_valid || (init_state == INIT_WRITE);
      w_init <= init_state == INIT_WRITE;
      rate_update_valid <= m2_valid
                           && ((m2_kind == KIND_SWEEP) || (m2_kind == KIND_SEND) || (m2_kind == KIND_CNP));
      state_ready <= m2_valid && (m2_kind == KIND_STATE);
    end
  end

  assign state_rate_word = w_word;

  // QP STATE REQUEST
  // A request is held from its issue until one cycle after state_ready, so
  // a state_valid that falls one cycle late is not served twice.
  logic state_ready_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      state_busy <= 1'b0;
      state_ready_seen <= 1'b0;
    end else begin
      state_ready_seen <= state_ready;
      if (odd_grant[2]) begin
        state_busy <= 1'b1;
      end else if (state_ready_seen) begin
        state_busy <= 1'b0;
      end
    end
  end

  // RECIPROCAL AND GAP WRITE
  // The unit counts as busy until its gap write is issued. A sweep visit that
  // finds it busy leaves the QP stale for a later visit.
  assign reciprocal_free = !reciprocal_busy && !gap_pending && (init_state == INIT_FINISHED);
  assign reciprocal_start = (init_state == INIT_START) || m2_submit;
  assign reciprocal_qp = m2_qp;
  assign reciprocal_rate = (init_state == INIT_START) ? config_q.maximum_rate : m2_word.current_rate;

  rtg_reciprocal #(
    .QP_BITS (LOCAL_WIDTH)
  ) reciprocal (
    .clock                (clock),
    .reset                (reset),
    .start                (reciprocal_start),
    .start_qp             (reciprocal_qp),
    .start_rate           (reciprocal_rate),
    .busy                 (reciprocal_busy),
    .done                 (reciprocal_done),
    .done_qp              (reciprocal_done_qp),
    .done_rate            (reciprocal_done_rate),
    .done_cycles_per_byte (reciprocal_done_cycles_per_byte)
  );

  always_ff @(posedge clock) begin
    if (reciprocal_done) begin
      gap_qp <= reciprocal_done_qp;
      gap_rate <= reciprocal_done_rate;
      gap_cycles_per_byte <= reciprocal_done_cycles_per_byte;
    end
    if (reset) begin
      gap_pending <= 1'b0;
    end else if (reciprocal_done && (init_state == INIT_FINISHED)) begin
      gap_pending <= 1'b1;
    end else if (odd_grant[3]) begin
      gap_pending <= 1'b0;
    end
  end

  // ASSERTIONS
  // The send gap product of an odd-slot operation starts on the read data
  // word, which holds only while the operation one ahead leaves
  // cycles_per_byte as it is.
  // A CNP's rate update leaves four cycles after its read is issued. Before
  // the issue it waits at most one cycle for an odd slot plus two cycles for
  // each odd slot given to another kind.
  logic [4:0] cnp_wait_cycles;
  logic [4:0] cnp_slots_lost;

  always_ff @(posedge clock) begin
    if (reset || !cnp_valid || cnp_ready) begin
      cnp_wait_cycles <= '0;
      cnp_slots_lost <= '0;
    end else if (serving) begin
      cnp_wait_cycles <= cnp_wait_cycles + 5'd1;
      cnp_slots_lost <= cnp_slots_lost + 5'(|odd_grant);
    end
  end

  logic [3:0] cnp_issue_history;
  logic [3:0][LOCAL_WIDTH-1:0] cnp_qp_history;

  always_ff @(posedge clock) begin
    cnp_qp_history <= {cnp_qp_history[2:0], cnp_qp};
    if (reset) begin
      cnp_issue_history <= '0;
    end else begin
      cnp_issue_history <= {cnp_issue_history[2:0], cnp_ready};
      if (cnp_issue_history[3]) begin
        cnp_pipeline_latency : assert (rate_update_valid && !rate_update_send
                                       && (rate_update_qp == cnp_qp_history[3]));
      end
      if (d_valid && (d_kind != KIND_SWEEP) && d_hit_m1) begin
        odd_slot_cycles_per_byte : assert (m1_result.cycles_per_byte == d_word.cycles_per_byte);
      end
      if (cnp_ready) begin
        cnp_wait_bound : assert (cnp_wait_cycles <= 5'd1 + {cnp_slots_lost[3:0], 1'b0});
      end
    end
  end

endmodule
