// ============================================================================
// chn_regs.sv  Register file, counters and status
// ============================================================================

module chn_regs
  import chn_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // Register port, clk side
  input  logic          acc_req,
  input  logic          acc_we,
  input  logic [7:0]    acc_addr,
  input  logic [31:0]   acc_wdata,
  output logic          acc_done,
  output logic [31:0]   acc_rdata,

  // Replica store access
  output logic          rp_req,
  output logic          rp_we,
  output logic [7:0]    rp_addr,
  output logic [31:0]   rp_wdata,
  input  logic          rp_done,
  input  logic [31:0]   rp_rdata,

  // Line settings
  output logic          cfg_enable,
  output logic [13:0]   cfg_line_len,
  output logic          cfg_rset,
  output logic [4:0]    cfg_rshift,
  output logic [2:0]    cfg_budget,
  output logic [3:0]    cfg_gain,
  output logic [4:0]    cfg_chan_shift,
  output logic [1023:0] coef,

  // Events
  input  logic          ev_line_accepted,
  input  logic          ev_line_dropped,
  input  logic          ev_line_ignored,
  input  logic          ev_line_short,
  input  logic          ev_stray,
  input  logic          ev_drop,

  // Queue and compressor state
  input  logic [2:0]    queue_count,
  input  logic [1:0]    sets_queued,
  input  logic          active,
  input  logic          active_set,
  input  logic [7:0]    active_line,

  output logic          irq_level
);

  localparam int         COUNTERS   = 6;
  localparam int         COEF_WORDS = 32;
  localparam logic [7:0] SET0_END = 8'(4 * TAPS);
  localparam logic [7:0] SET1_END = 8'(8 * TAPS);

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  logic write;
  logic replica_access;
  logic local_access;

  assign write          = acc_req && acc_we;
  assign replica_access = acc_req && (acc_addr == ADDR_REPLICA_DATA);
  assign local_access   = acc_req && (acc_addr != ADDR_REPLICA_DATA);

  logic write_ctrl;
  logic write_line_len;
  logic write_rset;
  logic write_rshift;
  logic write_quant;
  logic write_chan_shift;
  logic write_status;
  logic write_irq_enable;
  logic write_replica_addr;
  logic write_coef;

  assign write_ctrl         = write && (acc_addr == ADDR_CTRL);
  assign write_line_len     = write && (acc_addr == ADDR_LINE_LEN);
  assign write_rset         = write && (acc_addr == ADDR_RSET);
  assign write_rshift       = write && (acc_addr == ADDR_RSHIFT);
  assign write_quant        = write && (acc_addr == ADDR_QUANT);
  assign write_chan_shift   = write && (acc_addr == ADDR_CHAN_SHIFT);
  assign write_status       = write && (acc_addr == ADDR_STATUS);
  assign write_irq_enable   = write && (acc_addr == ADDR_IRQ_ENABLE);
  assign write_replica_addr = write && (acc_addr == ADDR_REPLICA_ADDR);
  assign write_coef         = write && (acc_addr[7:5] == ADDR_COEF_FIRST[7:5]);

  // ---------------------------------------------------------------------------
  // Value checks
  // ---------------------------------------------------------------------------
  // LINE_LEN takes the whole word, so bits above 13 must be zero
  logic line_len_legal;
  logic budget_legal;

  assign line_len_legal = (acc_wdata[31:14] == '0)
                       && (acc_wdata[7:0] == '0)
                       && (acc_wdata[13:8] != '0)
                       && (acc_wdata[13:8] <= 6'd48);
  assign budget_legal   = (acc_wdata[2:0] >= 3'd2) && (acc_wdata[2:0] <= 3'd6);

  logic cfg_error_event;

  assign cfg_error_event = (write_line_len && !line_len_legal)
                        || (write_quant && !budget_legal);

  // ---------------------------------------------------------------------------
  // Replica sets in flight
  // ---------------------------------------------------------------------------
  logic [1:0] sets_busy;
  logic [7:0] replica_addr;
  logic       replica_in_set0;
  logic       replica_in_set1;
  logic       set_conflict_event;

  assign sets_busy[0] = sets_queued[0] || (active && !active_set);
  assign sets_busy[1] = sets_queued[1] || (active && active_set);

  // Words at or above 8 x TAPS belong to no set
  assign replica_in_set0    = replica_addr < SET0_END;
  assign replica_in_set1    = !replica_in_set0 && (replica_addr < SET1_END);
  assign set_conflict_event = replica_access && acc_we
                           && ((replica_in_set0 && sets_busy[0]) || (replica_in_set1 && sets_busy[1]));

  // A set falls free when its bit of SETS_BUSY goes from 1 to 0
  logic [1:0] sets_busy_last;
  logic       set_free_event;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sets_busy_last <= '0;
    end else begin
      sets_busy_last <= sets_busy;
    end
  end

  assign set_free_event = |(sets_busy_last & ~sets_busy);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  logic [STATUS_BITS-1:0] irq_enable;
  logic                   settings_load;
  logic                   settings_clk;

  assign settings_load = write_ctrl
                      || write_line_len
                      || write_rset
                      || write_rshift
                      || write_quant
                      || write_chan_shift
                      || write_irq_enable;

  chn_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .clk_gated   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable     <= 1'b0;
      cfg_line_len   <= LINE_LEN_RESET;
      cfg_rset       <= 1'b0;
      cfg_rshift     <= '0;
      cfg_budget     <= BUDGET_RESET;
      cfg_gain       <= '0;
      cfg_chan_shift <= '0;
      irq_enable     <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= acc_wdata[0];
      end
      if (write_line_len && line_len_legal) begin
        cfg_line_len <= acc_wdata[13:0];
      end
      if (write_rset) begin
        cfg_rset <= acc_wdata[0];
      end
      if (write_rshift) begin
        cfg_rshift <= acc_wdata[4:0];
      end
      if (write_quant && budget_legal) begin
        cfg_budget <= acc_wdata[2:0];
        cfg_gain   <= acc_wdata[7:4];
      end
      if (write_chan_shift) begin
        cfg_chan_shift <= acc_wdata[4:0];
      end
      if (write_irq_enable) begin
        irq_enable <= acc_wdata[STATUS_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Polyphase coefficients
  // ---------------------------------------------------------------------------
  logic [31:0]           coef_word [COEF_WORDS];
  logic [31:0]           coef_read;
  logic [COEF_WORDS-1:0] coef_load;
  logic [COEF_WORDS-1:0] coef_clk;

  // A gate for each word takes the place of the word's load multiplexers
  for (genvar word = 0; word < COEF_WORDS; word++) begin : gen_coef
    assign coef_load[word] = write_coef && (acc_addr[4:0] == 5'(word));

    chn_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_load[word]),
      .test_enable (scan_en),
      .clk_gated   (coef_clk[word])
    );

    always_ff @(posedge coef_clk[word] or negedge reset_n) begin
      if (!reset_n) begin
        coef_word[word] <= '0;
      end else begin
        coef_word[word] <= acc_wdata;
      end
    end

    assign coef[32*word +: 32] = coef_word[word];
  end

  always_comb begin
    coef_read = '0;
    for (int word = 0; word < COEF_WORDS; word++) begin
      if (acc_addr[4:0] == 5'(word)) begin
        coef_read = coef_word[word];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_event;
  logic [STATUS_BITS-1:0] status_clear;

  always_comb begin
    status_event                      = '0;
    status_event[STATUS_OVERFLOW]     = ev_drop;
    status_event[STATUS_QUEUE_FULL]   = ev_line_dropped;
    status_event[STATUS_SHORT_LINE]   = ev_line_short;
    status_event[STATUS_STRAY]        = ev_stray;
    status_event[STATUS_CFG_ERROR]    = cfg_error_event;
    status_event[STATUS_SET_CONFLICT] = set_conflict_event;
    status_event[STATUS_SET_FREE]     = set_free_event;
  end

  assign status_clear = write_status ? acc_wdata[STATUS_BITS-1:0] : '0;

  // An event in the cycle of a clearing write still sets its bit
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // Registered so that the synchronizer in cfg_clk sees one flip-flop
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  // Counter k sits at ADDR_LINES_ACCEPTED + k
  assign counter_event = {ev_line_short,
                          ev_stray,
                          ev_drop,
                          ev_line_ignored,
                          ev_line_dropped,
                          ev_line_accepted};

  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    logic counter_write;
    logic counter_load;
    logic counter_clk;

    assign counter_write = write && (acc_addr == ADDR_LINES_ACCEPTED + 8'(k));
    assign counter_load  = counter_write || (counter_event[k] && (counter[k] != 16'hFFFF));

    chn_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .clk_gated   (counter_clk)
    );

    // A write wins over an event in the same cycle
    always_ff @(posedge counter_clk or negedge reset_n) begin
      if (!reset_n) begin
        counter[k] <= '0;
      end else if (counter_write) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replica address and store access
  // ---------------------------------------------------------------------------
  logic replica_load;
  logic replica_clk;

  assign replica_load = write_replica_addr || replica_access;

  chn_clock_gate u_replica_gate (
    .clk         (clk),
    .enable      (replica_load),
    .test_enable (scan_en),
    .clk_gated   (replica_clk)
  );

  always_ff @(posedge replica_clk or negedge reset_n) begin
    if (!reset_n) begin
      replica_addr <= '0;
    end else if (write_replica_addr) begin
      replica_addr <= acc_wdata[7:0];
    end else begin
      replica_addr <= replica_addr + 8'd1;
    end
  end

  always_ff @(posedge replica_clk or negedge reset_n) begin
    if (!reset_n) begin
      rp_we    <= 1'b0;
      rp_addr  <= '0;
      rp_wdata <= '0;
    end else if (replica_access) begin
      rp_we    <= acc_we;
      rp_addr  <= replica_addr;
      rp_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rp_req <= 1'b0;
    end else begin
      rp_req <= replica_access;
    end
  end

  // ---------------------------------------------------------------------------
  // Version
  // ---------------------------------------------------------------------------
  logic [7:0] version;

  chn_version #(
    .VALUE (ID_VERSION)
  ) u_version (
    .version (version)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_data;

  // QUEUE shows line number 0 while no line is active
  always_comb begin
    read_data = '0;
    case (acc_addr)
      ADDR_ID:              read_data = {16'h4348, 8'(TAPS), version};
      ADDR_CTRL:            read_data[0] = cfg_enable;
      ADDR_LINE_LEN:        read_data[13:0] = cfg_line_len;
      ADDR_RSET:            read_data[0] = cfg_rset;
      ADDR_RSHIFT:          read_data[4:0] = cfg_rshift;
      ADDR_QUANT:           read_data[7:0] = {cfg_gain, 1'b0, cfg_budget};
      ADDR_CHAN_SHIFT:      read_data[4:0] = cfg_chan_shift;
      ADDR_STATUS:          read_data[STATUS_BITS-1:0] = status;
      ADDR_IRQ_ENABLE:      read_data[STATUS_BITS-1:0] = irq_enable;
      ADDR_SETS_BUSY:       read_data[1:0] = sets_busy;
      ADDR_LINES_ACCEPTED:  read_data[15:0] = counter[0];
      ADDR_LINES_DROPPED:   read_data[15:0] = counter[1];
      ADDR_LINES_IGNORED:   read_data[15:0] = counter[2];
      ADDR_SAMPLES_DROPPED: read_data[15:0] = counter[3];
      ADDR_STRAY_SAMPLES:   read_data[15:0] = counter[4];
      ADDR_LINES_SHORT:     read_data[15:0] = counter[5];
      ADDR_QUEUE:           read_data[15:0] = {active ? active_line : 8'd0, 4'd0, active, queue_count};
      ADDR_REPLICA_ADDR:    read_data[7:0] = replica_addr;
      default: begin
        if (acc_addr[7:5] == ADDR_COEF_FIRST[7:5]) begin
          read_data = coef_read;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  logic read_load;
  logic read_clk;

  assign read_load = local_access || rp_done;

  chn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= read_load;
    end
  end

  always_ff @(posedge read_clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_rdata <= '0;
    end else if (local_access) begin
      acc_rdata <= acc_we ? '0 : read_data;
    end else begin
      acc_rdata <= rp_we ? '0 : rp_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_request_not_during_done : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(acc_req && acc_done));

endmodule
