// ============================================================================
// chn_quantizer.sv  Block-adaptive quantizer and its sample ring
// ============================================================================

module chn_quantizer
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cq_valid,
  input  logic [15:0] cq_i,
  input  logic [15:0] cq_q,
  input  block_tag_t  cq_tag,
  input  logic        cq_block_start,
  output logic        q_credit,

  input  logic [9:0]  fifo_room,
  output logic        qp_valid,
  output logic        qp_first,
  output logic [31:0] qp_header,
  output logic [23:0] qp_bits,

  output logic        busy
);

  // The ring holds one block and the first samples of the next, which arrive
  // before coding of the first has started. 36 entries allow coding to start
  // up to 5 cycles after a block's last sample, beyond the 6-cycle limit on
  // its first code.
  localparam int RING        = 36;
  localparam int RING_PAIRS  = RING / 2;
  localparam int WORST_WORDS = 13;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (value[k]) begin
        length = 5'(k + 1);
      end
    end
    return length;
  endfunction

  // len({high + carry, low}) for a carry of 0 to 2, without the add. The
  // carry lengthens a non-zero high part by one bit exactly when it reaches
  // the next power of two, which is when every bit below the leading one is
  // set (carry 1), or every such bit but bit 0 (carry 2).
  function automatic logic [4:0] mean_length_of(input logic [10:0] high, input logic [1:0] carry,
                                                input logic [4:0] low);
    logic [4:0] high_length;
    logic       ones_below;
    logic       ones_above_zero;
    logic       grows;
    high_length     = bit_length(16'(high));
    ones_below      = &(~high[10:1] | high[9:0]);
    ones_above_zero = &(~high[10:2] | high[9:1]);
    grows           = (carry == 2'd1 && ones_below) || (carry == 2'd2 && ones_above_zero);
    if (high != 11'd0) begin
      return high_length + 5'd5 + 5'(grows);
    end else if (carry != 2'd0) begin
      return 5'd5 + 5'(carry);
    end
    return bit_length(16'(low));
  endfunction

  // Quotient of value / 2^exponent and the round-to-even increment
  function automatic logic [16:0] shift_round(input logic [15:0] value, input logic [3:0] exponent);
    logic signed [31:0] extended;
    logic        [15:0] quotient;
    logic        [15:0] fraction;
    logic               round_up;
    extended = $signed({value, 16'd0}) >>> exponent;
    quotient = extended[31:16];
    fraction = extended[15:0];
    round_up = fraction[15] & ((|fraction[14:0]) | quotient[0]);
    return {quotient, round_up};
  endfunction

  // sat_w(quotient + round_up) as a w-bit code with zeros above it. Only the
  // low six bits are incremented: a quotient that fits in w bits overflows
  // only from the top value, and one that does not fit saturates either way.
  function automatic logic [5:0] code_of(input logic [15:0] quotient, input logic round_up,
                                         input logic [2:0] width);
    logic [15:0] sign_bits;
    logic [15:0] must_match;
    logic        fits;
    logic        at_top;
    logic [5:0]  largest;
    logic [5:0]  mask;
    logic [5:0]  incremented;
    logic [5:0]  code;
    sign_bits = {16{quotient[15]}};
    for (int k = 0; k < 16; k++) begin
      must_match[k] = (k >= int'(width) - 1);
    end
    fits        = ((quotient ^ sign_bits) & must_match) == 16'd0;
    largest     = (6'd1 << (width - 3'd1)) - 6'd1;
    mask        = {largest[4:0], 1'b1};
    at_top      = (quotient[5:0] & mask) == largest;
    incremented = quotient[5:0] + 6'(round_up);
    if (fits && !(at_top && round_up)) begin
      code = incremented;
    end else if (quotient[15]) begin
      code = ~largest;
    end else begin
      code = largest;
    end
    return code & mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Block arrival
  // ---------------------------------------------------------------------------

  logic [5:0]  write_position;
  logic [15:0] flipped_i;
  logic [15:0] flipped_q;
  logic [1:0]  negatives;
  logic [10:0] sum_low;
  logic [1:0]  sum_carry;
  logic [10:0] sum_high;
  logic [12:0] low_total;
  logic [10:0] high_total;
  logic        block_done;

  // S is kept as bits 10:0, bits 21:11 and the low half's last carry, which
  // is added into the high half one sample later. That keeps both adders
  // short. |x| is taken as (x XOR sign) + sign.
  always_comb begin
    flipped_i  = cq_i ^ {16{cq_i[15]}};
    flipped_q  = cq_q ^ {16{cq_q[15]}};
    negatives  = {1'b0, cq_i[15]} + {1'b0, cq_q[15]};
    low_total  = (cq_tag.first ? 13'd0 : 13'(sum_low))
               + 13'(flipped_i[10:0])
               + 13'(flipped_q[10:0])
               + 13'(negatives);
    high_total = (cq_tag.first ? 11'd0 : sum_high + 11'(sum_carry))
               + 11'(flipped_i[15:11])
               + 11'(flipped_q[15:11]);
    block_done = cq_valid && cq_tag.last;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_position <= 6'd0;
      sum_low        <= 11'd0;
      sum_carry      <= 2'd0;
      sum_high       <= 11'd0;
    end else if (cq_valid) begin
      sum_low   <= low_total[10:0];
      sum_carry <= low_total[12:11];
      sum_high  <= high_total;
      if (write_position == 6'(RING - 1)) begin
        write_position <= 6'd0;
      end else begin
        write_position <= write_position + 6'd1;
      end
    end
  end

  // Sample ring
  logic [31:0] store [RING];

  // No reset: a sample is read only after its whole block has been written.
  always_ff @(posedge clk) begin
    if (cq_valid) begin
      store[write_position] <= {cq_q, cq_i};
    end
  end

  // Block fields, held from the last sample until the next block ends
  logic [2:0] block_band;
  logic [5:0] block_index;
  logic [5:0] block_stored;
  logic [7:0] block_line;
  logic [2:0] block_budget;
  logic [3:0] block_gain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      block_band   <= 3'd0;
      block_index  <= 6'd0;
      block_stored <= 6'd0;
      block_line   <= 8'd0;
      block_budget <= 3'd0;
      block_gain   <= 4'd0;
    end else if (block_done) begin
      block_band   <= cq_tag.band;
      block_index  <= cq_tag.block;
      block_stored <= cq_tag.stored;
      block_line   <= cq_tag.line;
      block_budget <= cq_tag.budget;
      block_gain   <= cq_tag.gain;
    end
  end

  // ---------------------------------------------------------------------------
  // Measure: mean magnitude and requested width
  // ---------------------------------------------------------------------------

  logic              measure_valid;
  logic [4:0]        mean_length;
  logic signed [5:0] excess;
  logic [2:0]        request;

  always_comb begin
    mean_length = mean_length_of(sum_high, sum_carry, sum_low[10:6]);
    excess      = $signed({1'b0, mean_length}) - $signed({2'b00, block_gain});
    if (excess < 6'sd2) begin
      request = 3'd2;
    end else if (excess > 6'sd6) begin
      request = 3'd6;
    end else begin
      request = excess[2:0];
    end
  end

  logic       decide_valid;
  logic [4:0] decide_length;
  logic [2:0] decide_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      measure_valid  <= 1'b0;
      decide_valid   <= 1'b0;
      decide_length  <= 5'd0;
      decide_request <= 3'd2;
    end else begin
      measure_valid <= block_done;
      decide_valid  <= measure_valid;
      if (measure_valid) begin
        decide_length  <= mean_length;
        decide_request <= request;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decide: width, exponent and subband credit
  // ---------------------------------------------------------------------------

  logic signed [7:0] credit [BANDS];
  logic signed [7:0] credit_now;
  logic signed [8:0] credit_sum;
  logic signed [7:0] credit_next;
  logic        [2:0] width;
  logic signed [5:0] exponent_raw;
  logic        [3:0] exponent;

  always_comb begin
    credit_now = (block_index == 6'd0) ? 8'sd0 : credit[block_band];

    if (credit_now < 8'sd0 && decide_request > block_budget) begin
      width = block_budget;
    end else begin
      width = decide_request;
    end

    exponent_raw = $signed({1'b0, decide_length}) - $signed({3'b000, width}) + 6'sd2;
    if (exponent_raw < 6'sd0) begin
      exponent = 4'd0;
    end else if (exponent_raw > 6'sd15) begin
      exponent = 4'd15;
    end else begin
      exponent = exponent_raw[3:0];
    end

    // Only the top of sat_8 can be reached. The credit goes negative only
    // from 0 or above, by at most 6, and never falls while it is negative.
    credit_sum = 9'(credit_now) + $signed({6'd0, block_budget}) - $signed({6'd0, width});
    if (credit_sum > 9'sd127) begin
      credit_next = 8'sd127;
    end else begin
      credit_next = credit_sum[7:0];
    end
  end

  logic [31:0] header;
  logic        start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int b = 0; b < BANDS; b++) begin
        credit[b] <= 8'sd0;
      end
      header <= 32'd0;
      start  <= 1'b0;
    end else begin
      start <= decide_valid;
      if (decide_valid) begin
        credit[block_band] <= credit_next;
        header             <= {width, exponent, block_band, block_stored, block_line, 2'b00, block_index};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read: two samples a cycle from the ring
  // ---------------------------------------------------------------------------

  // Blocks are 32 samples, so each block begins where the last one's reads
  // ended. Each pair is fetched one cycle before the shift stage takes it,
  // starting in the cycle in which the width is decided, so the wide ring
  // read and the shifter fall in different cycles.
  logic [4:0]  read_pair;
  logic [3:0]  pairs_done;
  logic        coding;
  logic        reading;
  logic        fetch;
  logic [31:0] sample_even;
  logic [31:0] sample_odd;
  logic [31:0] fetched_even;
  logic [31:0] fetched_odd;

  always_comb begin
    reading     = start || coding;
    fetch       = decide_valid || (reading && pairs_done != 4'd15);
    sample_even = 32'd0;
    sample_odd  = 32'd0;
    for (int p = 0; p < RING_PAIRS; p++) begin
      if (read_pair == 5'(p)) begin
        sample_even = store[2 * p];
        sample_odd  = store[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pair    <= 5'd0;
      fetched_even <= 32'd0;
      fetched_odd  <= 32'd0;
    end else if (fetch) begin
      fetched_even <= sample_even;
      fetched_odd  <= sample_odd;
      if (read_pair == 5'(RING_PAIRS - 1)) begin
        read_pair <= 5'd0;
      end else begin
        read_pair <= read_pair + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pairs_done <= 4'd0;
      coding     <= 1'b0;
    end else if (reading) begin
      pairs_done <= pairs_done + 4'd1;
      if (start) begin
        coding <= 1'b1;
      end else if (pairs_done == 4'd15) begin
        coding <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift stage
  // ---------------------------------------------------------------------------

  logic        shift_valid;
  logic        shift_first;
  logic [2:0]  shift_width;
  logic [15:0] shift_quotient [4];
  logic [3:0]  shift_up;
  logic [15:0] components [4];

  always_comb begin
    components[0] = fetched_even[15:0];
    components[1] = fetched_even[31:16];
    components[2] = fetched_odd[15:0];
    components[3] = fetched_odd[31:16];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
      shift_first <= 1'b0;
      shift_width <= 3'd2;
      shift_up    <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        shift_quotient[c] <= 16'd0;
      end
    end else begin
      shift_valid <= reading;
      shift_first <= start;
      if (reading) begin
        shift_width <= header[31:29];
        for (int c = 0; c < 4; c++) begin
          {shift_quotient[c], shift_up[c]} <= shift_round(components[c], header[28:25]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code stage
  // ---------------------------------------------------------------------------

  logic [5:0]  codes [4];
  logic [4:0]  two_width;
  logic [4:0]  three_width;
  logic [23:0] pair_bits;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      codes[c] = code_of(shift_quotient[c], shift_up[c], shift_width);
    end
    two_width   = {1'b0, shift_width, 1'b0};
    three_width = two_width + 5'(shift_width);
    pair_bits   = 24'(codes[0])
                | (24'(codes[1]) << shift_width)
                | (24'(codes[2]) << two_width)
                | (24'(codes[3]) << three_width);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      qp_valid  <= 1'b0;
      qp_first  <= 1'b0;
      qp_header <= 32'd0;
      qp_bits   <= 24'd0;
    end else begin
      qp_valid <= shift_valid;
      qp_first <= shift_first;
      if (shift_valid) begin
        qp_bits <= pair_bits;
      end
      if (shift_first) begin
        qp_header <= header;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block credit toward the compressor
  // ---------------------------------------------------------------------------

  // Each block is booked at its worst size from the cycle it is announced
  // until fifo_room counts its real size, three cycles after coding starts.
  // A block that was given credit never waits, which the ring relies on.
  logic [1:0] claimed;
  logic [1:0] claimed_next;
  logic [2:0] booked_next;
  logic [9:0] room_needed;

  always_comb begin
    claimed_next = claimed + 2'(cq_block_start) - 2'(start);
    booked_next  = 3'(claimed) + 3'(cq_block_start) + 3'(shift_first) + 3'(qp_first);
    room_needed  = 10'(WORST_WORDS) * (10'(booked_next) + 10'd1);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      claimed  <= 2'd0;
      q_credit <= 1'b0;
    end else begin
      claimed  <= claimed_next;
      q_credit <= claimed_next != 2'd3 && fifo_room >= room_needed;
    end
  end

  always_comb begin
    busy = claimed != 2'd0
        || measure_valid
        || decide_valid
        || start
        || coding
        || shift_valid
        || qp_valid;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [4:0] arrival_index;
  logic [5:0] unread;
  logic [2:0] wait_cycles;
  logic       waiting;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrival_index <= 5'd0;
      unread        <= 6'd0;
      wait_cycles   <= 3'd0;
      waiting       <= 1'b0;
    end else begin
      arrival_index <= arrival_index + 5'(cq_valid);
      unread        <= unread + 6'(cq_valid) - (reading ? 6'd2 : 6'd0);
      if (block_done) begin
        waiting     <= 1'b1;
        wait_cycles <= 3'd1;
      end else if (qp_first) begin
        waiting <= 1'b0;
      end else if (waiting && wait_cycles != 3'd7) begin
        wait_cycles <= wait_cycles + 3'd1;
      end
    end
  end

  first_code_in_time: assert property (@(posedge clk) disable iff (!reset_n)
    qp_first |-> waiting && wait_cycles <= 3'd6)
    else $error("quantizer: first code more than 6 cycles after the block's last sample");

  one_block_waiting: assert property (@(posedge clk) disable iff (!reset_n)
    block_done |-> !waiting && !coding)
    else $error("quantizer: block ended before the previous block was coded");

  ring_not_overrun: assert property (@(posedge clk) disable iff (!reset_n)
    unread + 6'(cq_valid) <= 6'(RING) + (reading ? 6'd2 : 6'd0))
    else $error("quantizer: sample ring overrun");

  block_started_with_credit: assert property (@(posedge clk) disable iff (!reset_n)
    cq_block_start |-> q_credit)
    else $error("quantizer: block started without credit");

  block_of_32_samples: assert property (@(posedge clk) disable iff (!reset_n)
    cq_valid |-> (cq_tag.first == (arrival_index == 5'd0)) && (cq_tag.last == (arrival_index == 5'd31)))
    else $error("quantizer: block first/last marks do not frame 32 samples");

  fifo_room_at_start: assert property (@(posedge clk) disable iff (!reset_n)
    start |-> fifo_room >= 10'({header[31:29], 1'b1}) + 10'(WORST_WORDS) * 10'(claimed - 2'd1))
    else $error("quantizer: block started without FIFO room for its words");

  legal_width: assert property (@(posedge clk) disable iff (!reset_n)
    decide_valid |-> width >= 3'd2 && width <= 3'd6)
    else $error("quantizer: width outside 2 to 6");

  credit_floor: assert property (@(posedge clk) disable iff (!reset_n)
    decide_valid |-> credit_sum >= -9'sd6)
    else $error("quantizer: credit below -6");

endmodule
