// ============================================================================
// chn_store_pin_checks.sv  Replica store pins move only at clk edges
// ============================================================================

module chn_store_pin_checks (
  input logic clk,
  input logic reset_n,
  input logic load_go
);

  initial $display("CHECK BOUND %m");

  logic        select;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [42:0] pins;

  assign select     = u_store.u_sram.A_MEN;
  assign write      = u_store.u_sram.A_WEN;
  assign read       = u_store.u_sram.A_REN;
  assign address    = u_store.u_sram.A_ADDR;
  assign write_data = u_store.u_sram.A_DIN;
  assign pins       = {select, write, read, address, write_data};

  // Edge times
  realtime edge_time = -1.0;
  logic    load_read = 1'b0;

  always @(posedge clk) begin
    edge_time = $realtime;
    load_read <= load_go;
  end

  // Pin changes
  // The store keeps its contents through a core reset, so a pin that a reset
  // moves between edges could write a wrong word. A change away from a value
  // with unknown bits is the start of simulation and is not judged.
  logic [42:0] last_pins = 'x;
  int          changes;
  int          off_edge;

  always @(pins) begin
    if (!$isunknown(last_pins)) begin
      changes++;
      if ($realtime != edge_time) begin
        off_edge++;
        $error("store pin check: pins changed %0.3f ns after a clk edge, select %b to %b, write %b to %b, read %b to %b, address %02x to %02x, data %08x to %08x",
               $realtime - edge_time, last_pins[42], pins[42], last_pins[41], pins[41], last_pins[40], pins[40],
               last_pins[39:32], pins[39:32], last_pins[31:0], pins[31:0]);
      end
    end
    last_pins = pins;
  end

  // Core resets by what the store was doing
  // The pins are read before the reset's own updates of this time step.
  int resets;
  int resets_in_write;
  int resets_in_load;

  always @(negedge reset_n) begin
    resets++;
    if (select === 1'b1 && write === 1'b1) begin
      resets_in_write++;
    end else if (select === 1'b1 && read === 1'b1 && load_read) begin
      resets_in_load++;
    end
  end

  final $display("CHECK COUNT store pins changes %0d off edge %0d, core resets %0d, during a write %0d, during a load %0d",
                 changes, off_edge, resets, resets_in_write, resets_in_load);

endmodule

bind chn_replica chn_store_pin_checks u_store_pin_checks (.*);
