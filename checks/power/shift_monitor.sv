// ============================================================================
// shift_monitor.sv  Compressor shifts with and without a kept product
// ============================================================================

`timescale 1ns / 1ps

module shift_monitor (
  input logic clk,
  input logic reset_n,
  input logic dp_shift,
  input logic dp_keep
);

  longint kept      = 0;
  longint discarded = 0;

  always @(posedge clk) begin
    if (reset_n && dp_shift) begin
      if (dp_keep) begin
        kept++;
      end else begin
        discarded++;
      end
    end
  end

  final $display("SHIFTS kept %0d discarded %0d", kept, discarded);

endmodule

bind chn_compressor_datapath shift_monitor u_shift_monitor (
  .clk      (clk),
  .reset_n  (reset_n),
  .dp_shift (dp_shift),
  .dp_keep  (dp_keep)
);
