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
  output logic                sb_end
);

  localparam logic signed [15:0] ROTATION = 16'sd23170;

  // Cycles from the branch 0 output of a frame to the end mark after the
  // frame's last subband sample: the hold load, four compute stages and
  // eight output phases.
  localparam int END_DELAY = 13;

  // ---------------------------------------------------------------------------
  // Frame collection
  // ---------------------------------------------------------------------------
  // Branch outputs arrive in the order u7, u6 .. u0. u(p+4) is kept in
  // pair_diff[p] until u(p) arrives, and then the first radix-2 stage
  // replaces it: pair_sum[p] = u(p) + u(p+4), pair_diff[p] = u(p) - u(p+4).
  // An incomplete frame is never read, because only branch 0 completes one.
  logic signed [31:0] pair_sum_i  [1:3];
  logic signed [31:0] pair_sum_q  [1:3];
  logic signed [31:0] pair_diff_i [4];
  logic signed [31:0] pair_diff_q [4];

  logic [1:0]         pair;
  logic signed [31:0] partner_i;
  logic signed [31:0] partner_q;
  logic signed [31:0] new_sum_i;
  logic signed [31:0] new_sum_q;
  logic signed [31:0] new_diff_i;
  logic signed [31:0] new_diff_q;
  logic               complete;

  always_comb begin
    pair       = br_branch[1:0];
    partner_i  = pair_diff_i[pair];
    partner_q  = pair_diff_q[pair];
    new_sum_i  = br_i + partner_i;
    new_sum_q  = br_q + partner_q;
    new_diff_i = br_i - partner_i;
    new_diff_q = br_q - partner_q;
    complete   = br_valid & (br_branch == 3'd0);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 1; p < 4; p++) begin
        pair_sum_i[p] <= '0;
        pair_sum_q[p] <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        pair_diff_i[p] <= '0;
        pair_diff_q[p] <= '0;
      end
    end else if (br_valid) begin
      if (br_branch[2]) begin
        pair_diff_i[pair] <= 32'(br_i);
        pair_diff_q[pair] <= 32'(br_q);
      end else if (pair != 2'd0) begin
        pair_sum_i[pair]  <= new_sum_i;
        pair_sum_q[pair]  <= new_sum_q;
        pair_diff_i[pair] <= new_diff_i;
        pair_diff_q[pair] <= new_diff_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame hold
  // ---------------------------------------------------------------------------
  // A complete frame is copied here and read over the next eight cycles,
  // while the next frame collects. Frames complete at most every 8 cycles.
  logic signed [31:0] hold_sum_i  [4];
  logic signed [31:0] hold_sum_q  [4];
  logic signed [31:0] hold_diff_i [4];
  logic signed [31:0] hold_diff_q [4];
  logic [4:0]         hold_shift;
  logic               run;
  logic [2:0]         phase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        hold_sum_i[p]  <= '0;
        hold_sum_q[p]  <= '0;
        hold_diff_i[p] <= '0;
        hold_diff_q[p] <= '0;
      end
      hold_shift <= '0;
    end else if (complete) begin
      hold_sum_i[0]  <= new_sum_i;
      hold_sum_q[0]  <= new_sum_q;
      hold_diff_i[0] <= new_diff_i;
      hold_diff_q[0] <= new_diff_q;
      for (int p = 1; p < 4; p++) begin
        hold_sum_i[p]  <= pair_sum_i[p];
        hold_sum_q[p]  <= pair_sum_q[p];
        hold_diff_i[p] <= pair_diff_i[p];
        hold_diff_q[p] <= pair_diff_q[p];
      end
      hold_shift <= br_shift;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run   <= 1'b0;
      phase <= '0;
    end else if (complete) begin
      run   <= 1'b1;
      phase <= '0;
    end else if (run) begin
      run   <= (phase != 3'd7);
      phase <= phase + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Even and odd 4-point parts
  // ---------------------------------------------------------------------------
  // Phase 2k + h gives bin k + 4h, so E(k) and O(k) serve two bins. For odd
  // k the odd part is replaced by the sum and difference that the rotation
  // by exp(-j pi/4) needs.
  logic [1:0]         bin_index;
  logic signed [31:0] even_base_i;
  logic signed [31:0] even_base_q;
  logic signed [31:0] even_term_i;
  logic signed [31:0] even_term_q;
  logic signed [31:0] odd_base_i;
  logic signed [31:0] odd_base_q;
  logic signed [31:0] odd_term_i;
  logic signed [31:0] odd_term_q;
  logic signed [32:0] even_i;
  logic signed [32:0] even_q;
  logic signed [32:0] odd_i;
  logic signed [32:0] odd_q;
  logic signed [33:0] twiddle_i;
  logic signed [33:0] twiddle_q;

  always_comb begin
    bin_index = phase[2:1];
    if (bin_index[0]) begin
      even_base_i = hold_diff_i[0];
      even_base_q = hold_diff_q[0];
      even_term_i = hold_diff_q[2];
      even_term_q = hold_diff_i[2];
      odd_base_i  = hold_diff_i[1];
      odd_base_q  = hold_diff_q[1];
      odd_term_i  = hold_diff_q[3];
      odd_term_q  = hold_diff_i[3];
    end else begin
      even_base_i = hold_sum_i[0];
      even_base_q = hold_sum_q[0];
      even_term_i = hold_sum_i[2];
      even_term_q = hold_sum_q[2];
      odd_base_i  = hold_sum_i[1];
      odd_base_q  = hold_sum_q[1];
      odd_term_i  = hold_sum_i[3];
      odd_term_q  = hold_sum_q[3];
    end

    if (bin_index[1]) begin
      even_i = 33'(even_base_i) - 33'(even_term_i);
      odd_i  = 33'(odd_base_i) - 33'(odd_term_i);
    end else begin
      even_i = 33'(even_base_i) + 33'(even_term_i);
      odd_i  = 33'(odd_base_i) + 33'(odd_term_i);
    end

    if (bin_index[1] ^ bin_index[0]) begin
      even_q = 33'(even_base_q) - 33'(even_term_q);
      odd_q  = 33'(odd_base_q) - 33'(odd_term_q);
    end else begin
      even_q = 33'(even_base_q) + 33'(even_term_q);
      odd_q  = 33'(odd_base_q) + 33'(odd_term_q);
    end

    if (bin_index[0]) begin
      twiddle_i = 34'(odd_i) + 34'(odd_q);
      twiddle_q = 34'(odd_q) - 34'(odd_i);
    end else begin
      twiddle_i = 34'(odd_i);
      twiddle_q = 34'(odd_q);
    end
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
      split_valid     <= run;
      split_index     <= bin_index;
      split_upper     <= phase[0];
      split_shift     <= hold_shift;
      split_even_i    <= even_i;
      split_even_q    <= even_q;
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
  // Assertions
  // ---------------------------------------------------------------------------
  a_frame_spacing : assert property (@(posedge clk) disable iff (!reset_n)
    complete |-> (!run || phase == 3'd7));

  a_no_cut_after_last : assert property (@(posedge clk) disable iff (!reset_n)
    br_cut |-> !end_mark[0]);

  a_last_completes_frame : assert property (@(posedge clk) disable iff (!reset_n)
    br_last |-> complete);

endmodule
