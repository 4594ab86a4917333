// ============================================================================
// scan_tb.sv  Shift test of the ten stitched scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS       = 10;
  localparam int  MARGIN       = 16;
  localparam real SHIFT_PERIOD = 40.0;

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist
  // ---------------------------------------------------------------------------
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit tail_invert  [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        chain_length[chain] = 0;
      end
      if ($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        chain_invert[chain] = value[0];
      end else begin
        chain_invert[chain] = 1'b0;
      end
      if ($value$plusargs($sformatf("chain_tail_invert_%0d=%%d", chain), value)) begin
        tail_invert[chain] = value[0];
      end else begin
        tail_invert[chain] = 1'b0;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  // One tester waveform clocks both domains.
  logic       tester_clock = 1'b0;
  logic       rst_n        = 1'b0;
  logic       cfg_rst_n    = 1'b0;
  logic [9:0] scan_in      = '0;
  wire  [9:0] scan_out;
  wire        dl_valid;
  wire [31:0] dl_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire        cfg_irq;

  always #(SHIFT_PERIOD / 2.0) tester_clock = ~tester_clock;

  chn_top dut (
    .clk       (tester_clock),
    .rst_n     (rst_n),
    .adc_valid (1'b0),
    .adc_sol   (1'b0),
    .adc_i     (12'd0),
    .adc_q     (12'd0),
    .dl_valid  (dl_valid),
    .dl_ready  (1'b0),
    .dl_data   (dl_data),
    .cfg_clk   (tester_clock),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_irq   (cfg_irq),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift patterns
  // ---------------------------------------------------------------------------
  // Each chain gets a single one followed by zeros, then random bits, each
  // part longer than the longest chain. The generator is written out so that
  // every simulator draws the same bits.
  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  bit pattern [CHAINS][$];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      pattern[chain].delete();
      pattern[chain].push_back(1'b1);
      for (int bit_index = 1; bit_index < longest + MARGIN; bit_index++) begin
        pattern[chain].push_back(1'b0);
      end
      for (int bit_index = 0; bit_index < longest + MARGIN; bit_index++) begin
        state = next_random(state);
        pattern[chain].push_back(state[31]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset, shift and compare
  // ---------------------------------------------------------------------------
  int  compared   [CHAINS];
  int  wrong      [CHAINS];
  int  first_one  [CHAINS];
  bit  reset_zero [CHAINS];

  initial begin
    int shifts;
    #1;
    make_patterns();
    shifts = 2 * (longest + MARGIN) + longest;

    // Reset with the synchronizers bypassed
    repeat (3) @(negedge tester_clock);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // Sample at each falling edge and drive the bit for the next rising edge
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        int   position;
        observed = scan_out[chain] ^ chain_invert[chain];
        position = shift - chain_length[chain];
        if (shift == 0) begin
          reset_zero[chain] = (scan_out[chain] === tail_invert[chain]);
          first_one[chain]  = -1;
        end else if (observed === 1'b1 && first_one[chain] < 0) begin
          first_one[chain] = shift;
        end
        if (chain_length[chain] > 0 && position >= 0 && position < pattern[chain].size()) begin
          compared[chain]++;
          if (observed !== pattern[chain][position]) begin
            wrong[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (shift < pattern[chain].size()) ? pattern[chain][shift] : 1'b0;
      end
      @(negedge tester_clock);
    end

    // One line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string detail;
      string arrival;
      bit    passed;
      passed = chain_length[chain] > 0
            && compared[chain] == pattern[chain].size()
            && wrong[chain] == 0
            && first_one[chain] == chain_length[chain]
            && reset_zero[chain];
      if (chain_length[chain] == 0) begin
        detail = "no length from the netlist";
      end else if (!reset_zero[chain]) begin
        detail = "scan_out is not 0 after reset";
      end else begin
        detail = $sformatf("%0d of %0d bits wrong", wrong[chain], compared[chain]);
      end
      verdict = passed ? "PASS" : "FAIL";
      arrival = first_one[chain] < 0 ? "no one out"
                                     : $sformatf("first one out after %0d shifts", first_one[chain]);
      $display("%s chain %0d    %4d flip-flops, %s, %s",
               verdict, chain, chain_length[chain], arrival, detail);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #(SHIFT_PERIOD * 20000.0);
    $fatal(1, "FAIL watchdog    the shift test did not end");
  end

endmodule
