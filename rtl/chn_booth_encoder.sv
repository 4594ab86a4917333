// ============================================================================
// chn_booth_encoder.sv  Radix-4 Booth digits of an 8-bit coefficient
// ============================================================================

module chn_booth_encoder (
  input  logic [7:0] coef,
  output logic [3:0] one,
  output logic [3:0] two,
  output logic [3:0] neg
);

  logic [8:0] padded;

  assign padded = {coef, 1'b0};

  // Digit j from bits 2j+1, 2j and 2j-1
  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      one[digit] = padded[2*digit+1] ^ padded[2*digit];
      two[digit] = (padded[2*digit+2] ^ padded[2*digit+1]) & ~(padded[2*digit+1] ^ padded[2*digit]);
      neg[digit] = padded[2*digit+2];
    end
  end

endmodule
