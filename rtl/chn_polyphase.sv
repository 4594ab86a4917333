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
  output logic                br_cut
);

  localparam int BRANCHES = 8;
  localparam int DEPTH    = 8 * (BRANCHES - 1) + 1;

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // delay_i[0] is the newest sample x[n] and delay_i[8k] is x[n-8k], so the
  // eight taps of the branch output are read straight from the line after
  // the shift. The first sample of a line clears every older entry.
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
    end else if (ch_valid) begin
      delay_i[0] <= ch_i;
      delay_q[0] <= ch_q;
      for (int k = 1; k < DEPTH; k++) begin
        delay_i[k] <= ch_first ? 12'sd0 : delay_i[k - 1];
        delay_q[k] <= ch_first ? 12'sd0 : delay_q[k - 1];
      end
    end
  end

  always_comb begin
    branch = ch_first ? 3'd7 : ~phase;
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
      tap_valid <= ch_valid;
      tap_last  <= ch_valid & ch_last;
      tap_cut   <= ch_cut;
      if (ch_valid) begin
        phase      <= ch_first ? 3'd1 : phase + 3'd1;
        tap_branch <= branch;
      end
      if (ch_valid && ch_first) begin
        line_shift <= ch_shift;
      end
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
    end else begin
      for (int k = 0; k < BRANCHES; k++) begin
        tap_coef[k] <= coef[128 * k + 16 * int'(branch) +: 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products and half sums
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
        next_half_i[h] = next_half_i[h] + 30'(delay_i[8 * k] * tap_coef[k]);
        next_half_q[h] = next_half_q[h] + 30'(delay_q[8 * k] * tap_coef[k]);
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
      half_valid  <= tap_valid;
      half_branch <= tap_branch;
      half_last   <= tap_last;
      half_cut    <= tap_cut;
      half_shift  <= line_shift;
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
  // Assertions
  // ---------------------------------------------------------------------------
  a_last_with_sample : assert property (@(posedge clk) disable iff (!reset_n)
    ch_last |-> ch_valid);

  a_cut_before_first : assert property (@(posedge clk) disable iff (!reset_n)
    (ch_cut && ch_valid) |-> ch_first);

  a_last_ends_frame : assert property (@(posedge clk) disable iff (!reset_n)
    (ch_valid && ch_last) |-> (!ch_first && phase == 3'd7));

endmodule
