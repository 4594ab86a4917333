// ============================================================================
// chn_desc_queue.sv  Four-entry line descriptor queue
// ============================================================================

module chn_desc_queue
  import chn_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              push,
  input  descriptor_t       push_data,
  output logic              full,

  input  logic              pop,
  output descriptor_t       head,
  output logic              empty,

  output logic [2:0]        count,
  output logic [1:0]        sets_queued
);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Entry 0 is always the head. A pop shifts every entry down by one, so the
  // compressor reads the head straight from a register.
  descriptor_t entry [QUEUE_DEPTH];
  descriptor_t shifted [QUEUE_DEPTH];
  logic [2:0]  used;

  logic        do_push;
  logic        do_pop;
  logic [2:0]  write_slot;

  always_comb begin
    full       = (used == 3'(QUEUE_DEPTH));
    empty      = (used == 3'd0);
    do_push    = push & ~full;
    do_pop     = pop & ~empty;
    write_slot = do_pop ? used - 3'd1 : used;
    for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
      shifted[slot] = entry[slot + 1];
    end
    shifted[QUEUE_DEPTH - 1] = '0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      used <= '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entry[slot] <= '0;
      end
    end else begin
      used <= used + 3'(do_push) - 3'(do_pop);
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (do_push && write_slot == 3'(slot)) begin
          entry[slot] <= push_data;
        end else if (do_pop) begin
          entry[slot] <= shifted[slot];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_comb begin
    head        = entry[0];
    count       = used;
    sets_queued = 2'b00;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (3'(slot) < used) begin
        sets_queued[entry[slot].set] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_no_push_when_full : assert property (@(posedge clk) disable iff (!reset_n)
    push |-> !full);

  a_no_pop_when_empty : assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> !empty);

endmodule
