// ============================================================================
// chn_top.sv  Hintonia-CHN channelizer top level
// ============================================================================

module chn_top
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        adc_valid,
  input  logic        adc_sol,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  output logic        dl_valid,
  input  logic        dl_ready,
  output logic [31:0] dl_data,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // The chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;

  chn_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  chn_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  chn_reset_sync u_core_reset_cfg_sync (
    .clk         (cfg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_cfg_n)
  );

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------
  // Settings and events
  logic          cfg_enable;
  logic [13:0]   cfg_line_len;
  logic          cfg_rset;
  logic [4:0]    cfg_rshift;
  logic [2:0]    cfg_budget;
  logic [3:0]    cfg_gain;
  logic [4:0]    cfg_chan_shift;
  logic [1023:0] coef;
  logic          ev_line_accepted;
  logic          ev_line_dropped;
  logic          ev_line_ignored;
  logic          ev_line_short;
  logic          ev_stray;
  logic          ev_drop;
  logic          irq_level;

  // Register port
  logic          acc_req;
  logic          acc_we;
  logic [7:0]    acc_addr;
  logic [31:0]   acc_wdata;
  logic          acc_done;
  logic [31:0]   acc_rdata;
  logic          rp_req;
  logic          rp_we;
  logic [7:0]    rp_addr;
  logic [31:0]   rp_wdata;
  logic          rp_done;
  logic [31:0]   rp_rdata;

  // Descriptor queue
  logic          push;
  descriptor_t   push_data;
  logic          full;
  logic          pop;
  descriptor_t   head;
  logic          empty;
  logic [2:0]    queue_count;
  logic [1:0]    sets_queued;

  // Channelizer stream
  logic          ch_valid;
  logic          ch_first;
  logic          ch_last;
  logic          ch_cut;
  logic [11:0]   ch_i;
  logic [11:0]   ch_q;
  logic [4:0]    ch_shift;
  logic          br_valid;
  logic [2:0]    br_branch;
  logic [30:0]   br_i;
  logic [30:0]   br_q;
  logic [4:0]    br_shift;
  logic          br_last;
  logic          br_cut;
  logic          sb_valid;
  logic [2:0]    sb_band;
  logic [15:0]   sb_i;
  logic [15:0]   sb_q;
  logic          sb_end;
  logic          polyphase_busy;
  logic          fft_busy;

  // Echo buffer reads
  logic          rd_en;
  logic [2:0]    rd_band;
  logic [10:0]   rd_index;
  logic          line_done;
  logic [2:0]    line_done_band;
  logic          rd_valid;
  logic [31:0]   rd_data;
  logic [10:0]   avail [BANDS];
  logic [BANDS-1:0] closed;
  logic          echo_unread;

  // Compressor
  logic          active;
  logic          active_set;
  logic [7:0]    active_line;
  logic          compressor_busy;
  logic          ld_req;
  logic          ld_set;
  logic [2:0]    ld_band;
  logic          ld_valid;
  logic [3:0]    ld_index;
  logic [31:0]   ld_word;
  logic          ld_done;
  logic          cq_valid;
  logic [15:0]   cq_i;
  logic [15:0]   cq_q;
  block_tag_t    cq_tag;
  logic          q_credit;
  logic          cq_block_start;

  // Quantizer, packer and output
  logic          quantizer_busy;
  logic          qp_valid;
  logic          qp_first;
  logic [31:0]   qp_header;
  logic [23:0]   qp_bits;
  logic [9:0]    fifo_room;
  logic          fifo_write;
  logic [31:0]   fifo_word;
  logic [9:0]    fifo_free;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Both gates share one enable, raised while any unit from the queue to the
  // quantizer holds work and for four cycles after. The hold lets each gated
  // unit clear the pulses on its outputs before its clock stops.
  localparam int GATE_HOLD = 4;

  logic       gate_work;
  logic [2:0] gate_hold_count;
  logic       gate_enable;
  logic       clk_comp;
  logic       clk_quant;

  assign gate_work   = !empty || compressor_busy || echo_unread || quantizer_busy;
  assign gate_enable = gate_work || (gate_hold_count != '0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      gate_hold_count <= '0;
    end else if (gate_work) begin
      gate_hold_count <= 3'(GATE_HOLD);
    end else if (gate_hold_count != '0) begin
      gate_hold_count <= gate_hold_count - 3'd1;
    end
  end

  chn_clock_gate u_comp_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_comp)
  );

  chn_clock_gate u_quant_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_quant)
  );

  // The channelizer gate opens on the edge at which the filter bank takes
  // a sample or a cut mark from the input unit, because its enable reads
  // the input unit's registered ch_valid and ch_cut and the cell latches it
  // in the low phase before that edge.
  localparam int CHANNEL_HOLD = 4;

  logic       channel_work;
  logic [2:0] channel_hold_count;
  logic       channel_enable;
  logic       clk_channel;

  assign channel_work   = ch_valid || ch_cut || polyphase_busy || fft_busy;
  assign channel_enable = channel_work || (channel_hold_count != '0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      channel_hold_count <= '0;
    end else if (channel_work) begin
      channel_hold_count <= 3'(CHANNEL_HOLD);
    end else if (channel_hold_count != '0) begin
      channel_hold_count <= channel_hold_count - 3'd1;
    end
  end

  chn_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_channel)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  chn_input u_input (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .adc_valid        (adc_valid),
    .adc_sol          (adc_sol),
    .adc_i            (adc_i),
    .adc_q            (adc_q),
    .cfg_enable       (cfg_enable),
    .cfg_line_len     (cfg_line_len),
    .cfg_rset         (cfg_rset),
    .cfg_rshift       (cfg_rshift),
    .cfg_budget       (cfg_budget),
    .cfg_gain         (cfg_gain),
    .cfg_chan_shift   (cfg_chan_shift),
    .push             (push),
    .push_data        (push_data),
    .full             (full),
    .ch_valid         (ch_valid),
    .ch_first         (ch_first),
    .ch_last          (ch_last),
    .ch_cut           (ch_cut),
    .ch_i             (ch_i),
    .ch_q             (ch_q),
    .ch_shift         (ch_shift),
    .ev_line_accepted (ev_line_accepted),
    .ev_line_dropped  (ev_line_dropped),
    .ev_line_ignored  (ev_line_ignored),
    .ev_line_short    (ev_line_short),
    .ev_stray         (ev_stray)
  );

  chn_desc_queue u_queue (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .push        (push),
    .push_data   (push_data),
    .full        (full),
    .pop         (pop),
    .head        (head),
    .empty       (empty),
    .count       (queue_count),
    .sets_queued (sets_queued)
  );

  chn_polyphase u_polyphase (
    .clk       (clk_channel),
    .reset_n   (core_reset_n),
    .ch_valid  (ch_valid),
    .ch_first  (ch_first),
    .ch_last   (ch_last),
    .ch_cut    (ch_cut),
    .ch_i      (ch_i),
    .ch_q      (ch_q),
    .ch_shift  (ch_shift),
    .coef      (coef),
    .br_valid  (br_valid),
    .br_branch (br_branch),
    .br_i      (br_i),
    .br_q      (br_q),
    .br_shift  (br_shift),
    .br_last   (br_last),
    .br_cut    (br_cut),
    .busy      (polyphase_busy)
  );

  chn_fft8 u_fft (
    .clk       (clk_channel),
    .reset_n   (core_reset_n),
    .br_valid  (br_valid),
    .br_branch (br_branch),
    .br_i      (br_i),
    .br_q      (br_q),
    .br_shift  (br_shift),
    .br_last   (br_last),
    .br_cut    (br_cut),
    .sb_valid  (sb_valid),
    .sb_band   (sb_band),
    .sb_i      (sb_i),
    .sb_q      (sb_q),
    .sb_end    (sb_end),
    .busy      (fft_busy)
  );

  // ---------------------------------------------------------------------------
  // Echo buffers, compressor and replica store
  // ---------------------------------------------------------------------------
  chn_echo u_echo (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .sb_valid       (sb_valid),
    .sb_band        (sb_band),
    .sb_i           (sb_i),
    .sb_q           (sb_q),
    .sb_end         (sb_end),
    .rd_en          (rd_en),
    .rd_band        (rd_band),
    .rd_index       (rd_index),
    .line_done      (line_done),
    .line_done_band (line_done_band),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .avail          (avail),
    .closed         (closed),
    .ev_drop        (ev_drop),
    .unread         (echo_unread)
  );

  chn_compressor u_compressor (
    .clk            (clk_comp),
    .reset_n        (core_reset_n),
    .rd_en          (rd_en),
    .rd_band        (rd_band),
    .rd_index       (rd_index),
    .line_done      (line_done),
    .line_done_band (line_done_band),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .avail          (avail),
    .closed         (closed),
    .pop            (pop),
    .head           (head),
    .empty          (empty),
    .active         (active),
    .active_set     (active_set),
    .active_line    (active_line),
    .ld_req         (ld_req),
    .ld_set         (ld_set),
    .ld_band        (ld_band),
    .ld_valid       (ld_valid),
    .ld_index       (ld_index),
    .ld_word        (ld_word),
    .ld_done        (ld_done),
    .cq_valid       (cq_valid),
    .cq_i           (cq_i),
    .cq_q           (cq_q),
    .cq_tag         (cq_tag),
    .q_credit       (q_credit),
    .cq_block_start (cq_block_start),
    .busy           (compressor_busy)
  );

  chn_replica u_replica (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .rp_req   (rp_req),
    .rp_we    (rp_we),
    .rp_addr  (rp_addr),
    .rp_wdata (rp_wdata),
    .rp_done  (rp_done),
    .rp_rdata (rp_rdata),
    .ld_req   (ld_req),
    .ld_set   (ld_set),
    .ld_band  (ld_band),
    .ld_valid (ld_valid),
    .ld_index (ld_index),
    .ld_word  (ld_word),
    .ld_done  (ld_done)
  );

  // ---------------------------------------------------------------------------
  // Quantizer, packer and output
  // ---------------------------------------------------------------------------
  chn_quantizer u_quantizer (
    .clk            (clk_quant),
    .reset_n        (core_reset_n),
    .cq_valid       (cq_valid),
    .cq_i           (cq_i),
    .cq_q           (cq_q),
    .cq_tag         (cq_tag),
    .cq_block_start (cq_block_start),
    .q_credit       (q_credit),
    .fifo_room      (fifo_room),
    .qp_valid       (qp_valid),
    .qp_first       (qp_first),
    .qp_header      (qp_header),
    .qp_bits        (qp_bits),
    .busy           (quantizer_busy)
  );

  chn_packer u_packer (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .qp_valid   (qp_valid),
    .qp_first   (qp_first),
    .qp_header  (qp_header),
    .qp_bits    (qp_bits),
    .fifo_free  (fifo_free),
    .fifo_room  (fifo_room),
    .fifo_write (fifo_write),
    .fifo_word  (fifo_word)
  );

  chn_output u_output (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .fifo_write (fifo_write),
    .fifo_word  (fifo_word),
    .fifo_free  (fifo_free),
    .dl_valid   (dl_valid),
    .dl_ready   (dl_ready),
    .dl_data    (dl_data)
  );

  // ---------------------------------------------------------------------------
  // Registers and register port
  // ---------------------------------------------------------------------------
  chn_regs u_regs (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .rp_req           (rp_req),
    .rp_we            (rp_we),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_done          (rp_done),
    .rp_rdata         (rp_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_line_len     (cfg_line_len),
    .cfg_rset         (cfg_rset),
    .cfg_rshift       (cfg_rshift),
    .cfg_budget       (cfg_budget),
    .cfg_gain         (cfg_gain),
    .cfg_chan_shift   (cfg_chan_shift),
    .coef             (coef),
    .ev_line_accepted (ev_line_accepted),
    .ev_line_dropped  (ev_line_dropped),
    .ev_line_ignored  (ev_line_ignored),
    .ev_line_short    (ev_line_short),
    .ev_stray         (ev_stray),
    .ev_drop          (ev_drop),
    .queue_count      (queue_count),
    .sets_queued      (sets_queued),
    .active           (active),
    .active_set       (active_set),
    .active_line      (active_line),
    .irq_level        (irq_level)
  );

  chn_cfg_port u_cfg_port (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .irq_level        (irq_level),
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .core_reset_cfg_n (core_reset_cfg_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_irq          (cfg_irq)
  );

endmodule
