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
  real    clk_applied = 0.0;
  real    clk_applied_from = 0.0;
  longint cycle      = 0;

  // A new clk_period takes effect from the next low phase, so every cycle is
  // whole at one period or the other.
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.843;
    forever begin
      if (clk_period != clk_applied) begin
        clk_applied = clk_period;
        clk_applied_from = $realtime;
      end
      high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The high phase is 7 ps longer than the low phase, so that the phase of
  // cfg_clk against clk keeps drifting whatever period clk is given.
  localparam real CFG_CLK_LOW    = 10.0;
  localparam real CFG_CLK_HIGH   = 10.007;
  localparam real CFG_CLK_PERIOD = CFG_CLK_LOW + CFG_CLK_HIGH;

  initial begin
    #3.3;
    forever begin
      #(CFG_CLK_LOW) cfg_clk = 1'b1;
      #(CFG_CLK_HIGH) cfg_clk = 1'b0;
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

  // SET_FREE trials: two event pairs, six read and four write bisection
  // steps, then each boundary tried from both replica sets
  localparam int SET_FREE_EVENT_PAIRS   = 2;
  localparam int SET_FREE_READ_PAIRS    = 6;
  localparam int SET_FREE_WRITE_PAIRS   = 4;
  localparam int SET_FREE_CONFIRM_PAIRS = 8;
  localparam int SET_FREE_PAIRS         = SET_FREE_EVENT_PAIRS + SET_FREE_READ_PAIRS + SET_FREE_WRITE_PAIRS
                                          + SET_FREE_CONFIRM_PAIRS;
  localparam int STRAY_FIRST            = -8;
  localparam int FALL_TIMEOUT           = 4000;

  // Queue hand-over trials. The lines of a group: the first starts with the
  // compressor idle, four short lines wait behind it, the meeting line's start
  // is placed on a chosen cycle, the twin line is the meeting line's copy, and
  // the closing line ends whichever of the two was accepted.
  localparam int ROLE_NONE     = 0;
  localparam int ROLE_READ     = 1;
  localparam int ROLE_FIRST    = 2;
  localparam int ROLE_WAITING  = 3;
  localparam int ROLE_MEETING  = 4;
  localparam int ROLE_TWIN     = 5;
  localparam int ROLE_CLOSING  = 6;
  localparam int GROUP_LINES   = 8;

  int handover_lines = 0;
  int handover_role [$];

  bit trial_busy = 0;
  bit probe_busy = 0;
  int pair_trials = 0;
  int stray_trials = 0;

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
  logic [32:0] status_mem [LINE_MAX];

  line_entry_t lines [$];
  int          line_offset [$];
  int          line_epoch [$];
  int          line_number [$];
  longint      line_first [$];
  longint      line_last [$];
  int          epoch_group [$];
  int          reg_count = 0;
  int          replica_words = 0;
  int          checkpoint_count = 0;
  int          checkpoints_done = 0;

  chn_scoreboard sb = new();

  // The cases' folder from the project's root; a patched copy names its own
  function automatic string case_file(string name);
`ifdef CHN_CASES
    return {`CHN_CASES, run_name, "/", name};
`else
    return {"tests/cases/", run_name, "/", name};
`endif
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
    foreach (status_mem[i]) status_mem[i] = 33'h1_0000_0000;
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
      if (entry.checkpoint)
        checkpoint_count++;
      if (entry.trial && run_name == "five_lines")
        handover_lines++;
      else if (entry.trial && entry.no_sol)
        stray_trials++;
      else if (entry.trial)
        pair_trials++;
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

    if (handover_lines > 0)
      plan_handover();
    if (pair_trials > 0 && (pair_trials != SET_FREE_PAIRS || stray_trials == 0 || stray_trials % 2 != 0))
      fail($sformatf("lines.hex has %0d SET_FREE trial lines and %0d stray trials, but the run needs %0d and %s",
                     pair_trials, stray_trials, SET_FREE_PAIRS, "an even number of stray trials"));

    // STATUS and SETS_BUSY at each checkpoint, one entry each
    if (checkpoint_count > 0) begin
      require_file(case_file("status.hex"));
      $readmemh(case_file("status.hex"), status_mem);
      for (int i = 0; i < checkpoint_count; i++)
        if (status_mem[i][32])
          fail($sformatf("status.hex holds fewer than the %0d checkpoints of lines.hex", checkpoint_count));
      if (!status_mem[checkpoint_count][32])
        fail($sformatf("status.hex holds more than the %0d checkpoints of lines.hex", checkpoint_count));
    end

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
  bit     core_reset_held = 0;
  bit     port_reset_held = 0;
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
    core_reset_held = 1;
    sink_reset = 1;
    shadow_reset();
  end

  always @(negedge cfg_rst_n) begin
    port_reset_fall = $realtime;
    port_resets++;
    port_reset_held = 1;
  end

  // The core reset is held until its synchronizers in clk and cfg_clk have
  // both released it, the register port reset until its own has, at the
  // second rising edge after the pin rises (Interface Specification,
  // sections 8.1 and 8.2). A later fall keeps it held.
  task automatic release_core_reset(int fall_count);
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge cfg_clk);
    join
    if (core_resets == fall_count && rst_n)
      core_reset_held = 0;
  endtask

  task automatic release_port_reset(int fall_count);
    repeat (2) @(posedge cfg_clk);
    if (port_resets == fall_count && cfg_rst_n)
      port_reset_held = 0;
  endtask

  always @(posedge rst_n)
    fork
      release_core_reset(core_resets);
    join_none

  always @(posedge cfg_rst_n)
    fork
      release_port_reset(port_resets);
    join_none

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
  real         ack_rise_time = 0.0;
  real         request_time = 0.0;
  real         ack_latency_low = 1.0e9;
  real         ack_latency_high = 0.0;
  logic [31:0] ack_rdata = '0;
  int          port_resets_at_request = 0;
  int          accesses = 0;

  // Access times by clk period in force and by kind: register or
  // REPLICA_DATA, read or write, and for REPLICA_DATA whether a coefficient
  // load ran during the access, which only the internal build can tell
  localparam string ACCESS_KIND [6] = '{"register read", "register write", "REPLICA_DATA read",
                                        "REPLICA_DATA write", "REPLICA_DATA read during a load",
                                        "REPLICA_DATA write during a load"};
  localparam int    ACCESS_PERIODS = 8;

  real access_period [$];
  real access_worst [ACCESS_PERIODS][6];
  int  access_count [ACCESS_PERIODS][6];
  bit  access_met_load = 0;

  // Accesses left out of the bound check, by what overlapped them
  int  skipped_reset = 0;
  int  skipped_period = 0;
  int  skipped_abandoned = 0;

  // Open access
  bit  reset_at_request = 0;
  int  resets_at_request = 0;
  int  resets_at_ack = 0;
  real clk_at_ack = 0.0;
  real clk_from_at_ack = 0.0;
  real abandoned_until = -1.0;

  // Interface Specification, section 6.1
  function automatic real access_bound(bit replica, real period);
    real bound = 8.0 * CFG_CLK_PERIOD + 8.0 * period;
    if (replica)
      bound += (taps / 2 + 6) * period;
    return bound;
  endfunction

  // Every access whose time no reset, clk period change or abandoned access
  // can have stretched must keep the bound. An abandoned access is
  // acknowledged inside the block within its own bound, and its acknowledge
  // falls within another, so only the first access raised in that time can
  // wait for it.
  task automatic check_access_time(bit write, logic [7:0] address);
    real duration = ack_rise_time - request_time;
    real bound = access_bound(address == ADDR_REPLICA_DATA, clk_at_ack);
    int kind = write + (address != ADDR_REPLICA_DATA ? 0 : access_met_load ? 4 : 2);
    int slot = -1;

    if (reset_at_request || resets_at_ack != resets_at_request) begin
      skipped_reset++;
      return;
    end
    if (clk_from_at_ack > request_time) begin
      skipped_period++;
      return;
    end
    if (request_time < abandoned_until) begin
      skipped_abandoned++;
      return;
    end

    if (duration > bound)
      fail($sformatf("%s of %02x took %.3f ns from cfg_req to cfg_ack, over its bound of %.3f ns at clk %.3f ns",
                     write ? "write" : "read", address, duration, bound, clk_at_ack));
    ack_latency_low = duration < ack_latency_low ? duration : ack_latency_low;
    ack_latency_high = duration > ack_latency_high ? duration : ack_latency_high;

    foreach (access_period[p])
      if (access_period[p] == clk_at_ack)
        slot = p;
    if (slot < 0) begin
      if (access_period.size() == ACCESS_PERIODS)
        fail($sformatf("register port accesses at more than %0d clk periods", ACCESS_PERIODS));
      slot = access_period.size();
      access_period.push_back(clk_at_ack);
    end
    access_count[slot][kind]++;
    if (duration > access_worst[slot][kind])
      access_worst[slot][kind] = duration;
  endtask

  always @(posedge cfg_ack) begin
    if (port_checks) begin
      if (!request_open)
        fail($sformatf("cfg_ack rose with no request open (last address %02x)", request_address));
      if (ack_rises > 0)
        fail($sformatf("cfg_ack rose twice for one request to %02x", request_address));
    end
    ack_rises++;
    ack_rise_time = $realtime;
    resets_at_ack = core_resets + port_resets;
    clk_at_ack = clk_applied;
    clk_from_at_ack = clk_applied_from;
    #0.001;
    ack_rdata = cfg_rdata;
  end

  // One four-phase access. A register port reset before the acknowledge
  // abandons it, as software would; a core reset only delays it.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit abandoned, input real raise_at = -1.0);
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
    if (raise_at >= 0.0) begin
      while ($realtime < raise_at - 0.5)
        @(negedge cfg_clk);
      if ($realtime > raise_at + 0.5)
        fail($sformatf("a timed request due at %.3f ns could only be raised at %.3f ns", raise_at, $realtime));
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
    reset_at_request = core_reset_held || port_reset_held;
    resets_at_request = core_resets + port_resets;
    access_met_load = 0;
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
    if (abandoned) begin
      real wait_end = request_time + 2.0 * access_bound(address == ADDR_REPLICA_DATA, clk_applied);
      abandoned_until = wait_end > abandoned_until ? wait_end : abandoned_until;
    end else begin
      check_access_time(write, address);
      abandoned_until = -1.0;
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

  task automatic expect_exact(logic [7:0] address, logic [31:0] want, string context_text);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %02x reads %08x, expected exactly %08x", context_text, address, value, want));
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
  int          last_port_resets = 0;
  bit          rdata_loaded = 0;
  real         rdata_load_time = 0.0;

  // Either reset may clear cfg_ack through a synchronizer a few cycles late
  function automatic bit recent_reset();
    return !rst_n || !cfg_rst_n || $realtime - core_reset_fall < 150.0 || $realtime - port_reset_fall < 150.0;
  endfunction

  // cfg_rdata is loaded one cfg_clk cycle before cfg_ack rises and holds
  // until the next access loads it. A core reset that falls in that cycle
  // holds the acknowledge back, and the request is served again after it.
  always @(negedge cfg_clk) begin
    bit port_reset;
    port_reset = !cfg_rst_n || port_resets != last_port_resets;
    if (port_checks) begin
      if ($isunknown({cfg_ack, cfg_rdata, cfg_irq}))
        fail($sformatf("unknown value on the register port: ack %b rdata %h irq %b", cfg_ack, cfg_rdata, cfg_irq));
      if (!cfg_rst_n && $realtime - port_reset_fall >= 1.0 && (cfg_ack || cfg_rdata != 0 || cfg_irq))
        fail($sformatf("register port reset, but ack %b rdata %08x irq %b", cfg_ack, cfg_rdata, cfg_irq));
      if (rdata_loaded && !(cfg_ack && !last_ack) && !port_reset && core_reset_fall < rdata_load_time - 10.5)
        fail($sformatf("cfg_rdata was loaded with %08x, but cfg_ack did not rise one cfg_clk cycle later",
                       last_rdata));
      if (cfg_rdata != last_rdata && !(port_reset && cfg_rdata == 0)) begin
        if (cfg_ack)
          fail($sformatf("cfg_rdata changed from %08x to %08x at the edge at which cfg_ack %s", last_rdata,
                         cfg_rdata, last_ack ? "was already 1" : "rose, not one cycle before"));
        if (!request_open || ack_rises > 0)
          fail($sformatf("cfg_rdata changed from %08x to %08x with no access waiting for its acknowledge",
                         last_rdata, cfg_rdata));
      end
      if (last_ack && !cfg_ack && cfg_req && !recent_reset())
        fail($sformatf("cfg_ack fell while cfg_req was still high, address %02x", request_address));
    end
    rdata_loaded = cfg_rdata != last_rdata && !port_reset;
    rdata_load_time = $realtime;
    last_rdata = cfg_rdata;
    last_ack = cfg_ack;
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
    wait (!probe_busy);
    if (group >= 0 && sb.outstanding(group) > 0)
      fail($sformatf("core reset before line %0d while %0d expected blocks had not arrived, first %s",
                     index, sb.outstanding(group), sb.first_outstanding(group)));
    epoch++;
    if (run_name == "core_reset") begin
      probe_busy = 1;
      fork
        after_core_reset();
      join_none
    end
    pulse_core_reset(4);
  endtask

  task automatic send_line(int index);
    line_entry_t entry = lines[index];
    int total = entry.count + entry.gap;
    int position = line_offset[index];
    bit forked = 0;
    bit start_held = 0;
    longint anchor = 0;
    if (total == 0)
      fork_settings(index + 1);

    // A trial line is held until the cycle that its timed request needs, and
    // the later lines of a hand-over group until their turn
    if (entry.trial)
      start_trial(index, anchor);
    else if (handover_role.size() > 0 && handover_role[index] >= ROLE_MEETING)
      hold_handover_line(index, anchor);
    if (anchor > 0) begin
      forever begin
        @(negedge clk);
        if (cycle + 1 >= anchor)
          break;
        drive_idle();
      end
      if (cycle + 1 != anchor)
        fail($sformatf("line %0d was due at cycle %0d but can only start at %0d", index, anchor, cycle + 1));
      start_held = 1;
    end

    for (int step = 0; step < total; step++) begin
      if (!(start_held && step == 0))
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
        if (run_name == "port_resets" && index == 0) begin
          sweep_port_resets();
          sweep_slow_clk();
        end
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
      if (entry.checkpoint)
        checkpoint(index);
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
        if (index == 1 && step == 0) begin
          probe_busy = 1;
          fork
            before_core_reset(index);
          join_none
        end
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
  // Register port at slower clk periods
  // ==========================================================================
  // A part may run clk at any period from its grade's own up, and the register
  // port must keep its rules at every ratio to cfg_clk. The abandoned write
  // and read are therefore repeated with clk at 85, 67, 50 and 33% of the
  // run's frequency. At the fast grade the first of these is about 127.5 MHz.
  localparam real SLOW_CLK_FACTORS [4] = '{1.0 / 0.85, 1.5, 2.0, 3.0};
  localparam int  SLOW_CLK_STEPS       = 21;
  localparam real SLOW_CLK_OFFSET_STEP = 5.0;

  task automatic set_clk_period(real period);
    clk_period = period;
    repeat (2) @(posedge clk);
  endtask

  task automatic sweep_slow_clk();
    logic [7:0] targets [8] = '{ADDR_LINE_LEN, ADDR_RSET, ADDR_RSHIFT, ADDR_QUANT, ADDR_CHAN_SHIFT,
                                ADDR_IRQ_ENABLE, ADDR_CTRL, ADDR_COEF_FIRST};
    real own_period = clk_period;
    string periods = "";
    logic [31:0] rdata;
    logic [31:0] value;
    bit abandoned;
    bit acked_first;
    bit tie;
    int resets = 0;
    int performed = 0;

    ack_latency_low = 1.0e9;
    ack_latency_high = 0.0;
    foreach (SLOW_CLK_FACTORS[f]) begin
      real period = $floor(own_period * SLOW_CLK_FACTORS[f] * 1000.0 + 0.5) / 1000.0;
      periods = {periods, f == 0 ? "" : ", ", $sformatf("%.3f", period)};
      set_clk_period(period);

      for (int step = 0; step < SLOW_CLK_STEPS; step++) begin
        real offset = SLOW_CLK_OFFSET_STEP * step;
        logic [7:0] target = targets[(step + f) % 8];
        logic [31:0] old;
        string where;

        // Register port reset during a write
        if (target == ADDR_COEF_FIRST)
          target = ADDR_COEF_FIRST + (3 * step + f) % 32;
        old = shadow[target];
        value = fresh_value(target, old, step + f);
        where = $sformatf("clk at %.3f ns, register port reset %.1f ns into a write of %02x", period, offset,
                          target);
        access_with_reset(0, offset, 1, target, value, rdata, abandoned, acked_first, tie);
        resets++;
        cfg_read(target, rdata);
        rdata &= field_mask(target);
        if (!abandoned && !tie && rdata != value)
          fail($sformatf("%s: acknowledged, but it reads %08x", where, rdata));
        if (rdata != value && rdata != old)
          fail($sformatf("%s: it reads %08x, neither old %08x nor new %08x", where, rdata, old, value));
        if (rdata == value)
          performed++;
        shadow[target] = rdata;
        expect_register(ADDR_REPLICA_ADDR, shadow[ADDR_REPLICA_ADDR], where);

        // Register port reset during a read: the register and STATUS keep
        // their values whichever way the request ended
        target = targets[(step + f + 4) % 8];
        if (target == ADDR_COEF_FIRST)
          target = ADDR_COEF_FIRST + (3 * step + f + 16) % 32;
        where = $sformatf("clk at %.3f ns, register port reset %.1f ns into a read of %02x", period, offset,
                          target);
        access_with_reset(0, offset, 0, target, 0, rdata, abandoned, acked_first, tie);
        resets++;
        if (!abandoned && !tie && (rdata & field_mask(target)) != shadow[target])
          fail($sformatf("%s: acknowledged with %08x, expected %08x", where, rdata, shadow[target]));
        expect_register(target, shadow[target], where);
        expect_register(ADDR_REPLICA_ADDR, shadow[ADDR_REPLICA_ADDR], where);
        expect_register(ADDR_STATUS, 0, where);
      end
    end
    set_clk_period(own_period);
    $display("slower clk sweep: %0d accesses with a register port reset at clk periods of %s ns", resets, periods);
    $display("  writes: %0d performed, %0d not", performed, resets / 2 - performed);
    $display("  undisturbed accesses acknowledged %.1f to %.1f ns after the request", ack_latency_low,
             ack_latency_high);
  endtask

  // ==========================================================================
  // SET_FREE
  // ==========================================================================
  // A STATUS access cannot be aimed at a clk cycle from the register port
  // alone, so each request is placed on the cfg_clk edge whose first clk edge
  // after it lies a chosen number of cycles (the offset) after the line's or
  // stray sample's first cycle. The line or sample is held back to suit.
  // Each such edge and the three after it lie at least 0.6 ns from a clk
  // edge, and each of those three has as many clk edges before it as it would
  // from a request 1.5 ns after a clk edge, so that the port crosses into clk
  // at the same offset however many cfg_clk stages it uses.
  real    clk_rise_time = -1.0;
  real    clk_rise_period = 0.0;
  longint clk_rise_number = 0;
  real    cfg_rise_time = -1.0;
  real    cfg_fall_time = -1.0;
  real    cfg_rise_period = 0.0;
  real    cfg_low_time = 0.0;
  real    request_sample_time = 0.0;
  bit     request_seen = 0;
  bit     request_waiting = 0;
  longint request_cycle = 0;
  real    core_leave_time = 0.0;

  int pair_count = 0;
  int stray_count = 0;
  int read_low = -1000000;
  int read_high = 1000000;
  int write_low = 0;
  int write_high = 0;
  bit stray_read_seen [int];
  bit stray_write_kept [int];

  always @(posedge clk) begin
    if (clk_rise_time >= 0.0)
      clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    clk_rise_number = cycle + 1;
    if (request_waiting && $realtime > request_sample_time) begin
      request_cycle = cycle + 1;
      request_waiting = 0;
    end
    if (rst_n && posedges_since_release == 1)
      core_leave_time = $realtime;
  end

  always @(negedge cfg_clk)
    cfg_fall_time = $realtime;

  always @(posedge cfg_clk) begin
    if (cfg_rise_time >= 0.0)
      cfg_rise_period = $realtime - cfg_rise_time;
    cfg_rise_time = $realtime;
    cfg_low_time = $realtime - cfg_fall_time;
    if (cfg_req && !request_seen) begin
      request_seen = 1;
      request_sample_time = $realtime;
      request_waiting = 1;
    end else if (!cfg_req) begin
      request_seen = 0;
    end
  end

  localparam real REQUEST_PHASE  = 1.5;
  localparam real REQUEST_MARGIN = 0.6;

  function automatic real clk_phase(real t);
    real periods = (t - clk_rise_time) / clk_rise_period;
    return (periods - $floor(periods)) * clk_rise_period;
  endfunction

  // Cycle of the first clk rising edge after time t, or 0 where t or one of
  // the next three cfg_clk edges is out of phase. At the fast grade cfg_clk
  // is within 0.03% of three clk periods, so a fixed window of phases would
  // let a timed request wait about 3,300 cycles for its edge.
  function automatic longint clk_edge_after(real t);
    real phase = clk_phase(t);
    if (phase < REQUEST_MARGIN || phase > clk_rise_period - REQUEST_MARGIN)
      return 0;
    for (int stage = 1; stage <= 3; stage++) begin
      real later = phase + stage * cfg_rise_period;
      real reference = REQUEST_PHASE + stage * cfg_rise_period;
      real later_phase = later - $floor(later / clk_rise_period) * clk_rise_period;
      if (later_phase < REQUEST_MARGIN || later_phase > clk_rise_period - REQUEST_MARGIN
          || $floor(later / clk_rise_period) != $floor(reference / clk_rise_period))
        return 0;
    end
    return clk_rise_number + longint'($floor((t - clk_rise_time) / clk_rise_period)) + 1;
  endfunction

  task automatic plan_request(input longint earliest, input int offset, output real raise_at, output longint anchor);
    real lead = $realtime + 3.0 * cfg_rise_period;
    for (int k = 1; k < 100000; k++) begin
      real rise = cfg_rise_time + k * cfg_rise_period;
      longint request = clk_edge_after(rise);
      if (rise - cfg_low_time >= lead && request != 0 && request - offset >= earliest) begin
        raise_at = rise - cfg_low_time;
        anchor = request - offset;
        return;
      end
    end
    fail("no cfg_clk edge can take a timed request");
  endtask

  // Every accepted line up to this one has sent all its blocks
  function automatic bit lines_out(int index);
    int group = epoch_group[epoch];
    for (int previous = index; previous >= 0 && line_epoch[previous] == line_epoch[index]; previous--)
      if (line_number[previous] >= 0 && !sb.line_complete(group, line_number[previous]))
        return 0;
    return 1;
  endfunction

  task automatic start_trial(input int index, output longint anchor);
    real raise_at;
    if (run_name == "five_lines") begin
      start_handover_trial(index, anchor);
      return;
    end
    wait (!trial_busy);
    trial_busy = 1;
    if (lines[index].no_sol) begin
      int half = stray_trials / 2;
      bit write = stray_count >= half;
      int offset = STRAY_FIRST + stray_count % half;
      stray_count++;
      plan_request(cycle + 3, offset, raise_at, anchor);
      fork
        automatic bit trial_write = write;
        automatic int trial_offset = offset;
        automatic real trial_raise = raise_at;
        automatic longint trial_anchor = anchor;
        stray_trial(trial_write, trial_offset, trial_raise, trial_anchor);
      join_none
    end else begin
      int pair = pair_count++;
      if (pair < SET_FREE_EVENT_PAIRS) begin
        anchor = cycle + 2;
        fork
          automatic int trial_index = index;
          automatic int trial_pair = pair;
          automatic longint trial_anchor = anchor;
          event_pair(trial_index, trial_pair, trial_anchor);
        join_none
      end else begin
        bit write;
        int offset;
        next_trial(pair, write, offset);
        plan_request(cycle + 3, offset, raise_at, anchor);
        fork
          automatic int trial_index = index;
          automatic bit trial_write = write;
          automatic int trial_offset = offset;
          automatic real trial_raise = raise_at;
          automatic longint trial_anchor = anchor;
          set_free_trial(trial_index, trial_write, trial_offset, trial_raise, trial_anchor);
        join_none
      end
    end
  endtask

  // Bisection of the read and write boundaries, then each boundary twice
  task automatic next_trial(input int pair, output bit write, output int offset);
    int step = pair - SET_FREE_EVENT_PAIRS;
    if (step < SET_FREE_READ_PAIRS) begin
      write = 0;
      offset = read_high - read_low > 1 ? (read_low + read_high) / 2 : (step % 2 ? read_high : read_low);
      return;
    end

    step -= SET_FREE_READ_PAIRS;
    if (step == 0) begin
      if (read_high - read_low != 1)
        fail($sformatf("the read boundary of SET_FREE is still between offsets %0d and %0d", read_low, read_high));
      write_low = read_high - 9;
      write_high = read_high + 7;
    end
    if (step < SET_FREE_WRITE_PAIRS) begin
      write = 1;
      offset = write_high - write_low > 1 ? (write_low + write_high) / 2 : (step % 2 ? write_high : write_low);
      return;
    end

    step -= SET_FREE_WRITE_PAIRS;
    if (step == 0 && write_high - write_low != 1)
      fail($sformatf("the write boundary of SET_FREE is still between offsets %0d and %0d", write_low, write_high));
    write = step < 4;
    case (step / 2)
      0:       offset = write_low;
      1:       offset = write_high;
      2:       offset = read_low;
      default: offset = read_high;
    endcase
  endtask

  task automatic note_outcome(bit write, int offset, bit set_free, bit replica_set);
    string what = $sformatf("%s of STATUS at offset %0d from a set %0d line", write ? "write" : "read", offset,
                            replica_set);
    $display("SET_FREE trial: %s, SET_FREE %0d", what, set_free);
    if (!write) begin
      if (offset >= read_high && !set_free)
        fail($sformatf("%s does not see SET_FREE, but a read at offset %0d did", what, read_high));
      if (offset <= read_low && set_free)
        fail($sformatf("%s sees SET_FREE, but a read at offset %0d did not", what, read_low));
      if (set_free && offset < read_high)
        read_high = offset;
      if (!set_free && offset > read_low)
        read_low = offset;
    end else begin
      if (offset <= write_low && !set_free)
        fail($sformatf("%s cleared SET_FREE, but one at offset %0d left it set", what, write_low));
      if (offset >= write_high && set_free)
        fail($sformatf("%s left SET_FREE set, but one at offset %0d cleared it", what, write_high));
      if (set_free && offset > write_low)
        write_low = offset;
      if (!set_free && offset < write_high)
        write_high = offset;
    end
  endtask

  // The rise of a set alone must not set SET_FREE
  task automatic expect_rise_only(int index, longint anchor);
    logic [31:0] value;
    bit replica_set = lines[index].replica_set;
    wait (cycle >= anchor + 64);
    cfg_read(ADDR_STATUS, value);
    if (value[STATUS_SET_FREE])
      fail($sformatf("STATUS reads %08x %0d cycles into line %0d, though set %0d has only risen since %s", value,
                     request_cycle - anchor, index, replica_set, "SET_FREE was cleared"));
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != 2'b01 << replica_set)
      fail($sformatf("SETS_BUSY reads %08x during line %0d of set %0d alone", value, index, replica_set));
  endtask

  // Event pair: the first line's set falls while the second line holds the
  // other set, found by reading STATUS until SET_FREE is set
  task automatic event_pair(int index, int pair, longint anchor);
    logic [31:0] value;
    bit replica_set = lines[index].replica_set;
    int offset;
    int last_clear;
    expect_rise_only(index, anchor);
    last_clear = request_cycle - anchor;

    wait (cycle >= anchor + lines[index].count);
    forever begin
      cfg_read(ADDR_STATUS, value);
      offset = request_cycle - anchor;
      if (value[STATUS_SET_FREE])
        break;
      last_clear = offset;
      if (offset > lines[index].count + FALL_TIMEOUT) begin
        cfg_read(ADDR_SETS_BUSY, value);
        fail($sformatf("SET_FREE is still 0 %0d cycles after line %0d of set %0d started, SETS_BUSY %02x", offset,
                       index, replica_set, value[1:0]));
      end
    end
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != 2'b10 >> replica_set)
      fail($sformatf("SETS_BUSY reads %02x once SET_FREE is set after set %0d fell with set %0d busy", value[1:0],
                     replica_set, !replica_set));
    expect_irq(1, $sformatf("SET_FREE set by set %0d and enabled", replica_set));
    $display("SET_FREE event: set %0d fell with set %0d busy, read 0 at offset %0d and 1 at %0d", replica_set,
             !replica_set, last_clear, offset);

    // Polled requests are not phase-aligned, which can move them by a cycle
    read_low = last_clear - 2 > read_low ? last_clear - 2 : read_low;
    read_high = offset + 2 < read_high ? offset + 2 : read_high;
    if (read_low >= read_high)
      fail($sformatf("SET_FREE reads 0 at offset %0d but 1 at %0d in another pair", read_low, read_high));

    if (pair == 1) begin
      if (line_first[index + 1] < 0 || line_last[index + 1] >= 0)
        fail($sformatf("the register port reset must fall inside line %0d, which is not being sent", index + 1));
      port_reset_with_irq();
    end
    trial_busy = 0;
  endtask

  task automatic set_free_trial(int index, bit write, int offset, real raise_at, longint anchor);
    logic [31:0] value;
    logic [31:0] busy;
    bit abandoned;
    bit replica_set = lines[index].replica_set;
    expect_rise_only(index, anchor);

    if (raise_at - 60.0 > $realtime)
      #(raise_at - 60.0 - $realtime);
    port_access(write, ADDR_STATUS, write ? 32'h1 << STATUS_SET_FREE : 32'h0, value, abandoned, raise_at);
    if (request_cycle - anchor != offset)
      fail($sformatf("timed request taken at offset %0d, planned %0d", request_cycle - anchor, offset));

    // After a write, wait for the fall before reading the outcome
    if (write) begin
      do begin
        cfg_read(ADDR_SETS_BUSY, busy);
        if (cycle - anchor > lines[index].count + FALL_TIMEOUT)
          fail($sformatf("set %0d is still busy %0d cycles after line %0d started", replica_set, cycle - anchor,
                         index));
      end while (busy[replica_set]);
      cfg_read(ADDR_STATUS, value);
      expect_irq(value[STATUS_SET_FREE], $sformatf("write at offset %0d, STATUS %02x", offset, value));
    end

    // Only a trial finished before the other set falls is valid
    cfg_read(ADDR_SETS_BUSY, busy);
    if (!busy[!replica_set])
      fail($sformatf("set %0d fell before the outcome of the trial on line %0d was read", !replica_set, index));
    note_outcome(write, offset, value[STATUS_SET_FREE], replica_set);
    trial_busy = 0;
  endtask

  task automatic stray_trial(bit write, int offset, real raise_at, longint anchor);
    logic [31:0] value;
    bit abandoned;
    port_access(write, ADDR_STATUS, write ? 32'h1 << STATUS_STRAY : 32'h0, value, abandoned, raise_at);
    if (request_cycle - anchor != offset)
      fail($sformatf("timed request taken at offset %0d from a stray sample, planned %0d", request_cycle - anchor,
                     offset));
    wait (cycle >= anchor + 40);
    if (write) begin
      cfg_read(ADDR_STATUS, value);
      stray_write_kept[offset] = value[STATUS_STRAY];
    end else begin
      stray_read_seen[offset] = value[STATUS_STRAY];
    end
    cfg_write(ADDR_STATUS, 1 << STATUS_STRAY);
    trial_busy = 0;
  endtask

  // SET_FREE and STRAY follow one rule where a write meets the event, so the
  // distance from the last write that leaves the bit set to the first read
  // that sees it must be the same for both
  task automatic set_free_summary();
    int half = stray_trials / 2;
    int stray_read = 0;
    int stray_write = 0;
    bit found = 0;
    for (int offset = STRAY_FIRST; offset < STRAY_FIRST + half; offset++) begin
      if (!stray_read_seen.exists(offset) || !stray_write_kept.exists(offset))
        fail($sformatf("no STRAY trial at offset %0d", offset));
      if (stray_read_seen[offset] && !found) begin
        found = 1;
        stray_read = offset;
      end else if (!stray_read_seen[offset] && found) begin
        fail($sformatf("a read at offset %0d misses STRAY that one at %0d saw", offset, stray_read));
      end
    end
    if (!found || stray_read == STRAY_FIRST)
      fail("the read boundary of STRAY lies outside the offsets tried");

    found = 0;
    for (int offset = STRAY_FIRST + half - 1; offset >= STRAY_FIRST; offset--) begin
      if (stray_write_kept[offset] && !found) begin
        found = 1;
        stray_write = offset;
      end else if (!stray_write_kept[offset] && found) begin
        fail($sformatf("a write at offset %0d clears STRAY that one at %0d left set", offset, stray_write));
      end
    end
    if (!found || stray_write == STRAY_FIRST + half - 1)
      fail("the write boundary of STRAY lies outside the offsets tried");

    $display("SET_FREE: a write at offset %0d leaves it set and at %0d clears it, a read sees it from %0d",
             write_low, write_high, read_high);
    $display("STRAY: a write at offset %0d leaves it set and at %0d clears it, a read sees it from %0d",
             stray_write, stray_write + 1, stray_read);
    if (read_high - write_low != stray_read - stray_write)
      fail($sformatf("%s, but the last write that keeps SET_FREE comes %0d cycles before the first read %s %0d",
                     "a STATUS write meeting the event must leave the bit set", read_high - write_low,
                     "that sees it, and for STRAY", stray_read - stray_write));
    $display("SET_FREE kept by the write at offset %0d, which meets the event in its cycle", write_low);
  endtask

  // SET_FREE and the interrupt across a register port reset in mid-traffic
  task automatic port_reset_with_irq();
    logic [31:0] value;
    int rise_edge = 0;
    if (cfg_irq !== 1'b1)
      fail($sformatf("cfg_irq is %b before a register port reset with SET_FREE set and enabled", cfg_irq));
    @(negedge cfg_clk);
    #3.0;
    pulse_port_reset(50.0);
    fork
      for (int edge_count = 1; edge_count <= 8; edge_count++) begin
        @(posedge cfg_clk);
        #1.0;
        if (cfg_irq === 1'b1 && rise_edge == 0)
          rise_edge = edge_count;
        else if (cfg_irq !== 1'b1 && rise_edge != 0)
          fail($sformatf("cfg_irq fell again at cfg_clk edge %0d after a register port reset", edge_count));
      end
      begin
        cfg_read(ADDR_STATUS, value);
        if (!value[STATUS_SET_FREE])
          fail($sformatf("first access after a register port reset: STATUS reads %08x, SET_FREE lost", value));
        expect_exact(ADDR_IRQ_ENABLE, shadow[ADDR_IRQ_ENABLE], "IRQ_ENABLE after a register port reset");
      end
    join
    if (rise_edge < 4 || rise_edge > 5)
      fail($sformatf("cfg_irq is 1 again from cfg_clk edge %0d after a register port reset ends, %s", rise_edge,
                     "not two or three cycles after the port leaves reset at the second edge"));
    $display("register port reset with SET_FREE set: cfg_irq 1 again from cfg_clk edge %0d", rise_edge);
  endtask

  // SET_FREE set and a set busy when a core reset cuts a line
  task automatic before_core_reset(int index);
    logic [31:0] value;
    if (!lines_out(index - 1))
      fail($sformatf("line %0d started before every earlier line had left", index));
    cfg_read(ADDR_STATUS, value);
    if (!value[STATUS_SET_FREE])
      fail($sformatf("STATUS reads %08x after line %0d left, SET_FREE not set", value, index - 1));
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != 2'b01 << lines[index].replica_set)
      fail($sformatf("SETS_BUSY reads %02x during line %0d of set %0d", value[1:0], index, lines[index].replica_set));
    expect_irq(1, "SET_FREE set and enabled before a core reset");
    probe_busy = 0;
  endtask

  // The request goes up while the core is in reset, so it is served as the
  // core leaves reset
  task automatic after_core_reset();
    logic [31:0] value;
    wait (!rst_n);
    cfg_read(ADDR_STATUS, value);
    if (request_time >= core_leave_time)
      fail("the first request after a core reset went up after the core had left reset");
    if ((value & STATUS_MASK) != 0)
      fail($sformatf("first access after a core reset: STATUS reads %08x", value));
    expect_exact(ADDR_SETS_BUSY, 0, "SETS_BUSY after a core reset that cut a line");
    expect_exact(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset");
    expect_irq(0, "after a core reset");
    repeat (200) @(negedge clk);
    expect_exact(ADDR_STATUS, 0, "STATUS 200 cycles after a core reset, with only an ignored line since");
    probe_busy = 0;
  endtask

  task automatic checkpoint(int index);
    logic [31:0] value;
    logic [31:0] want = status_mem[checkpoints_done][31:0];
    string where = $sformatf("checkpoint %0d after line %0d", checkpoints_done, index);
    longint waited = 0;
    wait (!trial_busy);
    while (!lines_out(index)) begin
      @(negedge clk);
      if (++waited > 40000)
        fail($sformatf("%s: lines still sending after %0d cycles", where, waited));
    end

    cfg_read(ADDR_STATUS, value);
    if ((value & STATUS_MASK) != (want & STATUS_MASK))
      fail($sformatf("%s: STATUS reads %08x, the model gives %08x", where, value, want & STATUS_MASK));
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != want[17:16])
      fail($sformatf("%s: SETS_BUSY reads %08x, the model gives %0d", where, value, want[17:16]));
    expect_irq(|(want & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), where);

    cfg_write(ADDR_STATUS, 1 << STATUS_SET_FREE);
    want[STATUS_SET_FREE] = 0;
    expect_exact(ADDR_STATUS, want & STATUS_MASK, {where, " after writing 1 to SET_FREE"});
    expect_irq(|(want & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), {where, " after writing 1 to SET_FREE"});
    checkpoints_done++;
  endtask

  // ==========================================================================
  // Queue hand-over
  // ==========================================================================
  // A line is either waiting or active. QUEUE is read with its request timed,
  // as for SET_FREE, against a start of line that finds the compressor idle,
  // at offsets -10 to 5 in six passes. Every offset then lands on one clk
  // cycle, so the passes must agree. The first offset that sees the line
  // waiting gives the delay from a request to the cycle that the read
  // reports, which the groups below use to aim a start of line and a read at
  // one cycle.
  localparam int HANDOVER_FIRST   = -10;
  localparam int HANDOVER_OFFSETS = 16;
  localparam int HANDOVER_READS   = 96;
  localparam int HANDOVER_GROUPS  = 8;
  localparam int HANDOVER_TIMEOUT = 4000;

  int handover_reads = 0;
  int handover_seen [4] = '{0, 0, 0, 0};
  int waiting_from [HANDOVER_READS / HANDOVER_OFFSETS];
  int active_from [HANDOVER_READS / HANDOVER_OFFSETS];
  int request_delay = 0;

  int     group_count = 0;
  int     group_first = 0;
  int     handover_number = 0;
  longint meeting_cycle = 0;
  int     meeting_offset = 0;
  bit     meeting_go = 0;
  bit     twin_go = 0;
  logic [31:0] dropped_before = '0;

  // The meeting offset's bracket: the last offset that finds four lines
  // waiting and the first that finds the next line active
  int bracket_low = 0;
  int bracket_high = 0;
  bit low_probed = 0;
  bit high_probed = 0;
  int meetings_dropped = 0;
  int meetings_accepted = 0;

  task automatic plan_handover();
    int index = 0;
    int reads = 0;
    int groups = 0;
    handover_role.delete();
    foreach (lines[i])
      handover_role.push_back(ROLE_NONE);
    while (index < lines.size()) begin
      if (!lines[index].trial) begin
        index++;
      end else if (index + GROUP_LINES <= lines.size() && lines[index + 1].count < lines[index + 1].length) begin
        handover_role[index] = ROLE_FIRST;
        for (int k = 1; k <= 4; k++)
          handover_role[index + k] = ROLE_WAITING;
        handover_role[index + 5] = ROLE_MEETING;
        handover_role[index + 6] = ROLE_TWIN;
        handover_role[index + 7] = ROLE_CLOSING;
        for (int k = 1; k < GROUP_LINES; k++)
          if (lines[index + k].trial || lines[index + k].replica_set != lines[index].replica_set
              || (k < 7 && lines[index + k].count >= lines[index + k].length)
              || (k == 7 && lines[index + k].count != lines[index + k].length))
            fail($sformatf("lines.hex line %0d does not fit the hand-over group of line %0d", index + k, index));
        if (lines[index + 6].count != lines[index + 5].count || line_offset[index + 5] + lines[index + 5].count
            != line_offset[index + 6])
          fail($sformatf("lines.hex lines %0d and %0d of a hand-over group differ", index + 5, index + 6));
        groups++;
        index += GROUP_LINES;
      end else begin
        if (groups > 0)
          fail($sformatf("lines.hex line %0d is a timed QUEUE read after the hand-over groups", index));
        handover_role[index] = ROLE_READ;
        reads++;
        index++;
      end
    end
    if (reads != HANDOVER_READS || groups != HANDOVER_GROUPS)
      fail($sformatf("lines.hex has %0d timed QUEUE reads and %0d hand-over groups, the run needs %0d and %0d",
                     reads, groups, HANDOVER_READS, HANDOVER_GROUPS));
  endtask

  // Lines accepted so far, which is also the next line's number. Waits until
  // every block of them has arrived, so that the compressor is idle.
  task automatic wait_idle(int index, output int accepted);
    logic [31:0] value;
    longint waited = 0;
    cfg_read(ADDR_LINES_ACCEPTED, value);
    accepted = value[15:0];
    for (int number = 0; number < accepted; number++)
      while (!sb.line_complete(epoch_group[epoch], number % 256)) begin
        @(negedge clk);
        drive_idle();
        if (++waited > 40000)
          fail($sformatf("line %0d waits for line %0d, which is still sending", index, number));
      end
  endtask

  task automatic start_handover_trial(input int index, output longint anchor);
    real raise_at;
    int offset;
    wait (!trial_busy);
    trial_busy = 1;
    wait_idle(index, handover_number);
    cfg_write(ADDR_STATUS, 1 << STATUS_SET_FREE);

    if (handover_role[index] == ROLE_READ) begin
      offset = HANDOVER_FIRST + handover_reads % HANDOVER_OFFSETS;
      plan_request(cycle + 3, offset, raise_at, anchor);
      fork
        automatic int read_index = index;
        automatic int read_number = handover_number;
        automatic int read_offset = offset;
        automatic real read_raise = raise_at;
        automatic longint read_anchor = anchor;
        handover_read(read_index, read_number, read_offset, read_raise, read_anchor);
      join_none
      return;
    end

    if (handover_reads < HANDOVER_READS)
      fail("a hand-over group starts before the timed QUEUE reads have ended");
    cfg_read(ADDR_LINES_DROPPED, dropped_before);
    group_first = index;
    meeting_go = 0;
    twin_go = 0;
    if (group_count == 0) begin
      @(negedge clk);
      drive_idle();
      anchor = cycle + 2;
      meeting_cycle = 0;
      fork
        automatic int poll_index = index;
        handover_poll(poll_index, anchor);
      join_none
    end else begin
      meeting_offset = next_meeting();
      offset = meeting_offset - request_delay;
      plan_request(cycle + 3, offset, raise_at, anchor);
      meeting_cycle = anchor + meeting_offset;
      fork
        automatic int probe_index = index;
        automatic int probe_offset = offset;
        automatic real probe_raise = raise_at;
        automatic longint probe_anchor = anchor;
        handover_probe(probe_index, probe_offset, probe_raise, probe_anchor);
      join_none
    end
  endtask

  // A timed QUEUE read around a start of line with the compressor idle
  task automatic handover_read(int index, int number, int offset, real raise_at, longint anchor);
    logic [31:0] value;
    bit abandoned;
    int pass = handover_reads / HANDOVER_OFFSETS;
    int seen;
    port_access(0, ADDR_QUEUE, 0, value, abandoned, raise_at);
    if (request_cycle - anchor != offset)
      fail($sformatf("timed QUEUE read taken at offset %0d, planned %0d", request_cycle - anchor, offset));
    if (value == {16'd0, 8'(number), 8'h09})
      fail($sformatf("QUEUE reads %08x at offset %0d from the start of line %0d: the line is counted %s",
                     value, offset, number, "both waiting and active"));
    seen = value == 0 ? 0 : value == 1 ? 1 : value == {16'd0, 8'(number), 8'h08} ? 2 : 3;
    if (seen == 3)
      fail($sformatf("QUEUE reads %08x at offset %0d from the start of line %0d, expected 00000000, 00000001 %s",
                     value, offset, number, $sformatf("or %08x", {16'd0, 8'(number), 8'h08})));
    if (offset == HANDOVER_FIRST && seen != 0)
      fail($sformatf("QUEUE reads %08x at offset %0d, the first of the sweep, from the start of line %0d", value,
                     offset, number));
    if (offset == HANDOVER_FIRST) begin
      waiting_from[pass] = 1000;
      active_from[pass] = 1000;
    end
    if (seen >= 1 && waiting_from[pass] == 1000)
      waiting_from[pass] = offset;
    if (seen == 2 && active_from[pass] == 1000)
      active_from[pass] = offset;
    if ((seen == 0 && waiting_from[pass] != 1000) || (seen == 1 && active_from[pass] != 1000))
      fail($sformatf("QUEUE reads %08x at offset %0d from the start of line %0d, after a later state at a %s",
                     value, offset, number, "smaller offset"));
    handover_seen[seen]++;
    sets_busy_kept(number, lines[index].replica_set, "once the compressor has taken");
    replica_during_line(index, number);
    handover_reads++;

    if (handover_reads % HANDOVER_OFFSETS == 0) begin
      if (waiting_from[pass] == 1000 || active_from[pass] == 1000)
        fail($sformatf("pass %0d of the timed QUEUE reads never saw the line %s", pass,
                       waiting_from[pass] == 1000 ? "waiting" : "active"));
      if (waiting_from[pass] != waiting_from[0] || active_from[pass] != active_from[0])
        fail($sformatf("pass %0d of the timed QUEUE reads sees the line waiting from offset %0d and active %s",
                     pass, waiting_from[pass], $sformatf("from %0d, pass 0 from %0d and %0d", active_from[pass],
                     waiting_from[0], active_from[0])));
    end
    if (handover_reads == HANDOVER_READS) begin
      request_delay = 1 - waiting_from[0];
      $display("queue hand-over: %0d timed QUEUE reads at offsets %0d to %0d, %0d none, %0d waiting, %0d active",
               HANDOVER_READS, HANDOVER_FIRST, HANDOVER_FIRST + HANDOVER_OFFSETS - 1, handover_seen[0],
               handover_seen[1], handover_seen[2]);
      $display("  the line waits from offset %0d and is active from %0d in every pass, so a read reports %s",
               waiting_from[0], active_from[0], $sformatf("the cycle %0d after its request", request_delay));
    end
    trial_busy = 0;
  endtask

  // A REPLICA_DATA write and read of a word beyond both sets during the
  // line, for the access times. On every second line they wait until the
  // compressor loads the coefficients of its later visits, which come about
  // 280 cycles after the start of a 256-sample line.
  localparam logic [7:0] LOAD_MEETING_WORD  = 8'hF0;
  localparam int         LOAD_MEETING_DELAY = 280;

  task automatic replica_during_line(int index, int number);
    logic [31:0] value;
    logic [31:0] written = 32'h5A00_0000 | number;
    if (number % 2)
      wait (cycle >= line_first[index] + LOAD_MEETING_DELAY);
    cfg_write(ADDR_REPLICA_ADDR, LOAD_MEETING_WORD);
    cfg_write(ADDR_REPLICA_DATA, written);
    cfg_write(ADDR_REPLICA_ADDR, LOAD_MEETING_WORD);
    cfg_read(ADDR_REPLICA_DATA, value);
    if (value != written)
      fail($sformatf("replica word %02x reads %08x during line %0d, written %08x", LOAD_MEETING_WORD, value, number,
                     written));
  endtask

  // SETS_BUSY names the set of the lines in flight, and its bit has not
  // fallen since SET_FREE was cleared before the first of them
  task automatic sets_busy_kept(int number, bit replica_set, string when);
    logic [31:0] value;
    cfg_read(ADDR_SETS_BUSY, value);
    if (value[1:0] != 2'b01 << replica_set)
      fail($sformatf("SETS_BUSY reads %02x %s line %0d, with only set %0d in flight", value[1:0], when, number,
                     replica_set));
    cfg_read(ADDR_STATUS, value);
    if (value[STATUS_SET_FREE])
      fail($sformatf("STATUS reads %08x %s line %0d: a bit of SETS_BUSY fell while only set %0d was in flight",
                     value, when, number, replica_set));
  endtask

  // The meeting line's outcome against the QUEUE read of its cycle: dropped
  // with four lines waiting behind the active line, accepted with three. In
  // the cycle in which the compressor takes the next line, with none active
  // and four waiting, either outcome is allowed.
  task automatic judge_meeting(logic [31:0] value, int offset);
    logic [31:0] dropped;
    bit was_dropped;
    int active_line = value[15:8];
    int waiting = value[2:0];
    string where = $sformatf("start of line %0d cycles after the start of line %0d", offset, handover_number);
    wait (line_first[group_first + 5] >= 0);
    wait (cycle >= line_first[group_first + 5] + 3);
    cfg_read(ADDR_LINES_DROPPED, dropped);
    was_dropped = dropped[15:0] != dropped_before[15:0];
    if (value[3] ? active_line != handover_number && active_line != (handover_number + 1) % 256
                 || waiting != (handover_number + 4 - active_line + 256) % 256
                 : value[15:8] != 0 || waiting != 4)
      fail($sformatf("%s: QUEUE read in its cycle gives %08x, where line %0d active with 4 waiting, %s %s",
                     where, value, handover_number, $sformatf("none active with 4 or line %0d active with 3 fit,",
                     (handover_number + 1) % 256), $sformatf("and the start of line was %s",
                     was_dropped ? "dropped" : "accepted")));
    if (waiting == 4 && value[3] && !was_dropped)
      fail($sformatf("%s found 4 lines waiting (QUEUE %08x) but was accepted", where, value));
    if (waiting < 4 && was_dropped)
      fail($sformatf("%s found %0d lines waiting (QUEUE %08x) but was dropped, LINES_DROPPED %0d to %0d", where,
                     waiting, value, dropped_before[15:0], dropped[15:0]));
    if (waiting == 4)
      meetings_dropped++;
    else
      meetings_accepted++;
    $display("hand-over group %0d: start of line at offset %0d from line %0d, QUEUE %08x in its cycle, %s",
             group_count, offset, handover_number, value, was_dropped ? "dropped" : "accepted");
    twin_go = 1;
  endtask

  // First group: QUEUE is polled until the second line is active, for a
  // first bracket of the hand-over, and the meeting line then starts
  task automatic handover_poll(int index, longint anchor);
    logic [31:0] value;
    int state;
    bracket_low = -1;
    bracket_high = -1;
    wait (line_first[index] >= 0);
    forever begin
      cfg_read(ADDR_QUEUE, value);
      state = request_cycle - anchor + request_delay;
      if (value[3] && value[15:8] == (handover_number + 1) % 256) begin
        bracket_high = state + 2;
        break;
      end
      if (value[3] && value[15:8] != handover_number)
        fail($sformatf("QUEUE reads %08x while line %0d runs", value, handover_number));
      bracket_low = state - 2;
      if (cycle - anchor > HANDOVER_TIMEOUT)
        fail($sformatf("line %0d still runs %0d cycles after its start", handover_number, cycle - anchor));
    end
    if (bracket_low < 0)
      fail("QUEUE showed the second line of a hand-over group active at its first read");
    meeting_go = 1;
    wait (line_first[index + 5] >= 0);
    meeting_offset = line_first[index + 5] - anchor;
    judge_meeting(value, meeting_offset);
    sets_busy_kept(handover_number, lines[index].replica_set, "after the hand-over from");
  endtask

  // Later groups: the meeting line's start and a timed QUEUE read aimed at
  // one cycle, which bisects the bracket
  function automatic int next_meeting();
    if (bracket_high - bracket_low > 1)
      return (bracket_low + bracket_high) / 2;
    if (!low_probed)
      return bracket_low;
    if (!high_probed)
      return bracket_high;
    return group_count % 2 ? bracket_low : bracket_high;
  endfunction

  task automatic handover_probe(int index, int offset, real raise_at, longint anchor);
    logic [31:0] value;
    bit abandoned;
    port_access(0, ADDR_QUEUE, 0, value, abandoned, raise_at);
    if (request_cycle - anchor != offset)
      fail($sformatf("timed QUEUE read taken at offset %0d, planned %0d", request_cycle - anchor, offset));
    judge_meeting(value, meeting_offset);
    if (value[2:0] == 4) begin
      if (meeting_offset >= bracket_high) begin
        bracket_high = meeting_offset + 4;
        high_probed = 0;
      end
      bracket_low = meeting_offset;
      low_probed = 1;
    end else begin
      if (meeting_offset <= bracket_low) begin
        bracket_low = meeting_offset - 4;
        low_probed = 0;
      end
      bracket_high = meeting_offset;
      high_probed = 1;
    end
    sets_busy_kept(handover_number, lines[index].replica_set, "around the hand-over from");
  endtask

  // The meeting line starts on its cycle, the twin once the meeting line's
  // outcome is read, and the closing line once no line waits
  task automatic hold_handover_line(input int index, output longint anchor);
    logic [31:0] value;
    longint waited = 0;
    case (handover_role[index])
      ROLE_MEETING: begin
        while (meeting_cycle == 0 && !meeting_go) begin
          @(negedge clk);
          drive_idle();
        end
        if (meeting_cycle == 0) begin
          @(negedge clk);
          drive_idle();
          meeting_cycle = cycle + 2;
        end
        anchor = meeting_cycle;
      end
      ROLE_TWIN: begin
        while (!twin_go) begin
          @(negedge clk);
          drive_idle();
        end
        @(negedge clk);
        drive_idle();
        anchor = cycle + 2;
      end
      default: begin
        do begin
          cfg_read(ADDR_QUEUE, value);
          if (++waited > 200)
            fail($sformatf("QUEUE still reads %08x in the hand-over group of line %0d", value, handover_number));
        end while (value[2:0] != 0);
        @(negedge clk);
        drive_idle();
        anchor = cycle + 2;
        group_count++;
        if (group_count == HANDOVER_GROUPS)
          handover_summary();
        trial_busy = 0;
      end
    endcase
  endtask

  task automatic handover_summary();
    if (!low_probed || !high_probed || bracket_high - bracket_low != 1)
      fail($sformatf("%0d hand-over groups left the hand-over between offsets %0d and %0d", HANDOVER_GROUPS,
                     bracket_low, bracket_high));
    $display("queue hand-over with four waiting: a start of line at offset %0d finds 4 waiting and is dropped, %s",
             bracket_low, $sformatf("at %0d the next line is active with 3 waiting and it is accepted", bracket_high));
    $display("  %0d groups, %0d meeting lines dropped, %0d accepted", HANDOVER_GROUPS, meetings_dropped,
             meetings_accepted);
  endtask

  // ==========================================================================
  // Checks after traffic
  // ==========================================================================
  bit drop_rule = 0;

  task automatic drain();
    longint quiet = 0;
    longint seen = words_received;
    wait (!trial_busy && !probe_busy);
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
    expect_irq(|(status & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), $sformatf("STATUS %02x, IRQ_ENABLE %02x", status,
               shadow[ADDR_IRQ_ENABLE]));
  endtask

  task automatic framing_checks();
    logic [31:0] status;
    logic [31:0] value;
    int illegal_lengths [5] = '{0, 255, 300, 12544, 16128};
    int illegal_budgets [3] = '{0, 1, 7};

    // STATUS write-one-to-clear, bit by bit
    cfg_read(ADDR_STATUS, status);
    status &= STATUS_MASK;
    for (int b = 0; b <= STATUS_SET_FREE; b++)
      if (status[b]) begin
        cfg_write(ADDR_STATUS, 1 << b);
        status[b] = 0;
        expect_register(ADDR_STATUS, status, $sformatf("STATUS after writing 1 to bit %0d alone", b));
        expect_irq(|(status & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), $sformatf("STATUS %02x", status));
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

    // STATUS and IRQ_ENABLE have seven bits, and the upper ones read 0
    cfg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_exact(ADDR_IRQ_ENABLE, STATUS_MASK, "IRQ_ENABLE after writing FFFFFFFF");
    expect_exact(ADDR_STATUS, 1 << STATUS_CFG_ERROR, "STATUS with CFG_ERROR alone set");
    expect_irq(1, "CFG_ERROR set, IRQ_ENABLE 7F");
    cfg_write(ADDR_IRQ_ENABLE, 1 << STATUS_SET_FREE);
    expect_exact(ADDR_IRQ_ENABLE, 1 << STATUS_SET_FREE, "IRQ_ENABLE after writing 40");
    expect_irq(0, "CFG_ERROR set, IRQ_ENABLE 40");
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_exact(ADDR_STATUS, 0, "STATUS after writing FFFFFFFF");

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

  // A coefficient load during a register access
  always @(posedge clk)
    if (request_open && dut.u_replica.load_busy === 1'b1)
      access_met_load = 1;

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
    foreach (access_period[p])
      for (int kind = 0; kind < 6; kind++)
        if (access_count[p][kind] > 0)
          $display("register port access at clk %.3f ns, %s: worst %.1f ns from cfg_req to cfg_ack, %s",
                   access_period[p], ACCESS_KIND[kind], access_worst[p][kind],
                   $sformatf("%.1f cfg_clk and %.1f clk cycles, bound %.1f ns, %0d accesses",
                             access_worst[p][kind] / CFG_CLK_PERIOD, access_worst[p][kind] / access_period[p],
                             access_bound(kind >= 2, access_period[p]), access_count[p][kind]));
    $display("register port accesses left out of the bound check: %0d with a reset, %0d %s %0d %s",
             skipped_reset, skipped_period, "across a clk period change and", skipped_abandoned,
             "behind an abandoned access");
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
    if (id_value[31:16] != 16'h4348 || id_value[7:0] != 8'h02)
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
    if (pair_trials > 0)
      set_free_summary();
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
