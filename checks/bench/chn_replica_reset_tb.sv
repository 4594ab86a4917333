// ============================================================================
// chn_replica_reset_tb.sv  Core resets during replica writes and loads
// ============================================================================

`timescale 1ns / 1ps

module chn_replica_reset_tb;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        adc_valid = 1'b0;
  logic        adc_sol   = 1'b0;
  logic [11:0] adc_i     = '0;
  logic [11:0] adc_q     = '0;
  logic        dl_valid;
  logic        dl_ready  = 1'b1;
  logic [31:0] dl_data;
  logic        cfg_clk   = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [9:0]  scan_in   = '0;
  logic [9:0]  scan_out;

  chn_top dut (.*);

  real period = 7.843;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  always #10.0 cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam int OFFSETS      = 8;
  localparam int WRITE_STEPS  = 64;
  localparam int LOAD_STEPS   = 40;
  localparam int SPARE_FIRST  = 160;
  localparam int LOAD_WORDS   = 5;

  logic [31:0] lfsr = 32'h2468_ace1;
  logic [31:0] store [256];
  logic [31:0] written [256];

  function automatic logic [31:0] noise();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr * 32'h9e37_79b9;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, message);
  endtask

  // A request that a core reset meets is served again after it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_addr  = address;
    cfg_we    = write;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    wait (cfg_ack);
    @(negedge cfg_clk);
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    wait (!cfg_ack);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic configure();
    write_register(8'h02, 32'd256);
    for (int word = 0; word < 32; word++)
      write_register(8'h20 + 8'(word), 32'h0100_0100 << (word % 4));
    write_register(8'h01, 32'd1);
  endtask

  task automatic send(int samples);
    for (int sample = 0; sample < samples; sample++) begin
      logic [31:0] word;
      @(negedge clk);
      word      = noise();
      adc_valid = 1'b1;
      adc_sol   = sample == 0;
      adc_i     = word[11:0];
      adc_q     = word[27:16];
    end
    @(negedge clk);
    adc_valid = 1'b0;
    adc_sol   = 1'b0;
  endtask

  // The reset falls offset ns after the clk edge that set the store's pins
  // up for the wanted access, so it lands inside that access's cycle
  function automatic bit store_writing();
    return dut.u_replica.u_store.u_sram.A_MEN === 1'b1 && dut.u_replica.u_store.u_sram.A_WEN === 1'b1;
  endfunction

  function automatic bit store_loading();
    return dut.u_replica.u_store.u_sram.A_MEN === 1'b1 && dut.u_replica.u_store.u_sram.A_REN === 1'b1
           && dut.u_replica.op_1.load === 1'b1;
  endfunction

  // The interface asks for rst_n low for at least 40 ns
  task automatic pulse_reset();
    rst_n = 1'b0;
    #45.0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic reset_in_write(real offset);
    int waited = 0;
    forever begin
      @(posedge clk);
      #(offset);
      if (store_writing())
        break;
      if (++waited > 2000)
        fail("no replica store write began within 2,000 cycles of the request");
    end
    pulse_reset();
  endtask

  task automatic reset_in_load(real offset, int skip);
    int waited = 0;
    int seen = 0;
    forever begin
      @(posedge clk);
      #(offset);
      if (store_loading()) begin
        if (seen == skip)
          break;
        seen++;
      end
      if (++waited > 2000)
        fail("no coefficient load reached the replica store within 2,000 cycles of the start of line");
    end
    pulse_reset();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    logic [31:0] value;
    int renewed = 0;

    #2 rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Every store word known
    write_register(8'h18, 32'd0);
    for (int word = 0; word < 256; word++) begin
      store[word] = noise() & 32'h7f7f_7f7f;
      written[word] = store[word];
      write_register(8'h19, store[word]);
    end

    // Core resets inside REPLICA_DATA writes to the words beyond both sets.
    // The write is served again at word 0 after the reset.
    for (int step = 0; step < WRITE_STEPS; step++) begin
      logic [7:0] address = 8'(SPARE_FIRST + step);
      real offset = period * (step % OFFSETS + 0.5) / OFFSETS;
      written[address] = noise() & 32'h7f7f_7f7f;
      write_register(8'h18, 32'(address));
      fork
        write_register(8'h19, written[address]);
        reset_in_write(offset);
      join
    end

    // Core resets inside coefficient loads, at the first to fifth word of the
    // first load of a line
    for (int step = 0; step < LOAD_STEPS; step++) begin
      real offset = period * (step % OFFSETS + 0.5) / OFFSETS;
      configure();
      fork
        send(256);
        reset_in_load(offset, step / OFFSETS % LOAD_WORDS);
      join
      repeat (20) @(negedge clk);
    end

    // The store kept its words: each word written under a reset holds the
    // old or the new word, and every other word is as written. Word 0 took
    // the writes that were served again.
    write_register(8'h18, 32'd1);
    for (int word = 1; word < 256; word++) begin
      access(1'b0, 8'h19, '0, value);
      if (value !== written[word] && value !== store[word])
        fail($sformatf("replica word %02x reads %08x, written %08x over %08x", word, value, written[word],
                       store[word]));
      if (value !== store[word])
        renewed++;
    end
    $display("replica store: %0d writes and %0d loads met by a core reset, %0d of the writes took effect",
             WRITE_STEPS, LOAD_STEPS, renewed);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
  end

endmodule
