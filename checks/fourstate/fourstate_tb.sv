// ============================================================================
// fourstate_tb.sv  Known control outputs after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD     = 7.843;
  localparam real CFG_CLK_PERIOD = 20.0;
  localparam real CFG_CLK_OFFSET = 3.1;
  localparam int  ACTED_EDGES    = 3;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  ACK_TIMEOUT    = 100;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_LINE_LEN   = 8'h02;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h09;
  localparam logic [31:0] CFG_ERROR      = 32'h0000_0010;

  string view;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic        clk     = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        adc_valid;
  logic        adc_sol;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic        dl_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [7:0]  id_version;
  logic [31:0] cfg_wdata;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  wire         dl_valid;
  wire  [31:0] dl_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  wire  [9:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(CFG_CLK_OFFSET);
    forever #(CFG_CLK_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  chn_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_valid (adc_valid),
    .adc_sol   (adc_sol),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .dl_valid  (dl_valid),
    .dl_ready  (dl_ready),
    .dl_data   (dl_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_irq   (cfg_irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  // Each output is sampled at the falling edge of its clock once its reset
  // has acted. Data inputs stay unknown whenever no valid or request
  // qualifies them, so that an output that depends on them shows it.
  bit  core_acted;
  bit  cfg_acted;
  bit  running = 1'b1;

  typedef struct {
    string       name;
    int          samples;
    int          unknown;
    real         first;
    logic [31:0] bits;
  } tally_t;

  tally_t tally [6];

  function automatic void count(int index, logic [31:0] value);
    logic [31:0] bits = '0;
    for (int position = 0; position < 32; position++) begin
      bits[position] = $isunknown(value[position]);
    end
    tally[index].samples++;
    if (bits != 0) begin
      if (tally[index].unknown == 0) begin
        tally[index].first = $realtime;
      end
      tally[index].unknown++;
      tally[index].bits |= bits;
    end
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  initial begin
    foreach (tally[index]) begin
      tally[index].bits = '0;
    end
    tally[0].name = "dl_valid";
    tally[1].name = "dl_data";
    tally[2].name = "scan_out";
    tally[3].name = "cfg_ack";
    tally[4].name = "cfg_irq";
    tally[5].name = "cfg_rdata";
  end

  always @(negedge clk) begin
    if (running && core_acted) begin
      count(0, 32'(dl_valid));
      if (dl_valid === 1'b0) begin
        count(1, dl_data);
      end
      if (cfg_acted) begin
        count(2, 32'(scan_out));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (running && cfg_acted) begin
      count(3, 32'(cfg_ack));
      count(4, 32'(cfg_irq));
      count(5, cfg_rdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  int    accesses;
  int    access_errors;
  string access_notes;

  task automatic note(string text);
    access_errors++;
    if (access_notes.len() < 200) begin
      access_notes = {access_notes, (access_notes.len() ? "; " : ""), text};
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    accesses++;
    @(negedge cfg_clk);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = write ? data : 'x;
    cfg_req   = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      note($sformatf("no acknowledge at address 0x%02h", address));
    end
    cfg_req   = 1'b0;
    cfg_we    = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      note($sformatf("acknowledge held at address 0x%02h", address));
    end
  endtask

  task automatic wait_irq(input logic level);
    int waited = 0;
    while (cfg_irq !== level && waited < 20) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_irq !== level) begin
      note($sformatf("cfg_irq not %0d", level));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] read_data;
    if (!$value$plusargs("view=%s", view)) begin
      view = "design";
    end
    // The register version that ID must read, 1 unless given
    if (!$value$plusargs("id_version=%d", id_version)) begin
      id_version = 8'd2;
    end

    // Everything unknown, with the clocks running. The design's own
    // assertions are held off until the resets have acted, because their
    // disable conditions are unknown before that.
    $assertoff(0, dut);
    {rst_n, cfg_rst_n, test_mode, scan_en} = 'x;
    {adc_valid, adc_sol, adc_i, adc_q, dl_ready} = 'x;
    {cfg_req, cfg_we, cfg_addr, cfg_wdata, scan_in} = 'x;
    #30;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    adc_valid = 1'b0;
    cfg_req   = 1'b0;

    // Both resets, overlapping, released away from the clock edges
    #10 rst_n = 1'b0;
    #10 cfg_rst_n = 1'b0;
    fork
      begin
        repeat (ACTED_EDGES) @(posedge clk);
        core_acted = 1'b1;
      end
      begin
        repeat (ACTED_EDGES) @(posedge cfg_clk);
        cfg_acted = 1'b1;
      end
    join
    $asserton(0, dut);
    #(CLK_PERIOD * 8 + 2.5) rst_n = 1'b1;
    #(CFG_CLK_PERIOD * 4 + 2.7) cfg_rst_n = 1'b1;

    // Idle with a random downlink
    fork
      begin
        repeat (IDLE_CYCLES) begin
          @(negedge clk);
          dl_ready = $urandom_range(1);
        end
      end
    join_none
    repeat (IDLE_CYCLES) @(negedge clk);

    // A short register access that raises and clears CFG_ERROR
    access(1'b1, ADDR_IRQ_ENABLE, CFG_ERROR, read_data);
    access(1'b0, ADDR_ID, '0, read_data);
    if (read_data[31:16] !== 16'h4348 || read_data[7:0] !== id_version) begin
      note($sformatf("ID read 0x%08h", read_data));
    end
    access(1'b1, ADDR_LINE_LEN, 32'd100, read_data);
    wait_irq(1'b1);
    access(1'b0, ADDR_STATUS, '0, read_data);
    if (read_data !== CFG_ERROR) begin
      note($sformatf("STATUS read 0x%08h", read_data));
    end
    access(1'b1, ADDR_STATUS, CFG_ERROR, read_data);
    wait_irq(1'b0);
    access(1'b0, ADDR_LINE_LEN, '0, read_data);
    if (read_data !== 32'd12288) begin
      note($sformatf("LINE_LEN read 0x%08h", read_data));
    end

    repeat (100) @(negedge clk);
    running = 1'b0;

    // One line a check
    foreach (tally[index]) begin
      string label;
      label = {pad(view, 6), " ", pad(tally[index].name, 10), " "};
      if (tally[index].unknown > 0) begin
        $display("FAIL %s%0d of %0d cycles unknown, first at %.1f ns, bits 0x%0h", label,
                 tally[index].unknown, tally[index].samples, tally[index].first, tally[index].bits);
      end else if (tally[index].samples == 0) begin
        $display("FAIL %snever sampled", label);
      end else begin
        $display("PASS %s%0d cycles, none unknown", label, tally[index].samples);
      end
    end
    if (access_errors == 0) begin
      $display("PASS %s%0d accesses, read data and cfg_irq as expected",
               {pad(view, 6), " ", pad("register", 10), " "}, accesses);
    end else begin
      $display("FAIL %s%s", {pad(view, 6), " ", pad("register", 10), " "}, access_notes);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #100us;
    $fatal(1, "FAIL %s watchdog   the sequence did not end", pad(view, 6));
  end

endmodule
