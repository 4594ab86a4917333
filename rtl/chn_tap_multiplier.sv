// ============================================================================
// chn_tap_multiplier.sv  16 x 8 Booth multiplier, carry-save output
// ============================================================================

module chn_tap_multiplier (
  input  logic [15:0] sample,
  input  logic [3:0]  one,
  input  logic [3:0]  two,
  input  logic [3:0]  neg,
  output logic [23:0] sum,
  output logic [23:0] carry
);

  logic [16:0] single;
  logic [16:0] double;
  logic [16:0] partial [4];
  logic [16:0] biased [4];
  logic [23:0] row_a;
  logic [23:0] row_b;
  logic [23:0] row_c;
  logic [23:0] row_d;

  assign single = {sample[15], sample};
  assign double = {sample, 1'b0};

  // Partial products
  // A row is inverted for a negative digit and its sign bit is flipped, which
  // adds 2^16 and keeps every row non-negative. The +1 that completes the
  // negation goes into a free column of the next row for digits 0 to 2. The
  // caller adds the +1 of digit 3 and removes the bias, because
  // sum + carry = product + 85 x 2^16 - 64 x neg[3].
  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      partial[digit] = (({17{one[digit]}} & single) | ({17{two[digit]}} & double)) ^ {17{neg[digit]}};
      biased[digit]  = {~partial[digit][16], partial[digit][15:0]};
    end
  end

  assign row_a = {7'b0, biased[0]};
  assign row_b = {5'b0, biased[1], 1'b0, neg[0]};
  assign row_c = {3'b0, biased[2], 1'b0, neg[1], 2'b0};
  assign row_d = {1'b0, biased[3], 1'b0, neg[2], 4'b0};

  // Reduction
  chn_compressor_4to2 #(
    .WIDTH (24)
  ) u_reduce (
    .in_a  (row_a),
    .in_b  (row_b),
    .in_c  (row_c),
    .in_d  (row_d),
    .sum   (sum),
    .carry (carry)
  );

endmodule
