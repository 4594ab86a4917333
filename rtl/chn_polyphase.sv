// ============================================================================
// chn_polyphase.sv  Polyphase filter, 8 branches of 8 taps
// ============================================================================

module chn_polyphase
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                ch_valid,
  input  logic                ch_first,
  input  logic                ch_last,
  input  logic                ch_cut,
  input  logic [11:0]         ch_i,
  input  logic [11:0]         ch_q,
  input  logic [4:0]          ch_shift,

  input  logic [1023:0]       coef,

  output logic                br_valid,
  output logic [2:0]          br_branch,
  output logic signed [30:0]  br_i,
  output logic signed [30:0]  br_q,
  output logic [4:0]          br_shift,
  output logic                br_last,
  output logic                br_cut,

  output logic                busy
);

  localparam int BRANCHES = 8;
  localparam int DEPTH    = 8 * (BRANCHES - 1) + 1;
  localparam int SEGMENTS = (DEPTH + 7) / 8;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  // The delay line holds 57 entries of 24 bits, so the shift enable is
  // registered once for every eight entries to keep its load local. The
  // sample register and the coefficient row load only with a sample, so
  // that neither follows the idle port or a coefficient write while the
  // channelizer clock is stopped.
  logic [SEGMENTS-1:0] shift_enable;
  logic                in_valid;
  logic                in_first;
  logic                in_last;
  logic                in_cut;
  logic signed [11:0]  in_i;
  logic signed [11:0]  in_q;
  logic [4:0]          in_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_enable <= '0;
      in_valid     <= 1'b0;
      in_first     <= 1'b0;
      in_last      <= 1'b0;
      in_cut       <= 1'b0;
      in_i         <= '0;
      in_q         <= '0;
      in_shift     <= '0;
    end else begin
      shift_enable <= {SEGMENTS{ch_valid}};
      in_valid     <= ch_valid;
      in_first     <= ch_first;
      in_last      <= ch_last;
      in_cut       <= ch_cut;
      in_shift     <= ch_shift;
      if (ch_valid) begin
        in_i <= ch_i;
        in_q <= ch_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // delay_i[0] is the newest sample x[n] and delay_i[8k] is x[n-8k], so the
  // eight taps of the branch output are read straight from the line after
  // the shift. Entries from before the line start are not cleared. Their
  // taps get a zero coefficient instead (taps_live).
  logic signed [11:0] delay_i [DEPTH];
  logic signed [11:0] delay_q [DEPTH];
  logic [2:0]         phase;
  logic [2:0]         branch;
  logic               tap_valid;
  logic [2:0]         tap_branch;
  logic               tap_last;
  logic               tap_cut;
  logic [4:0]         line_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        delay_i[k] <= '0;
        delay_q[k] <= '0;
      end
    end else begin
      if (shift_enable[0]) begin
        delay_i[0] <= in_i;
        delay_q[0] <= in_q;
      end
      for (int k = 1; k < DEPTH; k++) begin
        if (shift_enable[k / 8]) begin
          delay_i[k] <= delay_i[k - 1];
          delay_q[k] <= delay_q[k - 1];
        end
      end
    end
  end

  always_comb begin
    branch = in_first ? 3'd7 : ~phase;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase      <= '0;
      tap_valid  <= 1'b0;
      tap_branch <= '0;
      tap_last   <= 1'b0;
      tap_cut    <= 1'b0;
      line_shift <= '0;
    end else begin
      tap_valid <= in_valid;
      tap_last  <= in_valid & in_last;
      tap_cut   <= in_cut;
      if (in_valid) begin
        phase      <= in_first ? 3'd1 : phase + 3'd1;
        tap_branch <= branch;
      end
      if (in_valid && in_first) begin
        line_shift <= in_shift;
      end
    end
  end

  // Taps that read samples of the current line. Tap k joins once the line
  // has k whole frames behind the current sample.
  logic [BRANCHES-1:0] taps_live;
  logic [BRANCHES-1:0] live;

  always_comb begin
    live = in_first ? BRANCHES'(1) : taps_live;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_live <= '0;
    end else if (in_valid) begin
      taps_live <= (!in_first && phase == 3'd7) ? {live[BRANCHES-2:0], 1'b1} : live;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient row
  // ---------------------------------------------------------------------------
  // Tap k of branch p uses h[8k + p]. The row is registered beside the delay
  // line so that the multipliers start from registers.
  logic signed [15:0] tap_coef [BRANCHES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < BRANCHES; k++) begin
        tap_coef[k] <= '0;
      end
    end else if (in_valid) begin
      for (int k = 0; k < BRANCHES; k++) begin
        tap_coef[k] <= live[k] ? coef[128 * k + 16 * int'(branch) +: 16] : 16'sd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap products
  // ---------------------------------------------------------------------------
  logic signed [27:0] product_i [BRANCHES];
  logic signed [27:0] product_q [BRANCHES];
  logic               product_valid;
  logic [2:0]         product_branch;
  logic               product_last;
  logic               product_cut;
  logic [4:0]         product_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < BRANCHES; k++) begin
        product_i[k] <= '0;
        product_q[k] <= '0;
      end
      product_valid  <= 1'b0;
      product_branch <= '0;
      product_last   <= 1'b0;
      product_cut    <= 1'b0;
      product_shift  <= '0;
    end else begin
      for (int k = 0; k < BRANCHES; k++) begin
        product_i[k] <= delay_i[8 * k] * tap_coef[k];
        product_q[k] <= delay_q[8 * k] * tap_coef[k];
      end
      product_valid  <= tap_valid;
      product_branch <= tap_branch;
      product_last   <= tap_last;
      product_cut    <= tap_cut;
      product_shift  <= line_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Half sums
  // ---------------------------------------------------------------------------
  logic signed [29:0] next_half_i [2];
  logic signed [29:0] next_half_q [2];
  logic signed [29:0] half_i      [2];
  logic signed [29:0] half_q      [2];
  logic               half_valid;
  logic [2:0]         half_branch;
  logic               half_last;
  logic               half_cut;
  logic [4:0]         half_shift;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      next_half_i[h] = '0;
      next_half_q[h] = '0;
      for (int k = 4 * h; k < 4 * h + 4; k++) begin
        next_half_i[h] = next_half_i[h] + 30'(product_i[k]);
        next_half_q[h] = next_half_q[h] + 30'(product_q[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int h = 0; h < 2; h++) begin
        half_i[h] <= '0;
        half_q[h] <= '0;
      end
      half_valid  <= 1'b0;
      half_branch <= '0;
      half_last   <= 1'b0;
      half_cut    <= 1'b0;
      half_shift  <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_i[h] <= next_half_i[h];
        half_q[h] <= next_half_q[h];
      end
      half_valid  <= product_valid;
      half_branch <= product_branch;
      half_last   <= product_last;
      half_cut    <= product_cut;
      half_shift  <= product_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      br_valid  <= 1'b0;
      br_branch <= '0;
      br_i      <= '0;
      br_q      <= '0;
      br_shift  <= '0;
      br_last   <= 1'b0;
      br_cut    <= 1'b0;
    end else begin
      br_valid  <= half_valid;
      br_branch <= half_branch;
      br_i      <= 31'(half_i[0]) + 31'(half_i[1]);
      br_q      <= 31'(half_q[0]) + 31'(half_q[1]);
      br_shift  <= half_shift;
      br_last   <= half_last;
      br_cut    <= half_cut;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline occupancy
  // ---------------------------------------------------------------------------
  // A stage's data registers no longer change once the last valid or cut
  // mark has left it, so the marks alone tell whether the unit holds work.
  assign busy = in_valid | in_cut | tap_valid | tap_cut | product_valid | product_cut |
                half_valid | half_cut | br_valid | br_cut;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_last_with_sample : assert property (@(posedge clk) disable iff (!reset_n)
    ch_last |-> ch_valid);

  a_cut_before_first : assert property (@(posedge clk) disable iff (!reset_n)
    (ch_cut && ch_valid) |-> ch_first);

  a_last_ends_frame : assert property (@(posedge clk) disable iff (!reset_n)
    (in_valid && in_last) |-> (!in_first && phase == 3'd7));

endmodule
