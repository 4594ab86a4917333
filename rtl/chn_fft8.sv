// ============================================================================
// chn_fft8.sv  Streaming 8-point FFT with rounding and saturation
// ============================================================================

module chn_fft8
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                br_valid,
  input  logic [2:0]          br_branch,
  input  logic signed [30:0]  br_i,
  input  logic signed [30:0]  br_q,
  input  logic [4:0]          br_shift,
  input  logic                br_last,
  input  logic                br_cut,

  output logic                sb_valid,
  output logic [2:0]          sb_band,
  output logic [15:0]         sb_i,
  output logic [15:0]         sb_q,
  output logic                sb_end,

  output logic                busy
);

  localparam logic signed [15:0] ROTATION = 16'sd23170;

  // Cycles from the branch 0 output of a frame to the end mark after the
  // frame's last subband sample: the hold load, five compute stages and
  // eight output phases.
  localparam int END_DELAY = 14;

  // ---------------------------------------------------------------------------
  // Frame collection
  // ---------------------------------------------------------------------------
  // Branch outputs arrive in the order u7, u6 .. u0, and every output shifts
  // both lines by one. After u7 to u4 the oldest pair_diff entry is u(p+4),
  // the partner of the next u(p), and the difference u(p) - u(p+4) enters at
  // the young end, so the partner is always read from the same register. The
  // sums of the first radix-2 stage shift along beside them. An incomplete
  // frame is never read, because only branch 0 completes one, and a new line
  // refills both lines before its first frame completes.
  logic signed [31:0] pair_diff_i [4];
  logic signed [31:0] pair_diff_q [4];
  logic signed [31:0] pair_sum_i [3];
  logic signed [31:0] pair_sum_q [3];

  logic signed [31:0] new_sum_i;
  logic signed [31:0] new_sum_q;
  logic signed [31:0] new_diff_i;
  logic signed [31:0] new_diff_q;
  logic               complete;

  always_comb begin
    new_sum_i  = br_i + pair_diff_i[3];
    new_sum_q  = br_q + pair_diff_q[3];
    new_diff_i = br_i - pair_diff_i[3];
    new_diff_q = br_q - pair_diff_q[3];
    complete   = br_valid & (br_branch == 3'd0);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        pair_diff_i[p] <= '0;
        pair_diff_q[p] <= '0;
      end
      for (int p = 0; p < 3; p++) begin
        pair_sum_i[p] <= '0;
        pair_sum_q[p] <= '0;
      end
    end else if (br_valid) begin
      pair_diff_i[0] <= br_branch[2] ? 32'(br_i) : new_diff_i;
      pair_diff_q[0] <= br_branch[2] ? 32'(br_q) : new_diff_q;
      pair_sum_i[0]  <= new_sum_i;
      pair_sum_q[0]  <= new_sum_q;
      for (int p = 1; p < 4; p++) begin
        pair_diff_i[p] <= pair_diff_i[p - 1];
        pair_diff_q[p] <= pair_diff_q[p - 1];
      end
      for (int p = 1; p < 3; p++) begin
        pair_sum_i[p] <= pair_sum_i[p - 1];
        pair_sum_q[p] <= pair_sum_q[p - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame hold
  // ---------------------------------------------------------------------------
  // A complete frame is copied here and read over the next eight cycles,
  // while the next frame collects. Frames complete at most every 8 cycles.
  // The 4-point parts read only hold_i and hold_q. The other set waits in
  // spare_i and spare_q, and the two change places after every second
  // phase, which keeps the wide operand multiplexer off the adders. The
  // differences of pairs 2 and 3 are stored with I and Q exchanged, as the
  // factor -j of the odd bins needs them.
  logic signed [31:0] hold_i  [4];
  logic signed [31:0] hold_q  [4];
  logic signed [31:0] spare_i [4];
  logic signed [31:0] spare_q [4];
  logic [4:0]         hold_shift;
  logic               run;
  logic [2:0]         phase;
  logic [2:0]         next_phase;
  logic               exchange;

  assign exchange = run & phase[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        hold_i[p]  <= '0;
        hold_q[p]  <= '0;
        spare_i[p] <= '0;
        spare_q[p] <= '0;
      end
      hold_shift <= '0;
    end else if (complete) begin
      hold_i[0]  <= new_sum_i;
      hold_q[0]  <= new_sum_q;
      spare_i[0] <= new_diff_i;
      spare_q[0] <= new_diff_q;
      spare_i[1] <= pair_diff_i[0];
      spare_q[1] <= pair_diff_q[0];
      spare_i[2] <= pair_diff_q[1];
      spare_q[2] <= pair_diff_i[1];
      spare_i[3] <= pair_diff_q[2];
      spare_q[3] <= pair_diff_i[2];
      for (int p = 1; p < 4; p++) begin
        hold_i[p] <= pair_sum_i[p - 1];
        hold_q[p] <= pair_sum_q[p - 1];
      end
      hold_shift <= br_shift;
    end else if (exchange) begin
      for (int p = 0; p < 4; p++) begin
        hold_i[p]  <= spare_i[p];
        hold_q[p]  <= spare_q[p];
        spare_i[p] <= hold_i[p];
        spare_q[p] <= hold_q[p];
      end
    end
  end

  // Phase and its decoded signs. Each group of adders has its own copy of
  // its sign, which keeps the fan-out of every sign register low.
  logic subtract_even_i;
  logic subtract_odd_i;
  logic subtract_even_q;
  logic subtract_odd_q;

  assign next_phase = complete ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run             <= 1'b0;
      phase           <= '0;
      subtract_even_i <= 1'b0;
      subtract_odd_i  <= 1'b0;
      subtract_even_q <= 1'b0;
      subtract_odd_q  <= 1'b0;
    end else if (complete || run) begin
      run             <= complete || (phase != 3'd7);
      phase           <= next_phase;
      subtract_even_i <= next_phase[2];
      subtract_odd_i  <= next_phase[2];
      subtract_even_q <= next_phase[2] ^ next_phase[1];
      subtract_odd_q  <= next_phase[2] ^ next_phase[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Even and odd 4-point parts
  // ---------------------------------------------------------------------------
  // Phase 2k + h gives bin k + 4h, so E(k) and O(k) serve two bins.
  logic signed [32:0] even_i;
  logic signed [32:0] even_q;
  logic signed [32:0] odd_i;
  logic signed [32:0] odd_q;

  always_comb begin
    even_i = subtract_even_i ? 33'(hold_i[0]) - 33'(hold_i[2]) : 33'(hold_i[0]) + 33'(hold_i[2]);
    odd_i  = subtract_odd_i  ? 33'(hold_i[1]) - 33'(hold_i[3]) : 33'(hold_i[1]) + 33'(hold_i[3]);
    even_q = subtract_even_q ? 33'(hold_q[0]) - 33'(hold_q[2]) : 33'(hold_q[0]) + 33'(hold_q[2]);
    odd_q  = subtract_odd_q  ? 33'(hold_q[1]) - 33'(hold_q[3]) : 33'(hold_q[1]) + 33'(hold_q[3]);
  end

  logic               part_valid;
  logic [1:0]         part_index;
  logic               part_upper;
  logic [4:0]         part_shift;
  logic               part_rotate_i;
  logic               part_rotate_q;
  logic signed [32:0] part_even_i;
  logic signed [32:0] part_even_q;
  logic signed [32:0] part_odd_i;
  logic signed [32:0] part_odd_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      part_valid    <= 1'b0;
      part_index    <= '0;
      part_upper    <= 1'b0;
      part_shift    <= '0;
      part_rotate_i <= 1'b0;
      part_rotate_q <= 1'b0;
      part_even_i   <= '0;
      part_even_q   <= '0;
      part_odd_i    <= '0;
      part_odd_q    <= '0;
    end else begin
      part_valid    <= run;
      part_index    <= phase[2:1];
      part_upper    <= phase[0];
      part_shift    <= hold_shift;
      part_rotate_i <= phase[1];
      part_rotate_q <= phase[1];
      part_even_i   <= even_i;
      part_even_q   <= even_q;
      part_odd_i    <= odd_i;
      part_odd_q    <= odd_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle operands
  // ---------------------------------------------------------------------------
  // For odd k the odd part is replaced by the sum and difference that the
  // rotation by exp(-j pi/4) needs.
  logic signed [33:0] twiddle_i;
  logic signed [33:0] twiddle_q;

  always_comb begin
    twiddle_i = 34'(part_odd_i) + (part_rotate_i ? 34'(part_odd_q) : 34'sd0);
    twiddle_q = 34'(part_odd_q) - (part_rotate_q ? 34'(part_odd_i) : 34'sd0);
  end

  logic               split_valid;
  logic [1:0]         split_index;
  logic               split_upper;
  logic [4:0]         split_shift;
  logic signed [32:0] split_even_i;
  logic signed [32:0] split_even_q;
  logic signed [33:0] split_twiddle_i;
  logic signed [33:0] split_twiddle_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      split_valid     <= 1'b0;
      split_index     <= '0;
      split_upper     <= 1'b0;
      split_shift     <= '0;
      split_even_i    <= '0;
      split_even_q    <= '0;
      split_twiddle_i <= '0;
      split_twiddle_q <= '0;
    end else begin
      split_valid     <= part_valid;
      split_index     <= part_index;
      split_upper     <= part_upper;
      split_shift     <= part_shift;
      split_even_i    <= part_even_i;
      split_even_q    <= part_even_q;
      split_twiddle_i <= twiddle_i;
      split_twiddle_q <= twiddle_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation product
  // ---------------------------------------------------------------------------
  // Even bins pass the odd part scaled by 2^15, so the rounding below returns
  // it unchanged and every bin takes the same path.
  logic               rotate_valid;
  logic [1:0]         rotate_index;
  logic               rotate_upper;
  logic [4:0]         rotate_shift;
  logic signed [32:0] rotate_even_i;
  logic signed [32:0] rotate_even_q;
  logic signed [48:0] rotate_product_i;
  logic signed [48:0] rotate_product_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotate_valid     <= 1'b0;
      rotate_index     <= '0;
      rotate_upper     <= 1'b0;
      rotate_shift     <= '0;
      rotate_even_i    <= '0;
      rotate_even_q    <= '0;
      rotate_product_i <= '0;
      rotate_product_q <= '0;
    end else begin
      rotate_valid  <= split_valid;
      rotate_index  <= split_index;
      rotate_upper  <= split_upper;
      rotate_shift  <= split_shift;
      rotate_even_i <= split_even_i;
      rotate_even_q <= split_even_q;
      if (split_index[0]) begin
        rotate_product_i <= 49'(split_twiddle_i) * 49'(ROTATION);
        rotate_product_q <= 49'(split_twiddle_q) * 49'(ROTATION);
      end else begin
        rotate_product_i <= 49'(split_twiddle_i) <<< 15;
        rotate_product_q <= 49'(split_twiddle_q) <<< 15;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin sum
  // ---------------------------------------------------------------------------
  // X(k) = E(k) + T'(k) and X(k+4) = E(k) - T'(k), where T'(k) is -j times
  // the rounded odd part for k = 2 and 3. The -j is folded into the operand
  // choice and the sign of the Q sum.
  logic signed [33:0] odd_round_i;
  logic signed [33:0] odd_round_q;
  logic signed [33:0] operand_i;
  logic signed [33:0] operand_q;
  logic signed [34:0] bin_sum_i;
  logic signed [34:0] bin_sum_q;

  function automatic logic signed [33:0] round_rotation(input logic signed [48:0] value);
    logic signed [33:0] quotient;
    logic               round_up;
    quotient = value[48:15];
    round_up = value[14] & ((|value[13:0]) | quotient[0]);
    return quotient + 34'(round_up);
  endfunction

  always_comb begin
    odd_round_i = round_rotation(rotate_product_i);
    odd_round_q = round_rotation(rotate_product_q);
    operand_i   = rotate_index[1] ? odd_round_q : odd_round_i;
    operand_q   = rotate_index[1] ? odd_round_i : odd_round_q;
    if (rotate_upper) begin
      bin_sum_i = 35'(rotate_even_i) - 35'(operand_i);
    end else begin
      bin_sum_i = 35'(rotate_even_i) + 35'(operand_i);
    end
    if (rotate_upper ^ rotate_index[1]) begin
      bin_sum_q = 35'(rotate_even_q) - 35'(operand_q);
    end else begin
      bin_sum_q = 35'(rotate_even_q) + 35'(operand_q);
    end
  end

  logic               bin_valid;
  logic [2:0]         bin_band;
  logic [4:0]         bin_shift;
  logic signed [34:0] bin_i;
  logic signed [34:0] bin_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
      bin_band  <= '0;
      bin_shift <= '0;
      bin_i     <= '0;
      bin_q     <= '0;
    end else begin
      bin_valid <= rotate_valid;
      bin_band  <= {rotate_upper, rotate_index};
      bin_shift <= rotate_shift;
      bin_i     <= bin_sum_i;
      bin_q     <= bin_sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel shift, rounding and saturation
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] round_saturate(input logic signed [34:0] value,
                                                 input logic [4:0]         shift);
    logic signed [34:0] quotient;
    logic [34:0]        below;
    logic               guard;
    logic               sticky;
    logic               round_up;
    logic               fits;
    quotient = value >>> shift;
    below    = ~({35{1'b1}} << shift);
    guard    = |(value & (below ^ (below >> 1)));
    sticky   = |(value & (below >> 1));
    round_up = guard & (sticky | quotient[0]);
    fits     = ((quotient[34:15] == {20{1'b0}}) || (quotient[34:15] == {20{1'b1}}))
               && !(quotient[15:0] == 16'h7fff && round_up);
    return fits ? quotient[15:0] + 16'(round_up) : {quotient[34], {15{~quotient[34]}}};
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sb_valid <= 1'b0;
      sb_band  <= '0;
      sb_i     <= '0;
      sb_q     <= '0;
    end else begin
      sb_valid <= bin_valid;
      sb_band  <= bin_band;
      sb_i     <= round_saturate(bin_i, bin_shift);
      sb_q     <= round_saturate(bin_q, bin_shift);
    end
  end

  // ---------------------------------------------------------------------------
  // Line end mark
  // ---------------------------------------------------------------------------
  // A full line ends with its last branch output, which completes a frame,
  // so its mark waits END_DELAY cycles. A cut ends the line before the
  // branch output of its own cycle, so its mark enters one stage later and
  // leaves one cycle earlier, together with the first subband sample of the
  // next line at the earliest.
  logic [END_DELAY-1:0] end_mark;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_mark <= '0;
    end else begin
      end_mark[0] <= br_valid & br_last;
      end_mark[1] <= end_mark[0] | br_cut;
      for (int stage = 2; stage < END_DELAY; stage++) begin
        end_mark[stage] <= end_mark[stage - 1];
      end
    end
  end

  assign sb_end = end_mark[END_DELAY-1];

  // ---------------------------------------------------------------------------
  // Pipeline occupancy
  // ---------------------------------------------------------------------------
  // The output stages settle with their valid, and the collection lines and
  // the frame hold change only with a branch output or while run is set.
  assign busy = run | part_valid | split_valid | rotate_valid | bin_valid | sb_valid | (|end_mark);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The collection lines rely on branches 7 down to 0 in turn, restarting at
  // 7 only with a new line.
  logic [2:0] expected_branch;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expected_branch <= 3'd7;
    end else if (br_valid) begin
      expected_branch <= br_branch - 3'd1;
    end
  end

  a_frame_spacing : assert property (@(posedge clk) disable iff (!reset_n)
    complete |-> (!run || phase == 3'd7));

  a_branch_order : assert property (@(posedge clk) disable iff (!reset_n)
    (br_valid && br_branch != 3'd7) |-> (br_branch == expected_branch));

  a_no_cut_after_last : assert property (@(posedge clk) disable iff (!reset_n)
    br_cut |-> !end_mark[0]);

  a_last_completes_frame : assert property (@(posedge clk) disable iff (!reset_n)
    br_last |-> complete);

endmodule
