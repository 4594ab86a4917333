// ============================================================================
// chn_packer.sv  Block header and code word packer
// ============================================================================

module chn_packer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        qp_valid,
  input  logic        qp_first,
  input  logic [31:0] qp_header,
  input  logic [23:0] qp_bits,

  input  logic [9:0]  fifo_free,
  output logic [9:0]  fifo_room,
  output logic        fifo_write,
  output logic [31:0] fifo_word
);

  // ---------------------------------------------------------------------------
  // Bit pointer
  // ---------------------------------------------------------------------------

  // Every chunk is 4w bits, so the pointer counts nibbles.
  logic [2:0]  width;
  logic [2:0]  fill;
  logic [31:0] partial;
  logic [2:0]  chunk_nibbles;
  logic [3:0]  total_nibbles;
  logic [51:0] merged;
  logic        word_full;

  always_comb begin
    chunk_nibbles = qp_first ? qp_header[31:29] : width;
    total_nibbles = {1'b0, fill} + {1'b0, chunk_nibbles};
    merged        = {20'd0, partial} | ({28'd0, qp_bits} << {fill, 2'b00});
    word_full     = total_nibbles[3];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      width      <= 3'd2;
      fill       <= 3'd0;
      partial    <= 32'd0;
      fifo_write <= 1'b0;
      fifo_word  <= 32'd0;
    end else begin
      fifo_write <= qp_valid && (qp_first || word_full);
      if (qp_valid) begin
        fill <= total_nibbles[2:0];
        if (word_full) begin
          partial <= {12'd0, merged[51:32]};
        end else begin
          partial <= merged[31:0];
        end
        if (qp_first) begin
          width     <= qp_header[31:29];
          fifo_word <= qp_header;
        end else if (word_full) begin
          fifo_word <= merged[31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO space
  // ---------------------------------------------------------------------------

  // Words of started blocks that fifo_free does not yet count
  logic [3:0] pending;
  logic [4:0] committed;

  always_comb begin
    committed = {1'b0, pending} + ((qp_valid && qp_first) ? {1'b0, qp_header[31:29], 1'b1} : 5'd0);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending   <= 4'd0;
      fifo_room <= 10'd0;
    end else begin
      pending   <= 4'(committed - 5'(fifo_write));
      fifo_room <= fifo_free - 10'(committed);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  block_on_word_boundary: assert property (@(posedge clk) disable iff (!reset_n)
    (qp_valid && qp_first) |-> fill == 3'd0)
    else $error("packer: block header with a partial word pending");

  space_never_overcommitted: assert property (@(posedge clk) disable iff (!reset_n)
    10'(committed) <= fifo_free)
    else $error("packer: more words committed than the FIFO can take");

endmodule
