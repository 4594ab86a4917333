// ============================================================================
// chn_tb.sv  Hintonia-CHN self-checking top-level testbench
// ============================================================================

module chn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chn_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        adc_valid = 1'b0;
  logic        adc_sol   = 1'b0;
  logic [11:0] adc_i     = '0;
  logic [11:0] adc_q     = '0;
  wire         dl_valid;
  logic        dl_ready  = 1'b0;
  wire  [31:0] dl_data;
  logic        cfg_clk   = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [9:0]  scan_in   = '0;
  wire  [9:0]  scan_out;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    clk_period = 7.843;
  longint cycle      = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.843;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The high phase is 7 ps longer than the low phase, so that the phase of
  // cfg_clk against clk keeps drifting whatever period clk is given.
  initial begin
    #3.3;
    forever begin
      #10.0 cfg_clk = 1'b1;
      #10.007 cfg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  run_name = "none";
  longint watchdog_cycles = 0;

  bit failed = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d run %s: %s", cycle, run_name, message);
    failed = 1;
    $finish;
  endtask

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));

  // Pseudo-random source that gate runs cannot reseed
  int unsigned noise_state = 32'h2545_F491;

  function automatic int unsigned noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Run options
  bit random_ready = 0;
  bit idle_noise = 0;
  bit full_blocks_only = 0;
  bit drained_before_sol = 0;

  // ==========================================================================
  // Register shadow
  // ==========================================================================
  logic [31:0] shadow [256];
  logic [31:0] replica_shadow [256];
  bit          replica_known [256];
  int          taps = 0;
  logic [31:0] id_value = '0;

  task automatic shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(a[7:0]);
  endtask

  function automatic bit legal_write(logic [7:0] address, logic [31:0] data);
    if (address == ADDR_LINE_LEN)
      return data[13:0] >= 256 && data[13:0] <= LINE_LEN_RESET && data[7:0] == 0;
    if (address == ADDR_QUANT)
      return data[2:0] >= 2 && data[2:0] <= 6;
    return 1;
  endfunction

  task automatic note_write(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_CTRL, ADDR_LINE_LEN, ADDR_RSET, ADDR_RSHIFT, ADDR_QUANT, ADDR_CHAN_SHIFT,
      ADDR_IRQ_ENABLE, ADDR_REPLICA_ADDR:
        if (legal_write(address, data))
          shadow[address] = data & field_mask(address);
      ADDR_REPLICA_DATA: begin
        replica_shadow[shadow[ADDR_REPLICA_ADDR][7:0]] = data;
        replica_known[shadow[ADDR_REPLICA_ADDR][7:0]] = 1;
        shadow[ADDR_REPLICA_ADDR] = (shadow[ADDR_REPLICA_ADDR] + 1) & 32'hFF;
      end
      default:
        if (address >= ADDR_COEF_FIRST && address < 8'h40)
          shadow[address] = data;
    endcase
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  localparam int SAMPLE_MAX = 1 << 18;
  localparam int WORD_MAX   = 1 << 17;
  localparam int LINE_MAX   = 1024;
  localparam int REG_MAX    = 1024;

  logic [24:0] sample_mem [SAMPLE_MAX];
  logic [32:0] word_mem   [WORD_MAX];
  logic [79:0] line_mem   [LINE_MAX];
  logic [39:0] reg_mem    [REG_MAX];
  logic [32:0] count_mem  [8];

  line_entry_t lines [$];
  int          line_offset [$];
  int          line_epoch [$];
  int          line_number [$];
  longint      line_first [$];
  longint      line_last [$];
  int          epoch_group [$];
  int          reg_count = 0;
  int          replica_words = 0;

  chn_scoreboard sb = new();

  function automatic string case_file(string name);
    return {"tests/cases/", run_name, "/", name};
  endfunction

  task automatic require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  function automatic bit candidate(line_entry_t entry);
    return !entry.no_sol && !entry.unconfigured && !entry.disabled;
  endfunction

  task automatic load_case();
    int samples = 0;
    int words = 0;
    int epoch = 0;
    int numbers = 0;
    int groups = 0;
    bit has_candidate [$];
    string message;

    foreach (sample_mem[i]) sample_mem[i] = 25'h100_0000;
    foreach (word_mem[i]) word_mem[i] = 33'h1_0000_0000;
    foreach (line_mem[i]) line_mem[i] = '0;
    foreach (reg_mem[i]) reg_mem[i] = '0;
    foreach (count_mem[i]) count_mem[i] = 33'h1_0000_0000;
    foreach (replica_shadow[i]) replica_shadow[i] = '0;
    foreach (replica_known[i]) replica_known[i] = 0;

    require_file(case_file("regs.hex"));
    require_file(case_file("lines.hex"));
    require_file(case_file("samples.hex"));
    require_file(case_file("expected.hex"));
    require_file(case_file("counts.hex"));
    $readmemh(case_file("regs.hex"), reg_mem);
    $readmemh(case_file("lines.hex"), line_mem);
    $readmemh(case_file("samples.hex"), sample_mem);
    $readmemh(case_file("expected.hex"), word_mem);
    $readmemh(case_file("counts.hex"), count_mem);

    // Register writes up to the end entry
    reg_count = -1;
    replica_words = 0;
    for (int i = 0; i < REG_MAX; i++) begin
      if (reg_mem[i][39:32] == ADDR_END) begin
        reg_count = i;
        break;
      end
      if (reg_mem[i][39:32] == ADDR_REPLICA_DATA)
        replica_words++;
    end
    if (reg_count < 0)
      fail("regs.hex has no end entry FF00000000");

    // Lines up to the all-ones entry
    has_candidate.push_back(0);
    for (int i = 0; i < LINE_MAX; i++) begin
      line_entry_t entry;
      if (&line_mem[i])
        break;
      if (i == LINE_MAX - 1)
        fail("lines.hex has no all-ones end entry");
      entry = decode_line(line_mem[i]);
      if (entry.reset_before) begin
        epoch++;
        numbers = 0;
        has_candidate.push_back(0);
      end
      if (entry.unconfigured && !entry.reset_before)
        fail($sformatf("lines.hex line %0d is unconfigured without a core reset", i));
      lines.push_back(entry);
      line_offset.push_back(samples);
      line_epoch.push_back(epoch);
      line_number.push_back(candidate(entry) ? numbers % 256 : -1);
      line_first.push_back(-1);
      line_last.push_back(-1);
      if (candidate(entry)) begin
        numbers++;
        has_candidate[epoch] = 1;
      end
      samples += entry.count;
    end

    // Samples, exactly as many as the lines use
    if (samples > SAMPLE_MAX - 1)
      fail($sformatf("lines.hex uses %0d samples, more than the testbench holds", samples));
    if ((samples > 0 && sample_mem[samples - 1][24]) || !sample_mem[samples][24])
      fail($sformatf("samples.hex does not hold exactly the %0d samples that lines.hex uses", samples));

    // Expected words
    while (words < WORD_MAX && !word_mem[words][32]) begin
      sb.words.push_back(word_mem[words][31:0]);
      words++;
    end
    if (words == WORD_MAX)
      fail("expected.hex is larger than the testbench holds");
    message = sb.build();
    if (message != "")
      fail(message);

    for (int i = 0; i < 7; i++)
      if (count_mem[i][32])
        fail("counts.hex holds fewer than seven entries");
    if (!count_mem[7][32])
      fail("counts.hex holds more than seven entries");

    // Each stretch between core resets that sends a line maps to one group
    foreach (has_candidate[e]) begin
      epoch_group.push_back(has_candidate[e] ? groups : -1);
      if (has_candidate[e])
        groups++;
    end
    if (groups != sb.group_count && sb.group_count > 0)
      fail($sformatf("expected.hex holds %0d runs of line numbers, lines.hex %0d stretches with lines",
                     sb.group_count, groups));

    $display("case %s: %0d lines, %0d samples, %0d expected words in %0d blocks, %0d register writes",
             run_name, lines.size(), samples, words, sb.block_start.size(), reg_count);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit     output_checks = 0;
  bit     port_checks = 0;
  int     posedges_since_release = 0;
  real    core_reset_fall = -1.0;
  real    port_reset_fall = -1.0;
  int     core_resets = 0;
  int     port_resets = 0;
  bit     sink_reset = 0;
  int     epoch = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      posedges_since_release <= 0;
    else if (posedges_since_release < 1000)
      posedges_since_release <= posedges_since_release + 1;

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    core_resets++;
    sink_reset = 1;
    shadow_reset();
  end

  always @(negedge cfg_rst_n) begin
    port_reset_fall = $realtime;
    port_resets++;
  end

  function automatic bit in_core_reset();
    return !rst_n && $realtime - core_reset_fall >= 1.0;
  endfunction

  // dl_valid stays 0 up to the first cycle after the core leaves reset
  function automatic bit quiet_cycle();
    return in_core_reset() || (rst_n && posedges_since_release <= 2);
  endfunction

  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    output_checks = 1;
    port_checks = 1;
    repeat (3) @(negedge clk);
    #1.7 cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Returns after the second rising edge, so that the caller's next input is
  // taken at the first edge after the core leaves reset. A start of line is
  // offered at both edges of the release, which the core must not take while
  // its reset is still held by the synchronizer.
  // The reset falls 1 ns after the falling edge, never at it, because the
  // output checks sample at that edge and would race with the reset.
  task automatic pulse_core_reset(int low_cycles);
    @(negedge clk);
    drive_idle();
    #1.0;
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    adc_valid = 1'b1;
    adc_sol = 1'b1;
    adc_i = 12'h7ff;
    adc_q = 12'h800;
    @(posedge clk);
    @(posedge clk);
    #1.0;
    drive_idle();
  endtask

  task automatic pulse_port_reset(real width);
    cfg_rst_n = 1'b0;
    #(width);
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  localparam int ACK_TIMEOUT = 400;

  semaphore    port_lock = new(1);
  event        request_raised;
  bit          request_open = 0;
  logic [7:0]  request_address = '0;
  int          ack_rises = 0;
  longint      ack_rise_total = 0;
  real         ack_rise_time = 0.0;
  real         request_time = 0.0;
  real         ack_latency_low = 1.0e9;
  real         ack_latency_high = 0.0;
  logic [31:0] ack_rdata = '0;
  int          port_resets_at_request = 0;
  int          accesses = 0;

  always @(posedge cfg_ack) begin
    if (port_checks) begin
      if (!request_open)
        fail($sformatf("cfg_ack rose with no request open (last address %02x)", request_address));
      if (ack_rises > 0)
        fail($sformatf("cfg_ack rose twice for one request to %02x", request_address));
    end
    ack_rises++;
    ack_rise_total++;
    ack_rise_time = $realtime;
    #0.001;
    ack_rdata = cfg_rdata;
  end

  // One four-phase access. A register port reset before the acknowledge
  // abandons it, as software would; a core reset only delays it.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit abandoned);
    int waited;
    port_lock.get(1);
    wait (cfg_rst_n);
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      if (++waited > ACK_TIMEOUT)
        fail("cfg_ack still high before a new request");
    end

    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = write ? data : noise();
    ack_rises = 0;
    ack_rise_time = -1.0;
    ack_rdata = 'x;
    request_address = address;
    port_resets_at_request = port_resets;
    request_open = 1;
    request_time = $realtime;
    cfg_req = 1'b1;
    -> request_raised;
    accesses++;

    abandoned = 0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (ack_rises > 0)
        break;
      if (port_resets != port_resets_at_request) begin
        abandoned = 1;
        break;
      end
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles for a %s of %02x", ACK_TIMEOUT,
                       write ? "write" : "read", address));
    end
    rdata = ack_rdata;
    cfg_req = 1'b0;
    if (!abandoned && core_reset_fall < request_time && port_reset_fall < request_time) begin
      ack_latency_low = ack_rise_time - request_time < ack_latency_low ? ack_rise_time - request_time : ack_latency_low;
      ack_latency_high = ack_rise_time - request_time > ack_latency_high ? ack_rise_time - request_time
                         : ack_latency_high;
    end

    if (!abandoned) begin
      waited = 0;
      while (cfg_ack) begin
        @(negedge cfg_clk);
        if (++waited > ACK_TIMEOUT)
          fail($sformatf("cfg_ack stayed high after cfg_req fell, address %02x", address));
      end
      if (write && rdata != 0 && port_resets == port_resets_at_request)
        fail($sformatf("cfg_rdata %08x with the acknowledge of a write to %02x", rdata, address));
    end
    request_open = 0;
    port_lock.put(1);
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit abandoned;
    logic [31:0] pointer = shadow[ADDR_REPLICA_ADDR];
    forever begin
      port_access(1, address, data, rdata, abandoned);
      if (!abandoned)
        break;
      wait (cfg_rst_n);
      if (address == ADDR_REPLICA_DATA) begin
        do port_access(1, ADDR_REPLICA_ADDR, pointer, rdata, abandoned);
        while (abandoned);
      end
    end
    note_write(address, data);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    bit abandoned;
    logic [31:0] pointer = shadow[ADDR_REPLICA_ADDR];
    forever begin
      port_access(0, address, 0, data, abandoned);
      if (!abandoned)
        break;
      wait (cfg_rst_n);
      if (address == ADDR_REPLICA_DATA) begin
        logic [31:0] ignored;
        do port_access(1, ADDR_REPLICA_ADDR, pointer, ignored, abandoned);
        while (abandoned);
      end
    end
    if (address == ADDR_REPLICA_DATA)
      shadow[ADDR_REPLICA_ADDR] = (shadow[ADDR_REPLICA_ADDR] + 1) & 32'hFF;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, string context_text);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & field_mask(address)) != (want & field_mask(address)))
      fail($sformatf("%s: register %02x reads %08x, expected %08x", context_text, address, value, want));
  endtask

  task automatic expect_irq(bit want, string context_text);
    repeat (4) @(negedge cfg_clk);
    if (cfg_irq !== want)
      fail($sformatf("%s: cfg_irq is %b, expected %b", context_text, cfg_irq, want));
  endtask

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  logic [31:0] last_rdata = '0;
  bit          last_ack = 0;
  longint      last_rise_total = 0;
  int          last_port_resets = 0;

  // Either reset may clear cfg_ack through a synchronizer a few cycles late
  function automatic bit recent_reset();
    return !rst_n || !cfg_rst_n || $realtime - core_reset_fall < 150.0 || $realtime - port_reset_fall < 150.0;
  endfunction

  always @(negedge cfg_clk) begin
    if (port_checks) begin
      if ($isunknown({cfg_ack, cfg_rdata, cfg_irq}))
        fail($sformatf("unknown value on the register port: ack %b rdata %h irq %b", cfg_ack, cfg_rdata, cfg_irq));
      if (!cfg_rst_n && $realtime - port_reset_fall >= 1.0 && (cfg_ack || cfg_rdata != 0 || cfg_irq))
        fail($sformatf("register port reset, but ack %b rdata %08x irq %b", cfg_ack, cfg_rdata, cfg_irq));
      if (cfg_rdata != last_rdata && ack_rise_total == last_rise_total && port_resets == last_port_resets)
        fail($sformatf("cfg_rdata changed from %08x to %08x without an acknowledge", last_rdata, cfg_rdata));
      if (last_ack && !cfg_ack && cfg_req && !recent_reset())
        fail($sformatf("cfg_ack fell while cfg_req was still high, address %02x", request_address));
    end
    last_rdata = cfg_rdata;
    last_ack = cfg_ack;
    last_rise_total = ack_rise_total;
    last_port_resets = port_resets;
  end

  // ==========================================================================
  // Downlink sink
  // ==========================================================================
  bit          stall = 0;
  int          ready_mode = 0;
  int          ready_mode_left = 0;
  int          ready_run_left = 0;
  bit          held = 0;
  logic [31:0] held_data = '0;
  logic [31:0] block_words [$];
  int          block_size = 0;
  longint      words_received = 0;

  // Random ready in stretches of three kinds: even odds, single-cycle
  // pulses with 1 to 3 low cycles between, single-cycle drops likewise.
  function automatic bit next_ready();
    if (stall)
      return 0;
    if (!random_ready)
      return 1;
    if (ready_mode_left == 0) begin
      ready_mode = noise() % 3;
      ready_mode_left = 100 + noise() % 400;
      ready_run_left = 0;
    end
    ready_mode_left--;
    case (ready_mode)
      0: return noise() % 2;
      1: begin
        if (ready_run_left == 0) begin
          ready_run_left = 1 + noise() % 3;
          return 1;
        end
        ready_run_left--;
        return 0;
      end
      default: begin
        if (ready_run_left == 0) begin
          ready_run_left = 1 + noise() % 3;
          return 0;
        end
        ready_run_left--;
        return 1;
      end
    endcase
  endfunction

  task automatic take_word(logic [31:0] word);
    words_received++;
    if (block_words.size() == 0) begin
      int width = header_width(word);
      if (width < 2 || width > 6)
        fail($sformatf("header %08x has WIDTH %0d", word, width));
      if (word[7:6] != 0)
        fail($sformatf("header %08x has reserved bits set", word));
      block_size = 1 + 2 * width;
    end
    block_words.push_back(word);
    if (block_words.size() == block_size) begin
      int group = epoch_group[epoch];
      string message;
      if (group < 0)
        fail($sformatf("block %s arrived, but no line since the last core reset is expected to give one",
                       describe(block_words[0])));
      if (full_blocks_only && header_stored(block_words[0]) != 32)
        fail($sformatf("%s holds %0d stored samples, not 32", describe(block_words[0]),
                       header_stored(block_words[0])));
      message = sb.check(group, block_words, cycle + 1);
      if (message != "")
        fail(message);
      block_words.delete();
    end
  endtask

  // Outputs are sampled and dl_ready is driven at the falling edge, so a word
  // moves at the next rising edge exactly when both are 1 here.
  always @(negedge clk) begin
    bit ready;
    if (output_checks) begin
      if ($isunknown({dl_valid, dl_data, scan_out}))
        fail($sformatf("unknown output: dl_valid %b dl_data %h scan_out %b", dl_valid, dl_data, scan_out));
      if (quiet_cycle() && dl_valid)
        fail("dl_valid is 1 during or right after a core reset");
      if (in_core_reset() && scan_out != 0)
        fail($sformatf("scan_out is %b during a core reset", scan_out));
    end
    if (sink_reset || !rst_n) begin
      block_words.delete();
      held = 0;
      if (rst_n)
        sink_reset = 0;
      dl_ready = next_ready();
    end else begin
      if (output_checks) begin
        if (!dl_valid && dl_data != 0)
          fail($sformatf("dl_data %08x while dl_valid is 0", dl_data));
        if (held && (!dl_valid || dl_data != held_data))
          fail($sformatf("dl_valid %b dl_data %08x after a stalled word %08x", dl_valid, dl_data, held_data));
      end
      ready = next_ready();
      dl_ready = ready;
      held = dl_valid && !ready;
      held_data = dl_data;
      if (dl_valid && ready)
        take_word(dl_data);
    end
  end

  // ==========================================================================
  // Input driver
  // ==========================================================================
  bit settings_busy = 0;
  int candidates_sent = 0;

  always @(negedge clk)
    if (idle_noise)
      scan_in = noise() % 1024;

  task automatic drive_idle();
    adc_valid = 1'b0;
    if (idle_noise) begin
      int unsigned value = noise();
      adc_sol = value[31];
      adc_i = value[11:0];
      adc_q = value[23:12];
    end else begin
      adc_sol = 1'b0;
      adc_i = '0;
      adc_q = '0;
    end
  endtask

  task automatic write_registers();
    for (int i = 0; i < reg_count; i++)
      cfg_write(reg_mem[i][39:32], reg_mem[i][31:0]);
  endtask

  task automatic write_setting(logic [7:0] address, int value);
    if (shadow[address] != value)
      cfg_write(address, value);
  endtask

  task automatic write_settings(line_entry_t entry);
    write_setting(ADDR_LINE_LEN, entry.length);
    write_setting(ADDR_RSET, entry.replica_set);
    write_setting(ADDR_RSHIFT, entry.rshift);
    write_setting(ADDR_QUANT, entry.gain << 4 | entry.budget);
    write_setting(ADDR_CHAN_SHIFT, entry.chan_shift);
    write_setting(ADDR_CTRL, !entry.disabled);
  endtask

  // The next line's settings go out while this line runs. They apply from the
  // next start of line, which waits for them.
  task automatic fork_settings(int next);
    if (next >= lines.size() || lines[next].reset_before || lines[next - 1].unconfigured)
      return;
    settings_busy = 1;
    fork
      automatic line_entry_t entry = lines[next];
      begin
        write_settings(entry);
        settings_busy = 0;
      end
    join_none
  endtask

  task automatic traffic_reset(int index);
    int group = epoch_group[epoch];
    wait (!settings_busy);
    if (group >= 0 && sb.outstanding(group) > 0)
      fail($sformatf("core reset before line %0d while %0d expected blocks had not arrived, first %s",
                     index, sb.outstanding(group), sb.first_outstanding(group)));
    epoch++;
    pulse_core_reset(4);
  endtask

  task automatic send_line(int index);
    line_entry_t entry = lines[index];
    int total = entry.count + entry.gap;
    int position = line_offset[index];
    bit forked = 0;
    if (total == 0)
      fork_settings(index + 1);
    for (int step = 0; step < total; step++) begin
      @(negedge clk);
      if (step < entry.count) begin
        adc_valid = 1'b1;
        adc_sol = step == 0 && !entry.no_sol;
        adc_i = sample_mem[position + step][23:12];
        adc_q = sample_mem[position + step][11:0];
      end else begin
        drive_idle();
      end
      if (step == 0) begin
        line_first[index] = cycle + 1;
        if (candidate(entry))
          candidates_sent++;
      end
      if (step == entry.count - 1)
        line_last[index] = cycle + 1;
      line_hook(index, step);
      if (!forked && (step == 16 || step == total - 1)) begin
        forked = 1;
        fork_settings(index + 1);
      end
    end
  endtask

  task automatic send_lines();
    for (int index = 0; index < lines.size(); index++) begin
      line_entry_t entry = lines[index];
      if (entry.reset_before) begin
        if (run_name == "port_resets" && index == 0)
          sweep_port_resets();
        traffic_reset(index);
        if (!entry.unconfigured) begin
          write_registers();
          write_settings(entry);
        end
      end else if (index == 0 || lines[index - 1].unconfigured) begin
        write_settings(entry);
      end else if (settings_busy) begin
        @(negedge clk);
        drive_idle();
        wait (!settings_busy);
      end
      send_line(index);
      if (entry.unconfigured) begin
        @(negedge clk);
        drive_idle();
        write_registers();
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  // ==========================================================================
  // Run-specific actions during traffic
  // ==========================================================================
  longint stall_start = 0;
  longint stall_end = 0;
  int     stall_waiting = 0;
  bit     midline_done = 0;

  task automatic hold_stall(int cycles);
    stall = 1;
    stall_start = cycle;
    repeat (cycles) @(negedge clk);
    stall = 0;
    stall_end = cycle;
    $display("downlink stalled from cycle %0d to %0d", stall_start, stall_end);
  endtask

  // A start of line must find every earlier line already on the downlink
  task automatic expect_drained(int index);
    for (int previous = index - 1; previous >= 0 && line_epoch[previous] == line_epoch[index]; previous--)
      if (line_number[previous] >= 0) begin
        if (!sb.line_complete(epoch_group[epoch], line_number[previous]))
          fail($sformatf("line %0d starts while line %0d still has blocks to send", index, previous));
        break;
      end
  endtask

  task automatic line_hook(int index, int step);
    line_entry_t entry = lines[index];

    if (step == 0 && drained_before_sol)
      expect_drained(index);

    case (run_name)
      "line_settings":
        if (index == 3 && step == 0)
          fork
            poll_queue_stall();
          join_none
      "ready_random":
        if (index == 1 && step == 0)
          fork
            hold_stall(5000);
          join_none
      "stall":
        if (index == 0 && step == entry.count / 2)
          fork
            begin
              hold_stall(10000);
              sb.exact_from[epoch_group[epoch]] = candidates_sent;
            end
          join_none
      "five_lines":
        if (index == 0 && step == 128)
          fork
            poll_queue_full_stall();
          join_none
      "idle_drain": begin
        if (index == 1 && step == 0) begin
          expect_drained(index);
          stall = 1;
          stall_start = cycle;
        end
        if (index == 2 && step == entry.count + 100) begin
          stall = 0;
          stall_end = cycle;
          $display("downlink stalled from cycle %0d to %0d", stall_start, stall_end);
        end
      end
      "core_reset": begin
        if (index == 0 && step == 512)
          fork
            pulse_port_reset(30.0);
          join_none
        if (index == 3 && step == 16)
          fork
            begin
              @(request_raised);
              #45.0;
              pulse_port_reset(30.0);
            end
          join_none
      end
      "framing":
        if (!midline_done && candidate(entry) && entry.count == entry.length && step == entry.count / 2) begin
          midline_done = 1;
          fork
            automatic int number = line_number[index];
            automatic bit replica_set = entry.replica_set;
            midline_checks(number, replica_set);
          join_none
        end
      default: ;
    endcase
  endtask

  // Stall the downlink until two lines wait behind the compressor's line
  task automatic poll_queue_stall();
    logic [31:0] value;
    stall = 1;
    stall_start = cycle;
    forever begin
      cfg_read(ADDR_QUEUE, value);
      if (value[2:0] >= 2)
        break;
      if (cycle - stall_start > 60000)
        fail($sformatf("downlink stalled %0d cycles, but QUEUE never showed two lines waiting", cycle - stall_start));
      repeat (8) @(negedge clk);
    end
    stall_waiting = value[2:0];
    stall = 0;
    stall_end = cycle;
    $display("downlink stall of %0d cycles ended with %0d lines waiting", stall_end - stall_start, stall_waiting);
  endtask

  // Stall the downlink until a start of line has found the queue full
  task automatic poll_queue_full_stall();
    logic [31:0] value;
    stall = 1;
    stall_start = cycle;
    forever begin
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_QUEUE_FULL])
        break;
      if (line_first[lines.size() - 1] >= 0)
        fail($sformatf("every line was sent during a %0d-cycle stall, but QUEUE_FULL never rose",
                       cycle - stall_start));
      repeat (8) @(negedge clk);
    end
    stall = 0;
    stall_end = cycle;
    $display("downlink stall of %0d cycles ended when a line found the queue full", stall_end - stall_start);
  endtask

  // QUEUE, SETS_BUSY and SET_CONFLICT while the only line in flight runs
  task automatic midline_checks(int number, bit replica_set);
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] base = replica_set * 4 * taps;
    cfg_read(ADDR_QUEUE, value);
    if (value[3:0] != 4'b1000 || value[15:8] != number)
      fail($sformatf("QUEUE reads %08x during line %0d alone, expected active line %0d and none waiting",
                     value, number, number));
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != (2'b01 << replica_set))
      fail($sformatf("SETS_BUSY reads %08x while only set %0d is in flight", value, replica_set));

    // Writing back the word already there keeps the line's coefficients
    cfg_write(ADDR_REPLICA_ADDR, base);
    cfg_read(ADDR_REPLICA_DATA, word);
    cfg_write(ADDR_REPLICA_ADDR, base);
    cfg_write(ADDR_REPLICA_DATA, word);
    cfg_read(ADDR_STATUS, value);
    if (!value[STATUS_SET_CONFLICT])
      fail($sformatf("STATUS reads %08x after a write into busy set %0d, SET_CONFLICT not set", value, replica_set));
    cfg_write(ADDR_STATUS, 1 << STATUS_SET_CONFLICT);
    cfg_read(ADDR_STATUS, value);
    if (value[STATUS_SET_CONFLICT])
      fail($sformatf("STATUS reads %08x after SET_CONFLICT was written with 1", value));
    $display("QUEUE, SETS_BUSY and SET_CONFLICT checked during line %0d", number);
  endtask

  // ==========================================================================
  // Register port resets
  // ==========================================================================
  localparam real RESET_WIDTH = 30.0;
  localparam logic [7:0] SPARE = 8'h55;

  // A register port reset abandons the request, so its inputs need no longer
  // hold. They are turned at once into a write of this REPLICA_ADDR value,
  // which must never take place because no request is accepted in reset.
  localparam logic [7:0] ABANDONED_POINTER = 8'hC3;

  real    sweep_fall = 0.0;
  longint sweep_steps = 0;
  int     sweep_outcome [4] = '{0, 0, 0, 0};

  // One access with a reset pulse placed offset ns after cfg_req rises.
  // acked_first is 1 when the acknowledge rose ahead of the reset, tie when the
  // two fell on the same instant and either order is allowed.
  task automatic access_with_reset(input bit core, input real offset, input bit write,
                                   input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] rdata, output bit abandoned,
                                   output bit acked_first, output bit tie);
    fork
      port_access(write, address, data, rdata, abandoned);
      begin
        @(request_raised);
        #(offset);
        sweep_fall = $realtime;
        if (core) begin
          rst_n = 1'b0;
        end else begin
          cfg_rst_n = 1'b0;
          cfg_we = 1'b1;
          cfg_addr = ADDR_REPLICA_ADDR;
          cfg_wdata = ABANDONED_POINTER;
        end
        #(RESET_WIDTH);
        if (core)
          rst_n = 1'b1;
        else
          cfg_rst_n = 1'b1;
      end
    join
    acked_first = ack_rise_time >= 0.0 && ack_rise_time < sweep_fall;
    tie = ack_rise_time >= 0.0 && ack_rise_time > sweep_fall - 0.002 && ack_rise_time < sweep_fall + 0.002;
    sweep_steps++;
    sweep_outcome[{core, acked_first}]++;
  endtask

  task automatic replica_word(logic [7:0] address, output logic [31:0] value);
    cfg_write(ADDR_REPLICA_ADDR, address);
    cfg_read(ADDR_REPLICA_DATA, value);
  endtask

  task automatic expect_replica(logic [7:0] address, logic [31:0] want, string context_text);
    logic [31:0] value;
    replica_word(address, value);
    if (value != want)
      fail($sformatf("%s: replica word %02x reads %08x, expected %08x", context_text, address, value, want));
  endtask

  function automatic logic [31:0] fresh_value(logic [7:0] address, logic [31:0] old, int step);
    logic [31:0] value;
    case (address)
      ADDR_LINE_LEN: value = 256 * (1 + (step * 7 + 3) % 48);
      ADDR_QUANT:    value = (step % 16) << 4 | (2 + step % 5);
      ADDR_RSET:     value = ~old & 1;
      default:       value = (old + 1 + step) & field_mask(address);
    endcase
    if (value == old)
      value = (address == ADDR_LINE_LEN) ? (old == 256 ? 512 : 256)
            : (address == ADDR_QUANT) ? (old == 32'h24 ? 32'h35 : 32'h24)
            : (old ^ 1) & field_mask(address);
    return value;
  endfunction

  task automatic sweep_port_resets();
    logic [7:0] targets [8] = '{ADDR_LINE_LEN, ADDR_RSET, ADDR_RSHIFT, ADDR_QUANT, ADDR_CHAN_SHIFT,
                                ADDR_IRQ_ENABLE, ADDR_CTRL, ADDR_COEF_FIRST};
    logic [31:0] rdata;
    logic [31:0] value;
    bit abandoned;
    bit acked_first;
    bit tie;

    // Start from reset values and four known replica words
    cfg_write(ADDR_CTRL, 0);
    cfg_write(ADDR_REPLICA_ADDR, 0);
    cfg_write(ADDR_REPLICA_DATA, 32'h0000_A5A5);
    cfg_write(ADDR_REPLICA_ADDR, SPARE - 1);
    cfg_write(ADDR_REPLICA_DATA, 32'h5454_0001);
    cfg_write(ADDR_REPLICA_DATA, 32'h5555_0002);
    cfg_write(ADDR_REPLICA_DATA, 32'h5656_0003);

    for (int step = 0; step <= 64; step++) begin
      real offset = 2.5 * step;
      string where;

      // Core reset during a register write
      where = $sformatf("core reset %.1f ns into a write", offset);
      value = 1 + step % 31;
      access_with_reset(1, offset, 1, ADDR_RSHIFT, value, rdata, abandoned, acked_first, tie);
      cfg_read(ADDR_RSHIFT, rdata);
      if (!(tie || (acked_first ? rdata[4:0] == 0 : rdata[4:0] == value)))
        fail($sformatf("%s: RSHIFT reads %0d with the acknowledge %s the reset", where, rdata[4:0],
                       acked_first ? "before" : "after"));
      shadow[ADDR_RSHIFT] = rdata & field_mask(ADDR_RSHIFT);

      // Core reset during a register read
      where = $sformatf("core reset %.1f ns into a read", offset);
      value = 256 * (1 + step % 47);
      cfg_write(ADDR_LINE_LEN, value);
      access_with_reset(1, offset, 0, ADDR_LINE_LEN, 0, rdata, abandoned, acked_first, tie);
      if (!(tie && (rdata[13:0] == value || rdata[13:0] == LINE_LEN_RESET))
          && rdata[13:0] != (acked_first ? value : LINE_LEN_RESET))
        fail($sformatf("%s: read %0d with the acknowledge %s the reset", where, rdata[13:0],
                       acked_first ? "before" : "after"));

      // Core reset during a replica write: served again at address 0 if
      // the acknowledge had not come back
      where = $sformatf("core reset %.1f ns into a replica write", offset);
      value = 32'hBEEF_0000 | step;
      cfg_write(ADDR_REPLICA_ADDR, SPARE);
      access_with_reset(1, offset, 1, ADDR_REPLICA_DATA, value, rdata, abandoned, acked_first, tie);
      cfg_read(ADDR_REPLICA_ADDR, rdata);
      if (!tie && rdata[7:0] != (acked_first ? 0 : 1))
        fail($sformatf("%s: REPLICA_ADDR reads %0d with the acknowledge %s the reset", where, rdata[7:0],
                       acked_first ? "before" : "after"));
      replica_word(SPARE, rdata);
      if (acked_first && !tie && rdata != value)
        fail($sformatf("%s: word %02x reads %08x, expected %08x", where, SPARE, rdata, value));
      if (rdata != value && rdata != replica_shadow[SPARE])
        fail($sformatf("%s: word %02x reads %08x, neither old nor written", where, SPARE, rdata));
      replica_shadow[SPARE] = rdata;
      replica_word(0, rdata);
      if (!tie && rdata != (acked_first ? replica_shadow[0] : value))
        fail($sformatf("%s: word 00 reads %08x with the acknowledge %s the reset", where, rdata,
                       acked_first ? "before" : "after"));
      replica_shadow[0] = rdata;
      if (replica_shadow[0] == replica_shadow[SPARE]) begin
        cfg_write(ADDR_REPLICA_ADDR, 0);
        cfg_write(ADDR_REPLICA_DATA, ~replica_shadow[SPARE]);
      end

      // Core reset during a replica read
      where = $sformatf("core reset %.1f ns into a replica read", offset);
      cfg_write(ADDR_REPLICA_ADDR, SPARE);
      access_with_reset(1, offset, 0, ADDR_REPLICA_DATA, 0, rdata, abandoned, acked_first, tie);
      if (!(tie && (rdata == replica_shadow[SPARE] || rdata == replica_shadow[0]))
          && rdata != (acked_first ? replica_shadow[SPARE] : replica_shadow[0]))
        fail($sformatf("%s: read %08x with the acknowledge %s the reset", where, rdata,
                       acked_first ? "before" : "after"));
      cfg_read(ADDR_REPLICA_ADDR, rdata);
      if (!tie && rdata[7:0] != (acked_first ? 0 : 1))
        fail($sformatf("%s: REPLICA_ADDR reads %0d with the acknowledge %s the reset", where, rdata[7:0],
                       acked_first ? "before" : "after"));
      shadow[ADDR_REPLICA_ADDR] = rdata & field_mask(ADDR_REPLICA_ADDR);

      // Register port reset during a write: that register gets the old or
      // the new value and no other register changes
      begin
        logic [7:0] target = targets[step % 8];
        logic [31:0] old;
        if (target == ADDR_COEF_FIRST)
          target = ADDR_COEF_FIRST + step % 32;
        old = shadow[target];
        value = fresh_value(target, old, step);
        where = $sformatf("register port reset %.1f ns into a write of %02x", offset, target);
        access_with_reset(0, offset, 1, target, value, rdata, abandoned, acked_first, tie);
        cfg_read(target, rdata);
        rdata &= field_mask(target);
        if (!abandoned && !tie && rdata != value)
          fail($sformatf("%s: acknowledged, but it reads %08x", where, rdata));
        if (rdata != value && rdata != old)
          fail($sformatf("%s: it reads %08x, neither old %08x nor new %08x", where, rdata, old, value));
        shadow[target] = rdata;
        foreach (targets[t])
          if (targets[t] != target && targets[t] != ADDR_COEF_FIRST)
            expect_register(targets[t], shadow[targets[t]], where);
        expect_register(ADDR_COEF_FIRST + (step + 7) % 32, shadow[ADDR_COEF_FIRST + (step + 7) % 32], where);
        expect_register(ADDR_REPLICA_ADDR, shadow[ADDR_REPLICA_ADDR], where);
        expect_register(ADDR_STATUS, 0, where);
      end

      // Register port reset during a read, then an access in the first cycle
      where = $sformatf("register port reset %.1f ns into a read", offset);
      access_with_reset(0, offset, 0, ADDR_LINE_LEN, 0, rdata, abandoned, acked_first, tie);
      if (!abandoned && !tie && (rdata & field_mask(ADDR_LINE_LEN)) != shadow[ADDR_LINE_LEN])
        fail($sformatf("%s: acknowledged with %08x, expected %08x", where, rdata, shadow[ADDR_LINE_LEN]));
      expect_register(ADDR_RSHIFT, shadow[ADDR_RSHIFT], where);
      expect_register(ADDR_REPLICA_ADDR, shadow[ADDR_REPLICA_ADDR], where);

      // Register port reset during a replica write
      where = $sformatf("register port reset %.1f ns into a replica write", offset);
      value = 32'hCAFE_0000 | step;
      cfg_write(ADDR_REPLICA_ADDR, SPARE);
      access_with_reset(0, offset, 1, ADDR_REPLICA_DATA, value, rdata, abandoned, acked_first, tie);
      cfg_read(ADDR_REPLICA_ADDR, rdata);
      if (rdata[7:0] != SPARE + 1 && !(abandoned && rdata[7:0] == SPARE))
        fail($sformatf("%s: REPLICA_ADDR reads %02x", where, rdata[7:0]));
      cfg_write(ADDR_REPLICA_ADDR, SPARE - 1);
      cfg_read(ADDR_REPLICA_DATA, rdata);
      if (rdata != replica_shadow[SPARE - 1])
        fail($sformatf("%s: word %02x reads %08x, expected %08x", where, SPARE - 1, rdata, replica_shadow[SPARE - 1]));
      cfg_read(ADDR_REPLICA_DATA, rdata);
      if (rdata != value && (!abandoned || rdata != replica_shadow[SPARE]))
        fail($sformatf("%s: word %02x reads %08x", where, SPARE, rdata));
      replica_shadow[SPARE] = rdata;
      cfg_read(ADDR_REPLICA_DATA, rdata);
      if (rdata != replica_shadow[SPARE + 1])
        fail($sformatf("%s: word %02x reads %08x, expected %08x", where, SPARE + 1, rdata, replica_shadow[SPARE + 1]));
      expect_replica(0, replica_shadow[0], where);

      // Register port reset during a replica read
      where = $sformatf("register port reset %.1f ns into a replica read", offset);
      cfg_write(ADDR_REPLICA_ADDR, SPARE);
      access_with_reset(0, offset, 0, ADDR_REPLICA_DATA, 0, rdata, abandoned, acked_first, tie);
      if (!abandoned && !tie && rdata != replica_shadow[SPARE])
        fail($sformatf("%s: acknowledged with %08x, expected %08x", where, rdata, replica_shadow[SPARE]));
      cfg_read(ADDR_REPLICA_ADDR, rdata);
      if (rdata[7:0] != SPARE + 1 && !(abandoned && rdata[7:0] == SPARE))
        fail($sformatf("%s: REPLICA_ADDR reads %02x", where, rdata[7:0]));
      shadow[ADDR_REPLICA_ADDR] = rdata & field_mask(ADDR_REPLICA_ADDR);

      // Each reset while idle, then a request in the first cfg_clk cycle
      where = $sformatf("request right after a core reset released %.1f ns after a cfg_clk edge", offset);
      @(negedge cfg_clk);
      #(offset / 5.0);
      rst_n = 1'b0;
      #(RESET_WIDTH);
      rst_n = 1'b1;
      expect_register(ADDR_ID, id_value, where);

      where = $sformatf("request right after a register port reset released %.1f ns after a cfg_clk edge", offset);
      @(negedge cfg_clk);
      #(offset / 5.0);
      pulse_port_reset(RESET_WIDTH);
      expect_register(ADDR_LINE_LEN, shadow[ADDR_LINE_LEN], where);
    end
    $display("register port reset sweep: %0d accesses with a reset, %0d core and %0d port resets", sweep_steps,
             core_resets, port_resets);
    $display("  core reset: %0d acknowledged before it, %0d after; port reset: %0d acknowledged before it, %0d not",
             sweep_outcome[3], sweep_outcome[2], sweep_outcome[1], sweep_outcome[0]);
    $display("  undisturbed accesses acknowledged %.1f to %.1f ns after the request", ack_latency_low,
             ack_latency_high);
  endtask

  // ==========================================================================
  // Checks after traffic
  // ==========================================================================
  bit drop_rule = 0;

  task automatic drain();
    longint quiet = 0;
    longint seen = words_received;
    while (sb.outstanding(-1) > 0) begin
      @(negedge clk);
      if (words_received != seen) begin
        seen = words_received;
        quiet = 0;
      end else if (++quiet > 40000) begin
        fail($sformatf("%0d expected blocks never arrived, first %s", sb.outstanding(-1),
                       sb.first_outstanding(-1)));
      end
    end
    repeat (300) @(negedge clk);
    if (block_words.size() != 0)
      fail($sformatf("the downlink stopped inside a block after %0d of its %0d words", block_words.size(),
                     block_size));
  endtask

  task automatic final_checks();
    logic [31:0] value;
    logic [31:0] status;
    for (int i = 0; i < 7; i++) begin
      logic [31:0] want = count_mem[i][31:0];
      if (drop_rule && COUNT_ADDRESS[i] == ADDR_SAMPLES_DROPPED)
        want = sb.drop_total > 65535 ? 65535 : sb.drop_total;
      if (drop_rule && COUNT_ADDRESS[i] == ADDR_STATUS)
        want[STATUS_OVERFLOW] = sb.drop_total > 0;
      cfg_read(COUNT_ADDRESS[i], value);
      value &= field_mask(COUNT_ADDRESS[i]);
      if (value != want)
        fail($sformatf("%s reads %0d (%08x) at the end, expected %0d (%08x)", COUNT_NAME[i], value, value,
                       want, want));
      if (COUNT_ADDRESS[i] == ADDR_STATUS)
        status = value;
    end
    if (drop_rule && sb.drop_total == 0)
      fail("the downlink stall overflowed no echo buffer, so the drop rule was not exercised");
    if (run_name == "idle_drain" && sb.whole_drops == 0)
      fail("no line was dropped whole at the echo buffers");

    cfg_read(ADDR_QUEUE, value);
    if (value[3:0] != 0)
      fail($sformatf("QUEUE reads %08x with every line sent and out", value));
    expect_register(ADDR_SETS_BUSY, 0, "with every line out");
    expect_irq(|(status[5:0] & shadow[ADDR_IRQ_ENABLE][5:0]), $sformatf("STATUS %02x, IRQ_ENABLE %02x", status,
               shadow[ADDR_IRQ_ENABLE]));
  endtask

  task automatic framing_checks();
    logic [31:0] status;
    logic [31:0] value;
    int illegal_lengths [5] = '{0, 255, 300, 12544, 16128};
    int illegal_budgets [3] = '{0, 1, 7};

    // STATUS write-one-to-clear, bit by bit
    cfg_read(ADDR_STATUS, status);
    status &= 32'h3F;
    for (int b = 0; b < 6; b++)
      if (status[b]) begin
        cfg_write(ADDR_STATUS, 1 << b);
        status[b] = 0;
        expect_register(ADDR_STATUS, status, $sformatf("STATUS after writing 1 to bit %0d alone", b));
        expect_irq(|(status[5:0] & shadow[ADDR_IRQ_ENABLE][5:0]), $sformatf("STATUS %02x", status));
      end

    // Counters clear on any write
    for (int i = 0; i < 6; i++) begin
      cfg_write(COUNT_ADDRESS[i], 32'hFFFF_FFFF);
      expect_register(COUNT_ADDRESS[i], 0, $sformatf("%s after a write", COUNT_NAME[i]));
    end

    // Illegal LINE_LEN and BUDGET writes are ignored and flag CFG_ERROR
    cfg_write(ADDR_IRQ_ENABLE, 1 << STATUS_CFG_ERROR);
    foreach (illegal_lengths[i]) begin
      value = shadow[ADDR_LINE_LEN];
      cfg_write(ADDR_LINE_LEN, illegal_lengths[i]);
      expect_register(ADDR_LINE_LEN, value, $sformatf("LINE_LEN after writing %0d", illegal_lengths[i]));
      expect_register(ADDR_STATUS, 1 << STATUS_CFG_ERROR, $sformatf("STATUS after LINE_LEN %0d", illegal_lengths[i]));
      expect_irq(1, "CFG_ERROR enabled");
      cfg_write(ADDR_STATUS, 1 << STATUS_CFG_ERROR);
      expect_irq(0, "CFG_ERROR cleared");
    end
    foreach (illegal_budgets[i]) begin
      value = shadow[ADDR_QUANT];
      cfg_write(ADDR_QUANT, 32'h50 | illegal_budgets[i]);
      expect_register(ADDR_QUANT, value, $sformatf("QUANT after BUDGET %0d", illegal_budgets[i]));
      expect_register(ADDR_STATUS, 1 << STATUS_CFG_ERROR, $sformatf("STATUS after BUDGET %0d", illegal_budgets[i]));
      cfg_write(ADDR_STATUS, 1 << STATUS_CFG_ERROR);
    end
    cfg_write(ADDR_LINE_LEN, 12288);
    cfg_write(ADDR_QUANT, 32'h26);
    cfg_write(ADDR_QUANT, 32'hF2);
    expect_register(ADDR_LINE_LEN, 12288, "LINE_LEN after a legal write");
    expect_register(ADDR_QUANT, 32'hF2, "QUANT after a legal write");
    expect_register(ADDR_STATUS, 0, "STATUS after legal writes");

    // IRQ_ENABLE selects the STATUS bits that reach cfg_irq
    cfg_write(ADDR_LINE_LEN, 100);
    cfg_write(ADDR_IRQ_ENABLE, 32'h2F);
    expect_irq(0, "CFG_ERROR set, IRQ_ENABLE 2F");
    cfg_write(ADDR_IRQ_ENABLE, 32'h10);
    expect_irq(1, "CFG_ERROR set, IRQ_ENABLE 10");
    cfg_write(ADDR_IRQ_ENABLE, 0);
    expect_irq(0, "CFG_ERROR set, IRQ_ENABLE 00");
    cfg_write(ADDR_STATUS, 32'h3F);
    expect_register(ADDR_STATUS, 0, "STATUS after writing 3F");

    // REPLICA_DATA reads back with auto-increment and wraps from 255 to 0
    cfg_write(ADDR_REPLICA_ADDR, 0);
    for (int a = 0; a < 256; a++)
      if (replica_known[a]) begin
        if (shadow[ADDR_REPLICA_ADDR] != a)
          cfg_write(ADDR_REPLICA_ADDR, a);
        cfg_read(ADDR_REPLICA_DATA, value);
        if (value != replica_shadow[a])
          fail($sformatf("replica word %02x reads %08x, expected %08x", a, value, replica_shadow[a]));
      end
    expect_register(ADDR_REPLICA_ADDR, shadow[ADDR_REPLICA_ADDR], "REPLICA_ADDR after reading the store");
    cfg_write(ADDR_REPLICA_ADDR, 255);
    cfg_write(ADDR_REPLICA_DATA, 32'h1357_9BDF);
    expect_register(ADDR_REPLICA_ADDR, 0, "REPLICA_ADDR after a write at 255");
    cfg_write(ADDR_REPLICA_ADDR, 255);
    expect_register(ADDR_REPLICA_DATA, 32'h1357_9BDF, "replica word 255");
    expect_register(ADDR_REPLICA_ADDR, 0, "REPLICA_ADDR after a read at 255");
    $display("STATUS, counters, CFG_ERROR, IRQ_ENABLE and replica read-back checked");
  endtask

`ifdef CHN_INTERNAL_CHECKS
  // ==========================================================================
  // Internal checks
  // ==========================================================================
  // These read state inside the design and are compiled only on request. The
  // sign-off command keeps the bench to the ports, because its mutant and
  // gate-level runs use netlists that have no internal names.

  // Sample line cleared by every core reset
  always @(negedge clk)
    if (output_checks && in_core_reset())
      for (int tap = 0; tap < $size(dut.u_compressor.u_datapath.line_i); tap++)
        if (dut.u_compressor.u_datapath.line_i[tap] !== '0 || dut.u_compressor.u_datapath.line_q[tap] !== '0)
          fail($sformatf("compressor sample line tap %0d holds I %h Q %h during a core reset", tap,
                         dut.u_compressor.u_datapath.line_i[tap], dut.u_compressor.u_datapath.line_q[tap]));

  task automatic expect_gates_closed();
    if (dut.gate_enable !== 1'b0)
      fail($sformatf("clock gate enable is %b with every block out", dut.gate_enable));
  endtask
`endif

  // ==========================================================================
  // Figures
  // ==========================================================================
  task automatic report_figures();
    $display("FIGURE cycles %0d", cycle);
    case (run_name)
      "workload": begin
        int windows = 0;
        int smallest = 0;
        longint valid = 0;
        longint span = 0;
        longint counted;
        longint from_blocks;
        logic [31:0] value;
        foreach (lines[i])
          if (lines[i].count >= 12288) begin
            windows++;
            smallest = (smallest == 0 || lines[i].count < smallest) ? lines[i].count : smallest;
            valid += lines[i].count;
          end
        span = (line_last[lines.size() - 1] + lines[lines.size() - 1].gap + 1) - line_first[0];
        cfg_read(ADDR_SAMPLES_DROPPED, value);
        counted = value[15:0];
        cfg_read(ADDR_STRAY_SAMPLES, value);
        counted += value[15:0];
        cfg_read(ADDR_LINES_DROPPED, value);
        counted += value[15:0] * smallest;
        from_blocks = sb.expected_stored - sb.received_stored;
        $display("FIGURE window_samples %0d", smallest);
        $display("FIGURE duty_pct %0d", (valid * 100 + span / 2) / span);
        $display("FIGURE windows %0d", windows);
        $display("FIGURE lost_samples %0d", counted > from_blocks ? counted : from_blocks);
      end
      "short_lines": begin
        longint latency [$];
        longint early = 0;
        longint late = 0;
        int last = lines.size() - 1;
        foreach (lines[i])
          latency.push_back(sb.line_done[sb.line_key(0, line_number[i])] - line_last[i]);
        for (int i = 0; i < 20 && i <= last; i++) begin
          early = latency[i] > early ? latency[i] : early;
          late = latency[last - i] > late ? latency[last - i] : late;
        end
        $display("FIGURE short_latency_first %0d", latency[0]);
        $display("FIGURE short_latency_last %0d", latency[last]);
        $display("short line latency: worst %0d cycles over the first 20 lines, %0d over the last 20", early, late);
        if (latency[last] > latency[0] + 8 || late > early + 8)
          fail($sformatf("latency from last input to last output word grew from %0d to %0d cycles", latency[0],
                         latency[last]));
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic setup_run();
    longint traffic = 0;
    foreach (lines[i])
      traffic += lines[i].count + lines[i].gap;
    watchdog_cycles = 2 * traffic + 200000 + (run_name == "port_resets" ? 400000 : 0);
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));

    case (run_name)
      "workload", "short_lines", "port_resets", "line_settings", "five_lines", "stall", "idle_drain",
      "window_start", "ready_random", "core_reset", "framing", "quantizer_limits": ;
      default: fail($sformatf("no run named %s", run_name));
    endcase
    random_ready       = run_name == "ready_random";
    idle_noise         = run_name == "framing" || run_name == "ready_random" || run_name == "core_reset";
    full_blocks_only   = run_name == "window_start";
    drained_before_sol = run_name == "window_start";
    drop_rule          = run_name == "stall" || run_name == "five_lines" || run_name == "idle_drain";
    sb.drop_rule       = drop_rule;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      $display("BENCH FAIL cycle 0 run none: no +test=NAME given");
      $finish;
    end
    load_case();
    setup_run();
    reset_both();

    cfg_read(ADDR_ID, id_value);
    if (id_value[31:16] != 16'h4348 || id_value[7:0] != 8'h01)
      fail($sformatf("ID reads %08x", id_value));
    taps = id_value[15:8];
    if (taps < 4 || taps > 20 || taps % 2 != 0)
      fail($sformatf("ID gives TAPS %0d", taps));
    if (replica_words != 8 * taps)
      fail($sformatf("regs.hex writes %0d replica words, but two sets at TAPS %0d take %0d", replica_words, taps,
                     8 * taps));
    sb.taps = taps;

    write_registers();
    send_lines();
    drain();
`ifdef CHN_INTERNAL_CHECKS
    expect_gates_closed();
`endif
    final_checks();
    if (run_name == "framing")
      framing_checks();
    report_figures();
    $display("summary: %0d lines, %0d blocks, %0d words, %0d register accesses", lines.size(), sb.received_blocks,
             words_received, accesses);
    if (drop_rule)
      $display("drop rule: %0d samples dropped, %0d subband lines cut, %0d blocks checked as zero, lines lost whole %0d",
               sb.drop_total, sb.cut_lines, sb.zero_blocks, sb.whole_drops);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
