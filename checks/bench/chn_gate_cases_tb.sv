// ============================================================================
// chn_gate_cases_tb.sv  Directed clock gate cases for the bound checks
// ============================================================================

`timescale 1ns / 1ps

module chn_gate_cases_tb;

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

  always #3.9215 clk = ~clk;
  always #10.0 cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] noise();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr * 32'h9e37_79b9;
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    cfg_addr  = address;
    cfg_we    = 1'b1;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    wait (cfg_ack);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    wait (!cfg_ack);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      adc_valid = 1'b0;
      adc_sol   = 1'b0;
      {adc_i, adc_q} = 24'(noise());
    end
  endtask

  // The first sample carries the start of line unless stray is set
  task automatic send(int samples, bit stray = 1'b0);
    for (int sample = 0; sample < samples; sample++) begin
      logic [31:0] word;
      @(negedge clk);
      word      = noise();
      adc_valid = 1'b1;
      adc_sol   = (sample == 0) && !stray;
      adc_i     = word[11:0];
      adc_q     = word[27:16];
    end
  endtask

  task automatic write_coefficients(logic [14:0] salt);
    for (int word = 0; word < 32; word++) begin
      logic [31:0] value = noise();
      write_register(8'h20 + 8'(word), {1'b0, value[30:16] ^ salt, 1'b0, value[14:0]});
    end
  endtask

  // Both replica sets, so that every coefficient load reads written words
  task automatic write_replica();
    write_register(8'h18, 32'd0);
    for (int word = 0; word < 160; word++) begin
      write_register(8'h19, noise() & 32'h7f7f_7f7f);
    end
  endtask

  task automatic configure();
    write_register(8'h02, 32'd256);
    write_register(8'h06, 32'd3);
    write_coefficients('0);
    write_register(8'h01, 32'd1);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    #2 rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    write_replica();
    configure();

    // First line and a long gap
    send(256);
    idle(3000);

    // Coefficient write with the gate closed, then a line that uses it
    write_coefficients(15'h5a5a);
    idle(20);
    send(256);
    idle(3000);

    // Gaps from 0 to 40 cycles, across the hold count's last edge
    for (int gap = 0; gap <= 40; gap++) begin
      send(256);
      idle(gap);
      send(256);
      idle(700);
    end

    // Short lines cut by a kept, an ignored and a dropped start
    send(100);
    send(256);
    idle(1500);
    send(100);
    idle(5);
    write_register(8'h01, 32'd0);
    send(50);
    idle(200);
    write_register(8'h01, 32'd1);
    idle(1000);
    send(120);
    idle(2000);
    send(256);
    idle(2000);

    // Stray samples with the gate closed
    send(5, 1'b1);
    idle(50);
    send(1, 1'b1);
    idle(1000);

    // Coefficient write in the middle of a line
    fork
      begin
        send(256);
        idle(1500);
      end
      begin
        repeat (60) @(negedge clk);
        write_register(8'h25, 32'h1234_4321);
      end
    join
    idle(500);

    // Register port reset with the gate closed, and in the middle of a line
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    send(256);
    idle(1500);
    fork
      begin
        send(256);
        idle(1500);
      end
      begin
        repeat (40) @(negedge clk);
        cfg_rst_n = 1'b0;
        #33 cfg_rst_n = 1'b1;
      end
    join

    // Core reset with the gate closed, in the middle of a line, and during
    // the FFT drain with a sample in the first cycle after the release
    @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    send(256);
    idle(300);
    configure();
    send(256);
    idle(1500);
    fork
      begin
        send(256);
        idle(100);
      end
      begin
        repeat (90) @(negedge clk);
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    idle(300);
    configure();
    send(256);
    idle(1500);
    send(256);
    idle(12);
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    send(256);
    idle(200);
    configure();
    send(256);
    idle(1500);

    // Scan shift and capture with the gate closed
    test_mode = 1'b1;
    scan_en   = 1'b1;
    idle(64);
    scan_en = 1'b0;
    idle(1);
    scan_en = 1'b1;
    idle(8);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    idle(20);
    send(256);
    idle(1500);

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
