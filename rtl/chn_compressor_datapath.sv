// ============================================================================
// chn_compressor_datapath.sv  Range compressor sample line and FIR
// ============================================================================

module chn_compressor_datapath
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // Sample line
  input  logic        dp_shift,
  input  logic [15:0] dp_i,
  input  logic [15:0] dp_q,
  input  logic        dp_clear,
  input  logic        dp_keep,
  input  block_tag_t  dp_tag,
  input  logic [4:0]  dp_rshift,

  // Coefficients
  input  logic        sh_we,
  input  logic [3:0]  sh_index,
  input  logic [31:0] sh_word,
  input  logic        dp_swap,

  // Compressed samples
  output logic        cq_valid,
  output logic [15:0] cq_i,
  output logic [15:0] cq_q,
  output block_tag_t  cq_tag,
  output logic        dp_busy
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Every carry-save row of the products is kept non-negative. One product
  // with its bias lies between 1,376,192 and 9,764,864, below 2^24, so a sum
  // of n products and each of its two rows fit in 24 + clog2(n) bits. A tap
  // pair adds four products and a group of two pairs eight. SUM_WIDTH also
  // holds y as a signed number.
  localparam int PRODUCT_WIDTH = 24;
  localparam int PAIRS         = TAPS / 2;
  localparam int GROUPS        = (PAIRS + 1) / 2;
  localparam int PAIR_WIDTH    = PRODUCT_WIDTH + 2;
  localparam int GROUP_WIDTH   = PRODUCT_WIDTH + 3;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + $clog2(2 * TAPS);
  localparam int COUNT_WIDTH   = $clog2(2 * TAPS + 1);
  localparam int STAGES        = 5;

  // Each product carries a bias of 85 x 2^16 and lacks 64 when its top Booth
  // digit is negative. Both are put right by one more row of the final tree.
  // The bias removal has 16 low zero bits, and the count of negative top
  // digits goes in at bit 6.
  localparam logic [SUM_WIDTH-1:0] BIAS   = SUM_WIDTH'(2 * TAPS * 85 * 65536);
  localparam logic [SUM_WIDTH-1:0] UNBIAS = SUM_WIDTH'(0) - BIAS;

  // ---------------------------------------------------------------------------
  // Sample line
  // ---------------------------------------------------------------------------
  logic [15:0] line_i [TAPS];
  logic [15:0] line_q [TAPS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        line_i[tap] <= '0;
        line_q[tap] <= '0;
      end
    end else if (dp_clear) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        line_i[tap] <= '0;
        line_q[tap] <= '0;
      end
    end else if (dp_shift) begin
      line_i[0] <= dp_i;
      line_q[0] <= dp_q;
      for (int tap = 1; tap < TAPS; tap++) begin
        line_i[tap] <= line_i[tap-1];
        line_q[tap] <= line_q[tap-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------------------
  logic [STAGES-1:0] stage_valid;
  block_tag_t        stage_tag    [STAGES];
  logic [4:0]        stage_rshift [STAGES-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_tag[stage] <= '0;
      end
      for (int stage = 0; stage < STAGES - 1; stage++) begin
        stage_rshift[stage] <= '0;
      end
    end else begin
      stage_valid[0]  <= dp_shift & dp_keep;
      stage_tag[0]    <= dp_tag;
      stage_rshift[0] <= dp_rshift;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_tag[stage]   <= stage_tag[stage-1];
      end
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        stage_rshift[stage] <= stage_rshift[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------
  // The swap loads the digits of every tap along the strip, so it is
  // registered once for each tap and acts one cycle late. Shadow writes are
  // delayed by the same cycle, which keeps their order against the swap.
  // The late swap is still in time, because no shift comes with dp_swap.
  logic [TAPS-1:0] swap_tap;
  logic            write_enable;
  logic [3:0]      write_index;
  logic [31:0]     write_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      swap_tap     <= '0;
      write_enable <= 1'b0;
      write_index  <= '0;
      write_word   <= '0;
    end else begin
      swap_tap     <= {TAPS{dp_swap}};
      write_enable <= sh_we;
      write_index  <= sh_index;
      write_word   <= sh_word;
    end
  end

  logic [15:0] coef_shadow [TAPS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coef_shadow[tap] <= '0;
      end
    end else if (write_enable) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (write_index == 4'(tap / 2)) begin
          coef_shadow[tap] <= write_word[16*(tap%2) +: 16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap products
  // ---------------------------------------------------------------------------
  // The active set is held as Booth digits, encoded from the shadow set when
  // it is swapped in, so the products start from registers. The subtraction
  // negates each digit of cQ instead of the coefficient, so a coefficient of
  // -128 stays exact, and these signs have a register of their own. Each tap
  // gives four rows per component, ordered so that the first tree level adds
  // the two products of one tap. I takes I x cI and -(Q x cQ), and Q takes
  // I x cQ and Q x cI.
  typedef struct packed {
    logic [3:0] neg_minus_q;
    logic [3:0] neg_q;
    logic [3:0] two_q;
    logic [3:0] one_q;
    logic [3:0] neg_i;
    logic [3:0] two_i;
    logic [3:0] one_i;
  } digits_t;

  digits_t coef_encoded [TAPS];
  digits_t coef_active  [TAPS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        coef_active[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (swap_tap[tap]) begin
          coef_active[tap] <= coef_encoded[tap];
        end
      end
    end
  end

  logic [4*TAPS-1:0][PRODUCT_WIDTH-1:0] product_rows_i;
  logic [4*TAPS-1:0][PRODUCT_WIDTH-1:0] product_rows_q;
  logic [2*TAPS-1:0]                    top_negative_i;
  logic [2*TAPS-1:0]                    top_negative_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    digits_t encoded;
    digits_t digits;

    chn_booth_encoder u_encode_i (
      .coef (coef_shadow[tap][7:0]),
      .one  (encoded.one_i),
      .two  (encoded.two_i),
      .neg  (encoded.neg_i)
    );

    chn_booth_encoder u_encode_q (
      .coef (coef_shadow[tap][15:8]),
      .one  (encoded.one_q),
      .two  (encoded.two_q),
      .neg  (encoded.neg_q)
    );

    assign encoded.neg_minus_q = ~encoded.neg_q;
    assign coef_encoded[tap]   = encoded;
    assign digits              = coef_active[tap];

    assign top_negative_i[2*tap]   = digits.neg_i[3];
    assign top_negative_i[2*tap+1] = digits.neg_minus_q[3];
    assign top_negative_q[2*tap]   = digits.neg_q[3];
    assign top_negative_q[2*tap+1] = digits.neg_i[3];

    chn_tap_multiplier u_product_ii (
      .sample (line_i[tap]),
      .one    (digits.one_i),
      .two    (digits.two_i),
      .neg    (digits.neg_i),
      .sum    (product_rows_i[4*tap]),
      .carry  (product_rows_i[4*tap+1])
    );

    chn_tap_multiplier u_product_qq (
      .sample (line_q[tap]),
      .one    (digits.one_q),
      .two    (digits.two_q),
      .neg    (digits.neg_minus_q),
      .sum    (product_rows_i[4*tap+2]),
      .carry  (product_rows_i[4*tap+3])
    );

    chn_tap_multiplier u_product_iq (
      .sample (line_i[tap]),
      .one    (digits.one_q),
      .two    (digits.two_q),
      .neg    (digits.neg_q),
      .sum    (product_rows_q[4*tap]),
      .carry  (product_rows_q[4*tap+1])
    );

    chn_tap_multiplier u_product_qi (
      .sample (line_q[tap]),
      .one    (digits.one_i),
      .two    (digits.two_i),
      .neg    (digits.neg_i),
      .sum    (product_rows_q[4*tap+2]),
      .carry  (product_rows_q[4*tap+3])
    );
  end

  // ---------------------------------------------------------------------------
  // Tap pair trees
  // ---------------------------------------------------------------------------
  // Each pair also counts its negative top digits. The counts travel with
  // the rows and are added up where the final tree needs them, because the
  // taps are spread along the whole strip.
  logic [PAIR_WIDTH-1:0] tree_sum_i   [PAIRS];
  logic [PAIR_WIDTH-1:0] tree_carry_i [PAIRS];
  logic [PAIR_WIDTH-1:0] tree_sum_q   [PAIRS];
  logic [PAIR_WIDTH-1:0] tree_carry_q [PAIRS];
  logic [2:0]            tree_count_i [PAIRS];
  logic [2:0]            tree_count_q [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [7:0][PAIR_WIDTH-1:0] rows_i;
    logic [7:0][PAIR_WIDTH-1:0] rows_q;

    always_comb begin
      for (int row = 0; row < 8; row++) begin
        rows_i[row] = PAIR_WIDTH'(product_rows_i[8*pair+row]);
        rows_q[row] = PAIR_WIDTH'(product_rows_q[8*pair+row]);
      end
      tree_count_i[pair] = '0;
      tree_count_q[pair] = '0;
      for (int digit = 4 * pair; digit < 4 * pair + 4; digit++) begin
        tree_count_i[pair] = tree_count_i[pair] + 3'(top_negative_i[digit]);
        tree_count_q[pair] = tree_count_q[pair] + 3'(top_negative_q[digit]);
      end
    end

    chn_csa_tree #(
      .ROWS  (8),
      .WIDTH (PAIR_WIDTH)
    ) u_tree_i (
      .rows  (rows_i),
      .sum   (tree_sum_i[pair]),
      .carry (tree_carry_i[pair])
    );

    chn_csa_tree #(
      .ROWS  (8),
      .WIDTH (PAIR_WIDTH)
    ) u_tree_q (
      .rows  (rows_q),
      .sum   (tree_sum_q[pair]),
      .carry (tree_carry_q[pair])
    );
  end

  // Pair registers
  logic [PAIR_WIDTH-1:0] pair_sum_i   [PAIRS];
  logic [PAIR_WIDTH-1:0] pair_carry_i [PAIRS];
  logic [PAIR_WIDTH-1:0] pair_sum_q   [PAIRS];
  logic [PAIR_WIDTH-1:0] pair_carry_q [PAIRS];
  logic [2:0]            pair_count_i [PAIRS];
  logic [2:0]            pair_count_q [PAIRS];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum_i[pair]   <= '0;
        pair_carry_i[pair] <= '0;
        pair_sum_q[pair]   <= '0;
        pair_carry_q[pair] <= '0;
        pair_count_i[pair] <= '0;
        pair_count_q[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum_i[pair]   <= tree_sum_i[pair];
        pair_carry_i[pair] <= tree_carry_i[pair];
        pair_sum_q[pair]   <= tree_sum_q[pair];
        pair_carry_q[pair] <= tree_carry_q[pair];
        pair_count_i[pair] <= tree_count_i[pair];
        pair_count_q[pair] <= tree_count_q[pair];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group level
  // ---------------------------------------------------------------------------
  // Two neighbouring pairs are joined by one compressor level, which leaves
  // this stage room for the wires from the pairs to the final tree. A last
  // pair without a partner passes through.
  logic [GROUP_WIDTH-1:0] group_sum_i   [GROUPS];
  logic [GROUP_WIDTH-1:0] group_carry_i [GROUPS];
  logic [GROUP_WIDTH-1:0] group_sum_q   [GROUPS];
  logic [GROUP_WIDTH-1:0] group_carry_q [GROUPS];
  logic [COUNT_WIDTH-1:0] count_i;
  logic [COUNT_WIDTH-1:0] count_q;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    if (2 * group + 1 < PAIRS) begin : gen_join
      chn_compressor_4to2 #(
        .WIDTH (GROUP_WIDTH)
      ) u_join_i (
        .in_a  (GROUP_WIDTH'(pair_sum_i[2*group])),
        .in_b  (GROUP_WIDTH'(pair_carry_i[2*group])),
        .in_c  (GROUP_WIDTH'(pair_sum_i[2*group+1])),
        .in_d  (GROUP_WIDTH'(pair_carry_i[2*group+1])),
        .sum   (group_sum_i[group]),
        .carry (group_carry_i[group])
      );

      chn_compressor_4to2 #(
        .WIDTH (GROUP_WIDTH)
      ) u_join_q (
        .in_a  (GROUP_WIDTH'(pair_sum_q[2*group])),
        .in_b  (GROUP_WIDTH'(pair_carry_q[2*group])),
        .in_c  (GROUP_WIDTH'(pair_sum_q[2*group+1])),
        .in_d  (GROUP_WIDTH'(pair_carry_q[2*group+1])),
        .sum   (group_sum_q[group]),
        .carry (group_carry_q[group])
      );
    end else begin : gen_single
      assign group_sum_i[group]   = GROUP_WIDTH'(pair_sum_i[2*group]);
      assign group_carry_i[group] = GROUP_WIDTH'(pair_carry_i[2*group]);
      assign group_sum_q[group]   = GROUP_WIDTH'(pair_sum_q[2*group]);
      assign group_carry_q[group] = GROUP_WIDTH'(pair_carry_q[2*group]);
    end
  end

  always_comb begin
    count_i = '0;
    count_q = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      count_i = count_i + COUNT_WIDTH'(pair_count_i[pair]);
      count_q = count_q + COUNT_WIDTH'(pair_count_q[pair]);
    end
  end

  // Stage 1
  logic [GROUP_WIDTH-1:0] stage1_sum_i   [GROUPS];
  logic [GROUP_WIDTH-1:0] stage1_carry_i [GROUPS];
  logic [GROUP_WIDTH-1:0] stage1_sum_q   [GROUPS];
  logic [GROUP_WIDTH-1:0] stage1_carry_q [GROUPS];
  logic [COUNT_WIDTH-1:0] stage1_count_i;
  logic [COUNT_WIDTH-1:0] stage1_count_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        stage1_sum_i[group]   <= '0;
        stage1_carry_i[group] <= '0;
        stage1_sum_q[group]   <= '0;
        stage1_carry_q[group] <= '0;
      end
      stage1_count_i <= '0;
      stage1_count_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        stage1_sum_i[group]   <= group_sum_i[group];
        stage1_carry_i[group] <= group_carry_i[group];
        stage1_sum_q[group]   <= group_sum_q[group];
        stage1_carry_q[group] <= group_carry_q[group];
      end
      stage1_count_i <= count_i;
      stage1_count_q <= count_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Final tree
  // ---------------------------------------------------------------------------
  // The last row removes the bias and adds the missing 64 of each negative
  // top digit. From here on the sum is taken modulo 2^SUM_WIDTH, which holds
  // every y.
  localparam int FINAL_ROWS = 2 * GROUPS + 1;

  logic [FINAL_ROWS-1:0][SUM_WIDTH-1:0] stage1_rows_i;
  logic [FINAL_ROWS-1:0][SUM_WIDTH-1:0] stage1_rows_q;
  logic [SUM_WIDTH-1:0]                 total_sum_i;
  logic [SUM_WIDTH-1:0]                 total_carry_i;
  logic [SUM_WIDTH-1:0]                 total_sum_q;
  logic [SUM_WIDTH-1:0]                 total_carry_q;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      stage1_rows_i[2*group]   = SUM_WIDTH'(stage1_sum_i[group]);
      stage1_rows_i[2*group+1] = SUM_WIDTH'(stage1_carry_i[group]);
      stage1_rows_q[2*group]   = SUM_WIDTH'(stage1_sum_q[group]);
      stage1_rows_q[2*group+1] = SUM_WIDTH'(stage1_carry_q[group]);
    end
    stage1_rows_i[FINAL_ROWS-1] = UNBIAS | (SUM_WIDTH'(stage1_count_i) << 6);
    stage1_rows_q[FINAL_ROWS-1] = UNBIAS | (SUM_WIDTH'(stage1_count_q) << 6);
  end

  chn_csa_tree #(
    .ROWS  (FINAL_ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_i (
    .rows  (stage1_rows_i),
    .sum   (total_sum_i),
    .carry (total_carry_i)
  );

  chn_csa_tree #(
    .ROWS  (FINAL_ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree_q (
    .rows  (stage1_rows_q),
    .sum   (total_sum_q),
    .carry (total_carry_q)
  );

  // Stage 2
  logic [SUM_WIDTH-1:0] stage2_sum_i;
  logic [SUM_WIDTH-1:0] stage2_carry_i;
  logic [SUM_WIDTH-1:0] stage2_sum_q;
  logic [SUM_WIDTH-1:0] stage2_carry_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_sum_i   <= '0;
      stage2_carry_i <= '0;
      stage2_sum_q   <= '0;
      stage2_carry_q <= '0;
    end else begin
      stage2_sum_i   <= total_sum_i;
      stage2_carry_i <= total_carry_i;
      stage2_sum_q   <= total_sum_q;
      stage2_carry_q <= total_carry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate adders
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0] y_i;
  logic [SUM_WIDTH-1:0] y_q;

  assign y_i = stage2_sum_i + stage2_carry_i;
  assign y_q = stage2_sum_q + stage2_carry_q;

  // ---------------------------------------------------------------------------
  // Shift, rounding and saturation
  // ---------------------------------------------------------------------------
  // The shift with its round bit, and the sticky bits under the round bit
  logic [4:0]                shift;
  logic [SUM_WIDTH-1:0]      below;
  logic signed [SUM_WIDTH:0] shifted_i;
  logic signed [SUM_WIDTH:0] shifted_q;

  assign shift     = stage_rshift[STAGES-2];
  assign below     = SUM_WIDTH'(~({(SUM_WIDTH + 1){1'b1}} << shift) >> 1);
  assign shifted_i = signed'({y_i, 1'b0}) >>> shift;
  assign shifted_q = signed'({y_q, 1'b0}) >>> shift;

  // Stage 3
  logic [SUM_WIDTH-1:0] stage3_quotient_i;
  logic [SUM_WIDTH-1:0] stage3_quotient_q;
  logic                 stage3_round_i;
  logic                 stage3_round_q;
  logic                 stage3_sticky_i;
  logic                 stage3_sticky_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage3_quotient_i <= '0;
      stage3_quotient_q <= '0;
      stage3_round_i    <= 1'b0;
      stage3_round_q    <= 1'b0;
      stage3_sticky_i   <= 1'b0;
      stage3_sticky_q   <= 1'b0;
    end else begin
      stage3_quotient_i <= shifted_i[SUM_WIDTH:1];
      stage3_quotient_q <= shifted_q[SUM_WIDTH:1];
      stage3_round_i    <= shifted_i[0];
      stage3_round_q    <= shifted_q[0];
      stage3_sticky_i   <= |(y_i & below);
      stage3_sticky_q   <= |(y_q & below);
    end
  end

  // Round to nearest even, then saturate
  function automatic logic [15:0] round_saturate(
    input logic [SUM_WIDTH-1:0] quotient,
    input logic                 round_bit,
    input logic                 sticky
  );
    logic                      round_up;
    logic signed [SUM_WIDTH:0] rounded;

    round_up = round_bit & (sticky | quotient[0]);
    rounded  = signed'({quotient[SUM_WIDTH-1], quotient}) + signed'({{SUM_WIDTH{1'b0}}, round_up});

    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cq_valid <= 1'b0;
      cq_tag   <= '0;
      cq_i     <= '0;
      cq_q     <= '0;
    end else begin
      cq_valid <= stage_valid[STAGES-1];
      cq_tag   <= stage_tag[STAGES-1];
      cq_i     <= round_saturate(stage3_quotient_i, stage3_round_i, stage3_sticky_i);
      cq_q     <= round_saturate(stage3_quotient_q, stage3_round_q, stage3_sticky_q);
    end
  end

  assign dp_busy = (|stage_valid) | cq_valid;

  // ---------------------------------------------------------------------------
  // Interface rules
  // ---------------------------------------------------------------------------
  clear_apart: assert property (@(posedge clk) disable iff (!reset_n) !(dp_shift && dp_clear));
  swap_apart:  assert property (@(posedge clk) disable iff (!reset_n) !(dp_shift && dp_swap));
  word_range:  assert property (@(posedge clk) disable iff (!reset_n) sh_we |-> (sh_index < 4'(TAP_WORDS)));

endmodule
