// ============================================================================
// chn_input.sv  Input registers, line framing and descriptors
// ============================================================================

module chn_input
  import chn_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              adc_valid,
  input  logic              adc_sol,
  input  logic [11:0]       adc_i,
  input  logic [11:0]       adc_q,

  input  logic              cfg_enable,
  input  logic [13:0]       cfg_line_len,
  input  logic              cfg_rset,
  input  logic [4:0]        cfg_rshift,
  input  logic [2:0]        cfg_budget,
  input  logic [3:0]        cfg_gain,
  input  logic [4:0]        cfg_chan_shift,

  output logic              push,
  output descriptor_t       push_data,
  input  logic              full,

  output logic              ch_valid,
  output logic              ch_first,
  output logic              ch_last,
  output logic              ch_cut,
  output logic [11:0]       ch_i,
  output logic [11:0]       ch_q,
  output logic [4:0]        ch_shift,

  output logic              ev_line_accepted,
  output logic              ev_line_dropped,
  output logic              ev_line_ignored,
  output logic              ev_line_short,
  output logic              ev_stray
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic        in_valid;
  logic        in_sol;
  logic [11:0] in_i;
  logic [11:0] in_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_sol   <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
    end else begin
      in_valid <= adc_valid;
      in_sol   <= adc_sol;
      in_i     <= adc_i;
      in_q     <= adc_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Line framing
  // ---------------------------------------------------------------------------
  // remaining counts the samples still due in the open line, and 0 means that
  // no line is open. An ignored or dropped line is framed like an accepted one
  // with line_kept low, so its samples are discarded and not counted as stray.
  // Only a kept line is cut and counted as short by an early start of line.
  logic [13:0] remaining;
  logic        line_kept;
  logic [7:0]  line_number;

  logic        line_open;
  logic        start;
  logic        take;
  logic        stray;
  logic        accept;
  logic        drop;
  logic        ignore;
  logic        cut;
  logic        forward;
  logic        last;

  always_comb begin
    line_open = (remaining != 14'd0);
    start     = in_valid & in_sol;
    take      = in_valid & ~in_sol & line_open;
    stray     = in_valid & ~in_sol & ~line_open;
    accept    = start & cfg_enable & ~full;
    drop      = start & cfg_enable & full;
    ignore    = start & ~cfg_enable;
    cut       = start & line_open & line_kept;
    forward   = accept | (take & line_kept);
    last      = take & line_kept & (remaining == 14'd1);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      remaining   <= '0;
      line_kept   <= 1'b0;
      line_number <= '0;
    end else begin
      if (start) begin
        remaining <= cfg_line_len - 14'd1;
        line_kept <= accept;
      end else if (take) begin
        remaining <= remaining - 14'd1;
      end
      if (accept) begin
        line_number <= line_number + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  // The push is taken straight from the framing decision, not registered, so
  // that a start of line in the next cycle already sees the new queue count.
  always_comb begin
    push             = accept;
    push_data.blocks = cfg_line_len[13:8];
    push_data.set    = cfg_rset;
    push_data.rshift = cfg_rshift;
    push_data.budget = cfg_budget;
    push_data.gain   = cfg_gain;
    push_data.line   = line_number;
  end

  // ---------------------------------------------------------------------------
  // Channelizer stream and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_valid         <= 1'b0;
      ch_first         <= 1'b0;
      ch_last          <= 1'b0;
      ch_cut           <= 1'b0;
      ch_i             <= '0;
      ch_q             <= '0;
      ch_shift         <= '0;
      ev_line_accepted <= 1'b0;
      ev_line_dropped  <= 1'b0;
      ev_line_ignored  <= 1'b0;
      ev_line_short    <= 1'b0;
      ev_stray         <= 1'b0;
    end else begin
      ch_valid         <= forward;
      ch_first         <= accept;
      ch_last          <= last;
      ch_cut           <= cut;
      ch_i             <= in_i;
      ch_q             <= in_q;
      ev_line_accepted <= accept;
      ev_line_dropped  <= drop;
      ev_line_ignored  <= ignore;
      ev_line_short    <= cut;
      ev_stray         <= stray;
      if (accept) begin
        ch_shift <= cfg_chan_shift;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_line_len_legal : assert property (@(posedge clk) disable iff (!reset_n)
    start |-> (cfg_line_len >= 14'd256 && cfg_line_len <= 14'd12288 && cfg_line_len[7:0] == 8'd0));

endmodule
