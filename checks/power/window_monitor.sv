// ============================================================================
// window_monitor.sv  Echo window times at the formatter port
// ============================================================================

`timescale 1ns / 1ps

module window_monitor (
  input logic clk,
  input logic rst_n,
  input logic adc_valid,
  input logic adc_sol
);

  // A window is a run of samples with gaps of at most GAP_CYCLES between them
  localparam int GAP_CYCLES = 64;

  logic  open_window;
  int    idle;
  real   first_sample;
  real   last_sample;

  initial open_window = 1'b0;

  always @(posedge clk) begin
    if (adc_valid) begin
      if (!open_window) begin
        first_sample = $realtime;
        open_window = 1'b1;
      end
      last_sample = $realtime;
      idle = 0;
    end else if (open_window) begin
      idle++;
      if (idle > GAP_CYCLES) begin
        $display("WINDOW %.3f %.3f", first_sample, last_sample);
        open_window = 1'b0;
      end
    end
  end

  final begin
    if (open_window) begin
      $display("WINDOW %.3f %.3f", first_sample, last_sample);
    end
    $display("END %.3f", $realtime);
  end

endmodule

bind chn_top window_monitor u_window_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .adc_valid (adc_valid),
  .adc_sol   (adc_sol)
);
