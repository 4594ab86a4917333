// ============================================================================
// chn_output.sv  Output FIFO and downlink stream stage
// ============================================================================

module chn_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        fifo_write,
  input  logic [31:0] fifo_word,
  output logic [9:0]  fifo_free,

  output logic        dl_valid,
  input  logic        dl_ready,
  output logic [31:0] dl_data
);

  localparam int STAGE_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // FIFO memory
  // ---------------------------------------------------------------------------

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        read;
  logic [31:0] sram_data;
  logic [31:0] capture_data;

  chn_sram_2p u_fifo (
    .clk     (clk),
    .a_en    (fifo_write),
    .a_we    (fifo_write),
    .a_addr  (write_pointer[8:0]),
    .a_wdata (fifo_word),
    .b_en    (read),
    .b_addr  (read_pointer[8:0]),
    .b_rdata (sram_data)
  );

  // The SRAM output drives nothing but this register, which loads in every
  // cycle because the read leaves no time for an enable. It has no reset,
  // and capture_valid says when it holds a word.
  always_ff @(posedge clk) begin
    capture_data <= sram_data;
  end

  // ---------------------------------------------------------------------------
  // Read decision
  // ---------------------------------------------------------------------------

  logic                   read_pending;
  logic                   capture_valid;
  logic [STAGE_DEPTH-1:0] stage_valid;
  logic [31:0]            stage_data [STAGE_DEPTH];
  logic [2:0]             stage_count;
  logic [2:0]             claimed_entries;
  logic                   fifo_empty;
  logic [9:0]             write_pointer_next;
  logic                   read_if_taken;
  logic                   read_if_held;
  logic                   taken;

  // A read now lands in the stage two cycles later. Words already in the
  // stage or in flight keep their entries, since dl_ready may fall.
  always_comb begin
    stage_count        = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
    claimed_entries    = stage_count + 3'(read_pending) + 3'(capture_valid);
    fifo_empty         = write_pointer == read_pointer;
    read_if_taken      = !fifo_empty && claimed_entries <= 3'd3;
    read_if_held       = !fifo_empty && claimed_entries <= 3'd2;
    write_pointer_next = write_pointer + 10'(fifo_write);
  end

  // dl_ready reaches the read enable and the stage load enables directly,
  // and nothing else. Its budget leaves about 4 ns.
  always_comb begin
    taken = stage_valid[0] && dl_ready;
    read  = taken ? read_if_taken : read_if_held;
  end

  // fifo_free counts a write in the cycle after it and a read one cycle later,
  // which keeps dl_ready out of the count and errs toward less space.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      fifo_free     <= 10'd512;
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
      end
      fifo_free     <= 10'd512 - (write_pointer_next - read_pointer);
      read_pending  <= read;
      capture_valid <= read_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // Entry 0 drives the port. Empty entries hold zero, so dl_data is 0 while
  // dl_valid is 0.
  logic [STAGE_DEPTH-1:0] held_valid;
  logic [31:0]            held_data [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] moved_valid;
  logic [31:0]            moved_data [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] next_valid;
  logic [31:0]            next_data [STAGE_DEPTH];

  // Next stage contents if entry 0 stays (held) or leaves (moved). A word
  // leaves only from a valid entry 0, which the moved case takes as given.
  always_comb begin
    for (int j = 0; j < STAGE_DEPTH; j++) begin
      held_valid[j] = stage_valid[j];
      held_data[j]  = stage_data[j];
      if (j < STAGE_DEPTH - 1) begin
        moved_valid[j] = stage_valid[j + 1];
        moved_data[j]  = stage_data[j + 1];
      end else begin
        moved_valid[j] = 1'b0;
        moved_data[j]  = 32'd0;
      end
    end

    // A captured word goes into the first empty entry
    for (int j = 0; j < STAGE_DEPTH; j++) begin
      if (capture_valid && !stage_valid[j] && (j == 0 || stage_valid[j - 1])) begin
        held_valid[j] = 1'b1;
        held_data[j]  = capture_data;
      end
      if (capture_valid && (j == STAGE_DEPTH - 1 || !stage_valid[j + 1]) && stage_valid[j]) begin
        moved_valid[j] = 1'b1;
        moved_data[j]  = capture_data;
      end
    end

    for (int j = 0; j < STAGE_DEPTH; j++) begin
      next_valid[j] = taken ? moved_valid[j] : held_valid[j];
      next_data[j]  = taken ? moved_data[j] : held_data[j];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      for (int j = 0; j < STAGE_DEPTH; j++) begin
        stage_data[j] <= 32'd0;
      end
    end else begin
      stage_valid <= next_valid;
      for (int j = 0; j < STAGE_DEPTH; j++) begin
        stage_data[j] <= next_data[j];
      end
    end
  end

  always_comb begin
    dl_valid = stage_valid[0];
    dl_data  = stage_data[0];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  fifo_not_overrun: assert property (@(posedge clk) disable iff (!reset_n)
    fifo_write |-> (write_pointer - read_pointer) != 10'd512)
    else $error("output: FIFO written while full");

  stage_not_overrun: assert property (@(posedge clk) disable iff (!reset_n)
    capture_valid |-> taken || !stage_valid[STAGE_DEPTH - 1])
    else $error("output: word arrived with the output stage full");

  word_held_while_stalled: assert property (@(posedge clk) disable iff (!reset_n)
    (dl_valid && !dl_ready) |=> (dl_valid && $stable(dl_data)))
    else $error("output: dl_data changed while dl_valid was high and dl_ready low");

  zero_while_invalid: assert property (@(posedge clk) disable iff (!reset_n)
    !dl_valid |-> dl_data == 32'd0)
    else $error("output: dl_data not 0 while dl_valid is 0");

endmodule
