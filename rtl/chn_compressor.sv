// ============================================================================
// chn_compressor.sv  Range compressor visit control and datapath
// ============================================================================

module chn_compressor
  import chn_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  output logic              pop,
  input  descriptor_t       head,
  input  logic              empty,

  output logic              rd_en,
  output logic [2:0]        rd_band,
  output logic [10:0]       rd_index,
  input  logic              rd_valid,
  input  logic [31:0]       rd_data,
  input  logic [10:0]       avail [BANDS],
  input  logic [BANDS-1:0]  closed,
  output logic              line_done,
  output logic [2:0]        line_done_band,

  output logic              ld_req,
  output logic              ld_set,
  output logic [2:0]        ld_band,
  input  logic              ld_valid,
  input  logic [3:0]        ld_index,
  input  logic [31:0]       ld_word,
  input  logic              ld_done,

  output logic              cq_valid,
  output logic [15:0]       cq_i,
  output logic [15:0]       cq_q,
  output block_tag_t        cq_tag,
  output logic              cq_block_start,
  input  logic              q_credit,

  output logic              active,
  output logic              active_set,
  output logic [7:0]        active_line,
  output logic              busy
);

  // Cycles from taking a line to the first visit decision. The last line_done
  // of a line comes out in the cycle after the next line is taken, and the echo
  // counts move on to the next line of that buffer two cycles later. Without the wait, band 0 could be judged
  // on the line just finished
  localparam logic [2:0] SETTLE = 3'd5;

  localparam logic [4:0] HISTORY = 5'(TAPS - 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN
  } state_t;

  typedef enum logic [1:0] {
    SHADOW_EMPTY,
    SHADOW_LOADING,
    SHADOW_READY
  } shadow_t;

  // One issue slot per cycle: a read, or the swap before a visit
  typedef struct packed {
    logic       read;
    logic       keep;
    logic       swap;
    logic       clear;
    logic [4:0] rshift;
    block_tag_t tag;
  } slot_t;

  // ---------------------------------------------------------------------------
  // Line and visit state
  // ---------------------------------------------------------------------------
  state_t      state;
  shadow_t     shadow_state;
  descriptor_t desc;
  logic [5:0]  band_block [BANDS];
  logic [2:0]  settle;

  logic [2:0]  cand_band;
  logic        cand_valid;
  logic        find_pending;
  logic        line_finishing;
  logic [2:0]  ready_blocks;

  logic [2:0]  band;
  logic [5:0]  block_index;
  logic [2:0]  visit_blocks_left;
  logic [10:0] visit_count;
  logic        band_last_visit;
  logic        block_committed;
  logic [4:0]  history_left;
  logic [4:0]  sample_in_block;
  logic [10:0] read_index;

  logic        done_request;
  logic [2:0]  done_band;

  slot_t       slot_0;
  slot_t       slot_1;
  slot_t       slot_2;
  slot_t       slot_3;
  logic        swap_in_pipe;

  assign swap_in_pipe = slot_0.swap || slot_1.swap || slot_2.swap || slot_3.swap;

  // ---------------------------------------------------------------------------
  // Next band to visit
  // ---------------------------------------------------------------------------
  // Round robin after the current band, the current band itself last
  logic [2:0] next_band;

  always_comb begin
    next_band = band;
    for (int step = BANDS; step >= 1; step--) begin
      logic [2:0] candidate;
      candidate = band + 3'(step);
      if (band_block[candidate] != desc.blocks) begin
        next_band = candidate;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Blocks ready at the candidate band
  // ---------------------------------------------------------------------------
  // A closed line has all its remaining blocks ready, since the echo unit
  // substitutes zeros beyond its stored count. The last block of an open line
  // waits for the line's end mark, so that every line_done frees a record
  logic [10:0] cand_avail;
  logic        cand_closed;
  logic [5:0]  cand_start;
  logic [5:0]  cand_left;
  logic [5:0]  cand_stored;
  logic [5:0]  cand_ready;

  assign cand_avail  = avail[cand_band];
  assign cand_closed = closed[cand_band];
  assign cand_start  = band_block[cand_band];
  assign cand_left   = desc.blocks - cand_start;
  assign cand_stored = (cand_avail[10:5] == desc.blocks) ? desc.blocks - 6'd1 : cand_avail[10:5];

  // The visit ends the line when it ends its band and every other band is done
  logic cand_others_done;

  always_comb begin
    cand_others_done = 1'b1;
    for (int b = 0; b < BANDS; b++) begin
      if ((3'(b) != cand_band) && (band_block[b] != desc.blocks)) begin
        cand_others_done = 1'b0;
      end
    end
  end

  always_comb begin
    if (cand_closed) begin
      cand_ready = cand_left;
    end else if (cand_stored > cand_start) begin
      cand_ready = cand_stored - cand_start;
    end else begin
      cand_ready = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stored samples of the current block
  // ---------------------------------------------------------------------------
  logic signed [12:0] stored_diff;
  logic [5:0]         stored_now;

  assign stored_diff = $signed({2'b00, visit_count}) - $signed({2'b00, block_index, 5'b00000});

  always_comb begin
    if (stored_diff <= 13'sd0) begin
      stored_now = '0;
    end else if (stored_diff >= 13'sd32) begin
      stored_now = 6'd32;
    end else begin
      stored_now = stored_diff[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Visit control
  // ---------------------------------------------------------------------------
  logic visit_start;

  // The queue lets go of its head at the edge at which the compressor takes
  // it, so no line is counted both waiting and active
  assign pop = (state == STATE_IDLE) && !empty;

  assign visit_start = (state == STATE_WAIT) && (settle == 3'd0) && cand_valid && !find_pending &&
                       (ready_blocks != 3'd0) && q_credit && (shadow_state == SHADOW_READY);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state             <= STATE_IDLE;
      desc              <= '0;
      active            <= 1'b0;
      settle            <= '0;
      for (int b = 0; b < BANDS; b++) begin
        band_block[b] <= '0;
      end
      cand_band         <= '0;
      cand_valid        <= 1'b0;
      find_pending      <= 1'b0;
      line_finishing    <= 1'b0;
      ready_blocks      <= '0;
      band              <= '0;
      block_index       <= '0;
      visit_blocks_left <= '0;
      visit_count       <= '0;
      band_last_visit   <= 1'b0;
      block_committed   <= 1'b0;
      history_left      <= '0;
      sample_in_block   <= '0;
      read_index        <= '0;
      cq_block_start    <= 1'b0;
      done_request      <= 1'b0;
      done_band         <= '0;
      line_done         <= 1'b0;
      line_done_band    <= '0;
      rd_en             <= 1'b0;
      rd_band           <= '0;
      rd_index          <= '0;
      slot_0            <= '0;
    end else begin
      cq_block_start <= 1'b0;
      slot_0         <= '0;
      rd_en          <= 1'b0;

      // Ready blocks, one cycle behind the echo counts
      ready_blocks <= (cand_ready > 6'd4) ? 3'd4 : cand_ready[2:0];

      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      // Candidate after a visit starts
      if (find_pending) begin
        find_pending <= 1'b0;
        cand_valid   <= 1'b1;
        cand_band    <= next_band;
      end

      // line_done one cycle after the last read of the band
      line_done      <= done_request;
      line_done_band <= done_band;
      done_request   <= 1'b0;

      if (state == STATE_IDLE) begin
        // Line start
        if (!empty) begin
          desc           <= head;
          active         <= 1'b1;
          settle         <= SETTLE;
          for (int b = 0; b < BANDS; b++) begin
            band_block[b] <= '0;
          end
          cand_band      <= '0;
          cand_valid     <= 1'b1;
          line_finishing <= 1'b0;
          state          <= STATE_WAIT;
        end
      end else if (state == STATE_WAIT) begin
        // Visit start: commit its blocks and its first quantizer block
        if (visit_start) begin
          band                  <= cand_band;
          band_block[cand_band] <= cand_start + 6'(ready_blocks);
          block_index           <= cand_start;
          visit_blocks_left     <= ready_blocks;
          visit_count           <= cand_avail;
          band_last_visit       <= (cand_start + 6'(ready_blocks) == desc.blocks);
          line_finishing        <= (cand_start + 6'(ready_blocks) == desc.blocks) && cand_others_done;
          block_committed       <= 1'b1;
          cq_block_start        <= 1'b1;
          cand_valid            <= 1'b0;
          find_pending          <= 1'b1;
          sample_in_block       <= '0;
          slot_0.swap           <= 1'b1;
          slot_0.clear          <= (cand_start == 6'd0);
          slot_0.rshift         <= desc.rshift;
          if (cand_start == 6'd0) begin
            history_left <= '0;
            read_index   <= '0;
          end else begin
            history_left <= HISTORY;
            read_index   <= {cand_start, 5'b00000} - 11'(HISTORY);
          end
          state <= STATE_RUN;
        end
      end else begin
        if (history_left != 5'd0) begin
          // History re-read, outputs discarded
          rd_en         <= 1'b1;
          rd_band       <= band;
          rd_index      <= read_index;
          slot_0.read   <= 1'b1;
          slot_0.rshift <= desc.rshift;
          read_index    <= read_index + 11'd1;
          history_left  <= history_left - 5'd1;
        end else if (!block_committed) begin
          // Wait for quantizer credit between blocks
          if (q_credit) begin
            cq_block_start  <= 1'b1;
            block_committed <= 1'b1;
          end
        end else begin
          // Kept read
          rd_en               <= 1'b1;
          rd_band             <= band;
          rd_index            <= read_index;
          slot_0.read         <= 1'b1;
          slot_0.keep         <= 1'b1;
          slot_0.rshift       <= desc.rshift;
          slot_0.tag.band     <= band;
          slot_0.tag.block    <= block_index;
          slot_0.tag.stored   <= stored_now;
          slot_0.tag.line     <= desc.line;
          slot_0.tag.budget   <= desc.budget;
          slot_0.tag.gain     <= desc.gain;
          slot_0.tag.first    <= (sample_in_block == 5'd0);
          slot_0.tag.last     <= (sample_in_block == 5'd31);
          slot_0.tag.line_end <= line_finishing && (visit_blocks_left == 3'd1);
          read_index          <= read_index + 11'd1;
          sample_in_block     <= sample_in_block + 5'd1;

          if (sample_in_block == 5'd31) begin
            block_index       <= block_index + 6'd1;
            visit_blocks_left <= visit_blocks_left - 3'd1;
            if (visit_blocks_left == 3'd1) begin
              // End of visit
              block_committed <= 1'b0;
              done_request    <= band_last_visit;
              done_band       <= band;
              if (line_finishing) begin
                active <= 1'b0;
                state  <= STATE_IDLE;
              end else begin
                state <= STATE_WAIT;
              end
            end else begin
              // Commit the next block ahead of its first read
              block_committed <= q_credit;
              cq_block_start  <= q_credit;
            end
          end
        end
      end
    end
  end

  assign active_set  = desc.set;
  assign active_line = desc.line;

  // ---------------------------------------------------------------------------
  // Read pipeline, aligned with the echo read latency
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_1 <= '0;
      slot_2 <= '0;
      slot_3 <= '0;
    end else begin
      slot_1 <= slot_0;
      slot_2 <= slot_1;
      slot_3 <= slot_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient loads
  // ---------------------------------------------------------------------------
  // The shadow of the next visit is loaded once the swap of the current visit
  // has reached the datapath. During the last visit of a line it is band 0 of
  // the next line, when that line's descriptor is already queued
  logic        sh_we;
  logic [3:0]  sh_index;
  logic [31:0] sh_word;
  logic        load_next;

  assign load_next = active && cand_valid && (shadow_state == SHADOW_EMPTY) && !swap_in_pipe &&
                     (!line_finishing || !empty);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_state <= SHADOW_EMPTY;
      ld_req       <= 1'b0;
      ld_set       <= 1'b0;
      ld_band      <= '0;
      sh_we        <= 1'b0;
      sh_index     <= '0;
      sh_word      <= '0;
    end else begin
      ld_req <= 1'b0;
      if (load_next) begin
        ld_req       <= 1'b1;
        ld_set       <= line_finishing ? head.set : desc.set;
        ld_band      <= line_finishing ? 3'd0 : cand_band;
        shadow_state <= SHADOW_LOADING;
      end else if (visit_start) begin
        shadow_state <= SHADOW_EMPTY;
      end else if ((shadow_state == SHADOW_LOADING) && ld_done) begin
        shadow_state <= SHADOW_READY;
      end

      sh_we <= ld_valid;
      if (ld_valid) begin
        sh_index <= ld_index;
        sh_word  <= ld_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  logic dp_busy;

  chn_compressor_datapath u_datapath (
    .clk       (clk),
    .reset_n   (reset_n),
    .dp_shift  (rd_valid),
    .dp_i      (rd_data[15:0]),
    .dp_q      (rd_data[31:16]),
    .dp_clear  (slot_3.clear),
    .dp_keep   (slot_3.keep),
    .dp_tag    (slot_3.tag),
    .dp_rshift (slot_3.rshift),
    .sh_we     (sh_we),
    .sh_index  (sh_index),
    .sh_word   (sh_word),
    .dp_swap   (slot_3.swap),
    .cq_valid  (cq_valid),
    .cq_i      (cq_i),
    .cq_q      (cq_q),
    .cq_tag    (cq_tag),
    .dp_busy   (dp_busy)
  );

  // ---------------------------------------------------------------------------
  // Busy for the clock gate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= active || (state != STATE_IDLE) || pop || rd_en || slot_0.swap ||
              slot_1.read || slot_1.swap || slot_2.read || slot_2.swap || slot_3.read || slot_3.swap ||
              done_request || line_done || ld_req || (shadow_state == SHADOW_LOADING) || sh_we || dp_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n) rd_valid == slot_3.read)
    else $error("chn_compressor: echo read data out of step with the read pipeline");

  assert property (@(posedge clk) disable iff (!reset_n) (slot_3.swap || slot_3.clear) |-> !rd_valid)
    else $error("chn_compressor: swap or clear together with a shift");

  assert property (@(posedge clk) disable iff (!reset_n)
                   (rd_en && slot_0.keep && !slot_0.tag.last)
                   |=> (rd_en && slot_0.keep && (rd_band == $past(rd_band)) && (rd_index == $past(rd_index) + 11'd1)))
    else $error("chn_compressor: kept reads of a block are not consecutive");

  assert property (@(posedge clk) disable iff (!reset_n)
                   (rd_valid && slot_3.keep && !slot_3.tag.last)
                   |=> (rd_valid && slot_3.keep && !slot_3.tag.first &&
                        (slot_3.tag.band == $past(slot_3.tag.band)) && (slot_3.tag.block == $past(slot_3.tag.block))))
    else $error("chn_compressor: kept block broken at the datapath input");

  assert property (@(posedge clk) disable iff (!reset_n)
                   (rd_en && slot_0.keep)
                   |-> ((rd_index[10:5] == slot_0.tag.block) && (slot_0.tag.band == rd_band) &&
                        (slot_0.tag.first == (rd_index[4:0] == 5'd0)) && (slot_0.tag.last == (rd_index[4:0] == 5'd31))))
    else $error("chn_compressor: kept read does not match its block tag");

  assert property (@(posedge clk) disable iff (!reset_n) ld_valid |-> (shadow_state == SHADOW_LOADING))
    else $error("chn_compressor: coefficient word with no load requested");

endmodule
