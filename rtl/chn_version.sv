// ============================================================================
// chn_version.sv  Register version bits from kept tie cells
// ============================================================================

module chn_version #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] version
);

  // Every bit has a tie cell of each value beside it, and both are kept
  // whatever VALUE holds. A version change then moves only the bit's Metal1
  // and via from one tie output to the other.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
    logic tie_high;
    logic tie_low;

    (* keep *)
    sg13g2_tiehi u_tie_high (
      .L_HI (tie_high)
    );

    (* keep *)
    sg13g2_tielo u_tie_low (
      .L_LO (tie_low)
    );

    assign version[bit_index] = VALUE[bit_index] ? tie_high : tie_low;
  end

endmodule
