// ============================================================================
// chn_csa_tree.sv  Carry-save tree of 4:2 compressors
// ============================================================================

module chn_csa_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 27
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------
  // Each level compresses whole groups of four rows. Three rows left over
  // take one more compressor with a zero input, and one or two pass through.
  function automatic int rows_after(input int count);
    int remainder;
    remainder = count % 4;
    if (remainder == 3) begin
      return (count / 4) * 2 + 2;
    end
    return (count / 4) * 2 + remainder;
  endfunction

  function automatic int rows_into(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // Levels
  // ---------------------------------------------------------------------------
  if (LEVELS == 0) begin : gen_direct

    assign sum   = rows[0];
    assign carry = rows[1];

  end else begin : gen_tree

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      localparam int IN_ROWS   = rows_into(level);
      localparam int OUT_ROWS  = rows_after(IN_ROWS);
      localparam int GROUPS    = IN_ROWS / 4;
      localparam int REMAINDER = IN_ROWS % 4;

      logic [IN_ROWS-1:0][WIDTH-1:0]  level_in;
      logic [OUT_ROWS-1:0][WIDTH-1:0] level_out;

      if (level == 0) begin : gen_first
        assign level_in = rows;
      end else begin : gen_next
        assign level_in = gen_level[level-1].level_out;
      end

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        chn_compressor_4to2 #(
          .WIDTH (WIDTH)
        ) u_compress (
          .in_a  (level_in[4*group]),
          .in_b  (level_in[4*group+1]),
          .in_c  (level_in[4*group+2]),
          .in_d  (level_in[4*group+3]),
          .sum   (level_out[2*group]),
          .carry (level_out[2*group+1])
        );
      end

      if (REMAINDER == 3) begin : gen_three
        chn_compressor_4to2 #(
          .WIDTH (WIDTH)
        ) u_compress (
          .in_a  (level_in[4*GROUPS]),
          .in_b  (level_in[4*GROUPS+1]),
          .in_c  (level_in[4*GROUPS+2]),
          .in_d  ('0),
          .sum   (level_out[2*GROUPS]),
          .carry (level_out[2*GROUPS+1])
        );
      end else begin : gen_pass
        for (genvar row = 0; row < REMAINDER; row++) begin : gen_row
          assign level_out[2*GROUPS+row] = level_in[4*GROUPS+row];
        end
      end
    end

    assign sum   = gen_level[LEVELS-1].level_out[0];
    assign carry = gen_level[LEVELS-1].level_out[1];

  end

endmodule
