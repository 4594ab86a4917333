// ============================================================================
// chn_compressor_4to2.sv  Row of exact 4:2 compressors
// ============================================================================

module chn_compressor_4to2 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each column is the exact dual full adder compressor of "A Reconfigurable
  // Multiplier Architecture for Error-Resilient Applications in RISC-V Core".
  // The first adder's carry enters the second adder of the next column, so
  // nothing ripples along the row. Carries out of the top column are dropped
  // and the row works modulo 2^WIDTH, so callers size WIDTH to hold the sum.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-2:0] first_carry;
  logic [WIDTH-2:0] second_carry;

  // First full adder
  assign first_sum   = in_a ^ in_b ^ in_c;
  assign first_carry = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) |
                       (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) |
                       (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
  assign carry_in    = {first_carry, 1'b0};

  // Second full adder
  assign sum          = first_sum ^ in_d ^ carry_in;
  assign second_carry = (first_sum[WIDTH-2:0] & in_d[WIDTH-2:0]) |
                        (first_sum[WIDTH-2:0] & carry_in[WIDTH-2:0]) |
                        (in_d[WIDTH-2:0] & carry_in[WIDTH-2:0]);
  assign carry        = {second_carry, 1'b0};

endmodule
