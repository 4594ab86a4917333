// ============================================================================
// chn_regs_gate_checks.sv  Register banks load only on their own writes
// ============================================================================

module chn_regs_gate_checks
  import chn_pkg::*;
(
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        acc_req,
  input logic        acc_we,
  input logic [7:0]  acc_addr,
  input logic        rp_done,
  input logic        ev_line_accepted,
  input logic        ev_line_dropped,
  input logic        ev_line_ignored,
  input logic        ev_line_short,
  input logic        ev_stray,
  input logic        ev_drop,

  // Gated registers
  input logic [31:0] coef_word [32],
  input logic        cfg_enable,
  input logic [13:0] cfg_line_len,
  input logic        cfg_rset,
  input logic [4:0]  cfg_rshift,
  input logic [2:0]  cfg_budget,
  input logic [3:0]  cfg_gain,
  input logic [4:0]  cfg_chan_shift,
  input logic [6:0]  irq_enable,
  input logic [15:0] counter [6],
  input logic [7:0]  replica_addr,
  input logic        rp_we,
  input logic [7:0]  rp_addr,
  input logic [31:0] rp_wdata,
  input logic [31:0] acc_rdata
);

  localparam int COUNTERS   = 6;
  localparam int COEF_WORDS = 32;

  initial $display("CHECK BOUND %m");

  // Shift opens every gate, and the banks then take whatever their inputs
  // hold, so the checks rest from the first shift edge until two edges
  // after the last. A disable term is read after the edge's own updates,
  // hence the second edge.
  logic [1:0] scan_recent;

  always @(posedge clk) begin
    scan_recent <= {scan_recent[0], scan_en};
  end

  // ---------------------------------------------------------------------------
  // Decode from the ports
  // ---------------------------------------------------------------------------
  logic                write;
  logic                settings_write;
  logic                replica_write;
  logic                read_write;
  logic [COUNTERS-1:0] counter_event;

  assign write          = acc_req && acc_we;
  assign settings_write = write && (acc_addr inside {ADDR_CTRL, ADDR_LINE_LEN, ADDR_RSET, ADDR_RSHIFT,
                                                     ADDR_QUANT, ADDR_CHAN_SHIFT, ADDR_IRQ_ENABLE});
  assign replica_write  = acc_req && ((acc_addr == ADDR_REPLICA_DATA) || (acc_we && (acc_addr == ADDR_REPLICA_ADDR)));
  assign read_write     = (acc_req && (acc_addr != ADDR_REPLICA_DATA)) || rp_done;
  assign counter_event  = {ev_line_short, ev_stray, ev_drop, ev_line_ignored, ev_line_dropped, ev_line_accepted};

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------
  // The enables are read at the gate cells, and each must follow exactly the
  // writes that load its bank.
  int settings_opened;
  int coef_opened;

  settings_enable : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    u_settings_gate.u_cell.GATE == settings_write)
    else $error("regs check: settings gate enable %b on a write of %b to %02x",
                $sampled(u_settings_gate.u_cell.GATE), $sampled(acc_we), $sampled(acc_addr));

  replica_enable : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    u_replica_gate.u_cell.GATE == replica_write)
    else $error("regs check: replica gate enable %b on an access of %b to %02x",
                $sampled(u_replica_gate.u_cell.GATE), $sampled(acc_we), $sampled(acc_addr));

  read_enable : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    u_read_gate.u_cell.GATE == read_write)
    else $error("regs check: read data gate enable %b on an access of %b to %02x",
                $sampled(u_read_gate.u_cell.GATE), $sampled(acc_we), $sampled(acc_addr));

  for (genvar word = 0; word < COEF_WORDS; word++) begin : gen_coef_check
    logic word_write;

    assign word_write = write && (acc_addr == ADDR_COEF_FIRST + 8'(word));

    coef_enable : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
      gen_coef[word].u_gate.u_cell.GATE == word_write)
      else $error("regs check: COEF%0d gate enable %b on a write of %b to %02x",
                  word, $sampled(gen_coef[word].u_gate.u_cell.GATE), $sampled(acc_we), $sampled(acc_addr));

    always @(posedge clk) begin
      if (reset_n && word_write) begin
        coef_opened++;
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter_check
    // A saturated counter need not open its gate on an event
    counter_enable : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
      gen_counter[k].u_gate.u_cell.GATE |-> (write && (acc_addr == ADDR_LINES_ACCEPTED + 8'(k))) || counter_event[k])
      else $error("regs check: counter %0d gate enabled with no write or event", k);

    counter_change : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
      !$stable(counter[k]) |-> $past(write && (acc_addr == ADDR_LINES_ACCEPTED + 8'(k)) || counter_event[k]))
      else $error("regs check: counter %0d changed with no write or event", k);
  end

  always @(posedge clk) begin
    if (reset_n && settings_write) begin
      settings_opened++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register changes
  // ---------------------------------------------------------------------------
  for (genvar word = 0; word < COEF_WORDS; word++) begin : gen_word_check
    coef_change : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
      !$stable(coef_word[word]) |-> $past(write && (acc_addr == ADDR_COEF_FIRST + 8'(word))))
      else $error("regs check: COEF%0d changed from %08x to %08x with no write to it", word,
                  $past(coef_word[word]), $sampled(coef_word[word]));
  end

  setting_change : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    (!$stable(cfg_enable)     |-> $past(write && (acc_addr == ADDR_CTRL)))
    and (!$stable(cfg_line_len)   |-> $past(write && (acc_addr == ADDR_LINE_LEN)))
    and (!$stable(cfg_rset)       |-> $past(write && (acc_addr == ADDR_RSET)))
    and (!$stable(cfg_rshift)     |-> $past(write && (acc_addr == ADDR_RSHIFT)))
    and (!$stable(cfg_budget)     |-> $past(write && (acc_addr == ADDR_QUANT)))
    and (!$stable(cfg_gain)       |-> $past(write && (acc_addr == ADDR_QUANT)))
    and (!$stable(cfg_chan_shift) |-> $past(write && (acc_addr == ADDR_CHAN_SHIFT)))
    and (!$stable(irq_enable)     |-> $past(write && (acc_addr == ADDR_IRQ_ENABLE))))
    else $error("regs check: a line setting or IRQ_ENABLE changed with no write to it");

  replica_change : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    (!$stable(replica_addr) |-> $past(replica_write))
    and (!$stable({rp_we, rp_addr, rp_wdata}) |-> $past(acc_req && (acc_addr == ADDR_REPLICA_DATA))))
    else $error("regs check: replica address or store access payload changed with no access");

  read_change : assert property (@(posedge clk) disable iff (!reset_n || scan_en || (|scan_recent))
    !$stable(acc_rdata) |-> $past(read_write))
    else $error("regs check: read data changed with no access or store completion");

  final $display("CHECK COUNT regs settings writes %0d coefficient writes %0d", settings_opened, coef_opened);

endmodule

bind chn_regs chn_regs_gate_checks u_gate_checks (.*);
