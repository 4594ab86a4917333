// ============================================================================
// resetrace_tb.sv  Resets on the register port's own clock edges
// ============================================================================

`timescale 1ns / 1ps

package resetrace_pkg;

  typedef struct packed {
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } request_t;

  // Read data of the clk-side access model
  function automatic logic [31:0] word(logic [7:0] address);
    return {address, ~address, address ^ 8'h5a, ~(address ^ 8'h5a)};
  endfunction

  function automatic bit same_access(request_t taken, request_t wanted);
    return taken.we === wanted.we && taken.addr === wanted.addr && (!wanted.we || taken.wdata === wanted.wdata);
  endfunction

endpackage

// ============================================================================
// Software on the register port
// ============================================================================
// Three accesses in turn, the second raised at test_raise and the third
// PAUSE cfg_clk cycles after the second has ended, so that a stale request
// state in the port would show as a second access. A register port reset
// abandons the access, which is raised again once the port is out of reset
// and cfg_ack is 0. A core reset only delays it.
//
// With hold at 0 or more the software releases late instead. It keeps
// cfg_req up for hold cycles after it has seen cfg_ack, moves the bus to
// LATE_BUS at once, which the Interface Specification allows once cfg_ack
// has risen, and raises the third access gap cycles after it has seen cfg_ack
// at 0. A register port reset seen in the hold ends it, because a request
// still raised when the port leaves reset is a new one.
module resetrace_software
  import resetrace_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           cfg_ack,
  input  logic [31:0]    cfg_rdata,
  input  request_t [2:0] requests,
  input  var real        test_raise,
  input  int             hold,
  input  int             gap,
  output logic           cfg_req,
  output logic           cfg_we,
  output logic [7:0]     cfg_addr,
  output logic [31:0]    cfg_wdata,
  output request_t       current,
  output logic           current_open,
  output int             current_raise,
  output request_t       abandoned,
  output logic           abandoned_valid,
  output int             abandoned_raise,
  output logic [2:0]     acknowledged,
  output var real        raised_at,
  output logic           finished,
  output int             errors
);

  localparam int       TIMEOUT  = 400;
  localparam int       PAUSE    = 40;
  localparam request_t LATE_BUS = '{we: 1'b1, addr: 8'h77, wdata: 32'hdead_beef};

  task automatic report(string message);
    $display("FAIL copy %0d: %s", INDEX, message);
    errors++;
  endtask

  initial begin
    cfg_req         = 1'b0;
    cfg_we          = 1'b0;
    cfg_addr        = '0;
    cfg_wdata       = '0;
    current         = '0;
    current_open    = 1'b0;
    current_raise   = -1;
    abandoned       = '0;
    abandoned_valid = 1'b0;
    abandoned_raise = -1;
    acknowledged    = '0;
    raised_at       = -1.0;
    finished        = 1'b0;
    errors          = 0;

    for (int r = 0; r < 3; r++) begin
      bit acked;
      acked = 0;
      while (!acked && errors == 0) begin
        int waited;
        waited = 0;

        // Raise
        if (r == 2)
          repeat (hold < 0 ? PAUSE : gap - 1) @(negedge cfg_clk);
        do
          @(negedge cfg_clk);
        while (cfg_rst_n !== 1'b1 || cfg_ack !== 1'b0 || (r == 1 && $realtime < test_raise - 0.5));
        {cfg_we, cfg_addr, cfg_wdata} = requests[r];
        current = requests[r];
        current_open = 1'b1;
        current_raise++;
        cfg_req = 1'b1;
        if (r == 1 && raised_at < 0.0)
          raised_at = $realtime;

        // Acknowledge or abandon
        forever begin
          @(negedge cfg_clk);
          if (cfg_ack === 1'b1) begin
            logic [31:0] want;
            want = requests[r].we ? '0 : word(requests[r].addr);
            acked = 1;
            current_open = 1'b0;
            acknowledged[r] = 1'b1;
            if (cfg_rdata !== want)
              report($sformatf("access %0d (%s of %02x) acknowledged with cfg_rdata %h, expected %h", r,
                               requests[r].we ? "write" : "read", requests[r].addr, cfg_rdata, want));
            break;
          end
          if (cfg_ack !== 1'b0)
            report($sformatf("cfg_ack is %b during access %0d", cfg_ack, r));
          if (cfg_rst_n !== 1'b1) begin
            abandoned = requests[r];
            abandoned_valid = 1'b1;
            abandoned_raise = current_raise;
            current_open = 1'b0;
            break;
          end
          if (++waited > TIMEOUT) begin
            report($sformatf("access %0d has no acknowledge after %0d cfg_clk cycles", r, TIMEOUT));
            break;
          end
        end

        // Late release
        if (acked && hold >= 0) begin
          {cfg_we, cfg_addr, cfg_wdata} = LATE_BUS;
          for (int c = 0; c < hold && cfg_rst_n === 1'b1; c++)
            @(negedge cfg_clk);
        end
        cfg_req = 1'b0;

        // Acknowledge falls
        waited = 0;
        while (acked && cfg_ack !== 1'b0 && errors == 0) begin
          @(negedge cfg_clk);
          if (++waited > TIMEOUT)
            report($sformatf("cfg_ack stays %b after access %0d", cfg_ack, r));
        end
      end
    end
    finished = 1'b1;
  end

endmodule

// ============================================================================
// One copy of the register port
// ============================================================================
// The port with the reset synchronizers of the top level, the software and a
// model of the clk-side access, which answers after LATENCY cycles.
module resetrace_copy
  import resetrace_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic           clk,
  input  logic           cfg_clk,
  input  logic           rst_n,
  input  logic           cfg_rst_n,
  input  request_t [2:0] requests,
  input  var real        test_raise,
  input  int             hold,
  input  int             gap,
  output logic           finished,
  output int             errors,
  output var real        raised_at
);

  localparam int LATENCY = 3;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;

  chn_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  chn_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (cfg_reset_n)
  );

  chn_reset_sync u_core_reset_cfg_sync (
    .clk         (cfg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_cfg_n)
  );

  // Register port
  logic        acc_req;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  chn_cfg_port dut (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .acc_req          (acc_req),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .irq_level        (1'b0),
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .core_reset_cfg_n (core_reset_cfg_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_irq          (cfg_irq)
  );

  // Access model
  logic       pending;
  logic [1:0] countdown;
  logic       access_we;
  logic [7:0] access_addr;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending   <= 1'b0;
      countdown <= '0;
      acc_done  <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= 1'b0;
      if (acc_req) begin
        pending     <= 1'b1;
        countdown   <= 2'(LATENCY - 1);
        access_we   <= acc_we;
        access_addr <= acc_addr;
      end else if (pending) begin
        countdown <= countdown - 2'd1;
        if (countdown == 2'd0) begin
          pending   <= 1'b0;
          acc_done  <= 1'b1;
          acc_rdata <= access_we ? '0 : word(access_addr);
        end
      end
    end
  end

  // Software
  request_t   current;
  logic       current_open;
  int         current_raise;
  request_t   abandoned;
  logic       abandoned_valid;
  int         abandoned_raise;
  logic [2:0] acknowledged;
  int         software_errors;

  resetrace_software #(
    .INDEX (INDEX)
  ) u_software (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .requests        (requests),
    .test_raise      (test_raise),
    .hold            (hold),
    .gap             (gap),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .current         (current),
    .current_open    (current_open),
    .current_raise   (current_raise),
    .abandoned       (abandoned),
    .abandoned_valid (abandoned_valid),
    .abandoned_raise (abandoned_raise),
    .acknowledged    (acknowledged),
    .raised_at       (raised_at),
    .finished        (finished),
    .errors          (software_errors)
  );

  // Acknowledge held until cfg_req falls
  // Sampled 1 ns after each cfg_clk edge, once a variant's registers have
  // been set and while cfg_req still has the value that the edge saw.
  logic ack_before = 1'b0;
  logic ack_held = 1'b0;
  int   ack_errors = 0;

  always @(posedge cfg_clk) begin
    #1.0;
    if (cfg_reset_n !== 1'b1 || cfg_req !== 1'b1) begin
      ack_held = 1'b0;
    end else if (ack_held && cfg_ack !== 1'b1) begin
      if (ack_errors++ == 0)
        $display("FAIL copy %0d: cfg_ack fell to %b at the cfg_clk edge at %.3f ns with cfg_req still 1", INDEX,
                 cfg_ack, $realtime - 1.0);
      ack_held = 1'b0;
    end else if (cfg_ack === 1'b1) begin
      ack_held = 1'b1;
    end
    if (cfg_reset_n === 1'b1 && cfg_ack === 1'b1 && ack_before !== 1'b1 && cfg_req !== 1'b1) begin
      if (ack_errors++ == 0)
        $display("FAIL copy %0d: cfg_ack rose at the cfg_clk edge at %.3f ns with no request raised", INDEX,
                 $realtime - 1.0);
    end
    ack_before = cfg_ack;
  end

  // Each request taken once
  // A take is counted to the access abandoned last while that access has
  // not been taken and no later request has, and otherwise to the request
  // waiting for its acknowledge. The request raised again after an abandon
  // repeats the abandoned one, so the first of their takes goes to the
  // abandoned access. A core reset starts a new count for every request.
  int access_errors = 0;
  int core_resets = 0;
  int take_count [int];
  int last_taken = -1;

  always @(negedge core_reset_n)
    core_resets++;

  always @(posedge clk) begin
    if (core_reset_n === 1'b1 && acc_req !== 1'b0 && access_errors == 0) begin
      request_t taken;
      int       raise;
      string    access;
      taken = {acc_we, acc_addr, acc_wdata};
      access = $sformatf("%s of %02x data %h", acc_we ? "a write" : "a read", acc_addr, acc_wdata);
      raise = -1;
      if (abandoned_valid && same_access(taken, abandoned) && !take_count.exists(abandoned_raise)
          && last_taken <= abandoned_raise)
        raise = abandoned_raise;
      else if (current_open && same_access(taken, current))
        raise = current_raise;

      if (acc_req !== 1'b1) begin
        $display("FAIL copy %0d: acc_req is %b", INDEX, acc_req);
        access_errors++;
      end else if ($isunknown({acc_we, acc_addr}) || (acc_we !== 1'b0 && $isunknown(acc_wdata))) begin
        $display("FAIL copy %0d: the clk side takes an access with unknown bits, we %b addr %h wdata %h", INDEX,
                 acc_we, acc_addr, acc_wdata);
        access_errors++;
      end else if (raise >= 0 && take_count.exists(raise) && take_count[raise] == core_resets) begin
        $display("FAIL copy %0d: the clk side takes %s twice with no core reset between", INDEX, access);
        access_errors++;
      end else if (raise >= 0) begin
        take_count[raise] = core_resets;
        if (raise > last_taken)
          last_taken = raise;
      end else if (abandoned_valid && same_access(taken, abandoned)) begin
        $display("FAIL copy %0d: the clk side takes %s, the access abandoned, %s", INDEX, access,
                 take_count.exists(abandoned_raise) ? "a second time" : "after a later request");
        access_errors++;
      end else if ((acknowledged[0] && same_access(taken, requests[0]))
                   || (acknowledged[1] && same_access(taken, requests[1]))
                   || (acknowledged[2] && same_access(taken, requests[2]))) begin
        $display("FAIL copy %0d: the clk side takes %s again after its acknowledge was seen", INDEX, access);
        access_errors++;
      end else begin
        $display("FAIL copy %0d: the clk side takes %s, which software never raised", INDEX, access);
        access_errors++;
      end
    end
  end

  assign errors = software_errors + access_errors + ack_errors;

endmodule

// ============================================================================
// Resets on one edge
// ============================================================================
module resetrace_tb;

  import resetrace_pkg::*;

  // The early copy's reset falls SKEW before the edge, the late copy's and
  // every variant's SKEW after it. A register bit that then differs between
  // the two copies sampled an input that the reset was moving. Such a bit is
  // unknown in every variant where its register is data (DATA_WIDTH bits or
  // wider). Where it is control it takes each of its two values in turn
  // across the variants, because a simulation branches on an unknown
  // condition as if it were 0 and would hide where the bit leads.
  // CFG_PHASE keeps the cfg_clk edges of the window 0.39 ns or more from a
  // clk edge at both grades' periods, and TEST_RAISE is a falling edge.
  // Software that releases late has windows of up to 20 edges, and at
  // 7.843 ns 20 cfg_clk edges meet every phase of clk, 0.39 ns apart, so
  // its runs start LATE_SHIFT later to keep every edge 0.19 ns or more from
  // a clk edge at all four periods.
  localparam int  VARIANTS      = 16;
  localparam int  CONTROL_BITS  = 4;
  localparam int  DATA_WIDTH    = 8;
  localparam real SKEW          = 0.02;
  localparam real RESET_WIDTH   = 45.0;
  localparam real CFG_PHASE     = 9.0;
  localparam real TEST_RAISE    = CFG_PHASE + 810.0;
  localparam real LATE_SHIFT    = 0.2;
  localparam real FINISH_AFTER  = 4000.0;

  real   period = 7.843;
  string case_name = "write";
  string reset_kind = "port";
  int    edge_index = 0;
  bit    no_reset = 0;
  int    hold = -1;
  int    gap = 1;
  string software = "";
  real   test_raise = TEST_RAISE + ($test$plusargs("hold=") ? LATE_SHIFT : 0.0);

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  // Each cycle is whole at 1 ps, so the edges do not drift against cfg_clk
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE + test_raise - TEST_RAISE);
    forever begin
      cfg_clk = 1'b1;
      #10.0 cfg_clk = 1'b0;
      #10.0;
    end
  end

  // Accesses: the one before, the one under test, one after
  request_t [2:0] requests;
  real            edge_time;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset=%s", reset_kind));
    no_reset = !$value$plusargs("edge=%d", edge_index);
    if ($value$plusargs("hold=%d", hold)) begin
      void'($value$plusargs("gap=%d", gap));
      software = $sformatf(" hold %0d gap %0d", hold, gap);
    end
    if (case_name == "write") begin
      requests[0] = '{we: 1'b0, addr: 8'h5a, wdata: 32'h0f0f_0f0f};
      requests[1] = '{we: 1'b1, addr: 8'ha5, wdata: 32'h3cc3_9669};
    end else begin
      requests[0] = '{we: 1'b1, addr: 8'h3c, wdata: 32'hf00f_55aa};
      requests[1] = '{we: 1'b0, addr: 8'hc3, wdata: 32'h1234_5678};
    end
    requests[2] = '{we: 1'b0, addr: 8'h66, wdata: 32'h0000_0000};
    edge_time = test_raise + 10.0 + 20.0 * edge_index;
  end

  // Copies
  logic rst_n_early     = 1'b0;
  logic cfg_rst_n_early = 1'b0;
  logic rst_n_late      = 1'b0;
  logic cfg_rst_n_late  = 1'b0;
  logic rst_n_first     = 1'b0;

  logic reference_finished;
  logic early_finished;
  logic late_finished;
  int   reference_errors;
  int   early_errors;
  int   late_errors;
  real  reference_raised;

  resetrace_copy #(.INDEX(-1)) reference (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n_first),
    .cfg_rst_n  (rst_n_first),
    .requests   (requests),
    .test_raise (test_raise),
    .hold       (hold),
    .gap        (gap),
    .finished   (reference_finished),
    .errors     (reference_errors),
    .raised_at  (reference_raised)
  );

  resetrace_copy #(.INDEX(-2)) early (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n_early),
    .cfg_rst_n  (cfg_rst_n_early),
    .requests   (requests),
    .test_raise (test_raise),
    .hold       (hold),
    .gap        (gap),
    .finished   (early_finished),
    .errors     (early_errors),
    .raised_at  ()
  );

  resetrace_copy #(.INDEX(-3)) late (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n_late),
    .cfg_rst_n  (cfg_rst_n_late),
    .requests   (requests),
    .test_raise (test_raise),
    .hold       (hold),
    .gap        (gap),
    .finished   (late_finished),
    .errors     (late_errors),
    .raised_at  ()
  );

  // Differences between the early and the late copy
  event  deposit;
  int    control_bits = 0;
  int    data_bits = 0;
  string differences = "";

  function automatic void note_difference(string name, int bit_index, bit data);
    if (data)
      data_bits++;
    else
      control_bits++;
    differences = {differences, $sformatf(" %s[%0d]%s", name, bit_index, data ? "" : "*")};
  endfunction

  logic [VARIANTS-1:0] variant_finished;
  int                  variant_errors [VARIANTS];

`define RESETRACE_REGISTER(name) \
  begin \
    logic [$bits(late.dut.name)-1:0] early_value; \
    logic [$bits(late.dut.name)-1:0] late_value; \
    logic [$bits(late.dut.name)-1:0] value; \
    early_value = early.dut.name; \
    late_value  = late.dut.name; \
    value       = copy.dut.name; \
    for (int b = 0; b < $bits(value); b++) begin \
      if (early_value[b] !== late_value[b]) begin \
        if ($bits(value) >= DATA_WIDTH) begin \
          value[b] = 1'bx; \
        end else begin \
          value[b] = ((k >> control) & 1) ? early_value[b] : late_value[b]; \
          control++; \
        end \
        if (k == 0) \
          note_difference(`"name`", b, $bits(value) >= DATA_WIDTH); \
      end \
    end \
    copy.dut.name = type(copy.dut.name)'(value); \
  end

  for (genvar k = 0; k < VARIANTS; k++) begin : variant
    resetrace_copy #(.INDEX(k)) copy (
      .clk        (clk),
      .cfg_clk    (cfg_clk),
      .rst_n      (rst_n_late),
      .cfg_rst_n  (cfg_rst_n_late),
      .requests   (requests),
      .test_raise (test_raise),
      .hold       (hold),
      .gap        (gap),
      .finished   (variant_finished[k]),
      .errors     (variant_errors[k]),
      .raised_at  ()
    );

    always @(deposit) begin
      int control;
      control = 0;
`include "registers.svh"
    end
  end

  // Edges of the access under test in the reference copy, counted from the
  // edge that samples cfg_req
  int  accept_edge = -100;
  int  level_edge = -100;
  int  ack_sync_edge = -100;
  int  load_edge = -100;
  int  ack_edge = -100;
  int  release_edge = -100;
  bit  clk_edge_near = 0;
  logic [31:0] last_rdata = '0;

  always @(posedge cfg_clk) begin
    int index;
    index = $rtoi(($realtime - (test_raise + 10.0)) / 20.0 + 100.5) - 100;
    #1.0;
    if (index >= 0) begin
      if (accept_edge < -1 && reference.dut.port_state != 2'b00)
        accept_edge = index;
      if (level_edge < -1 && reference.dut.request_level === 1'b1)
        level_edge = index;
      if (ack_sync_edge < -1 && reference.dut.ack_sync === 1'b1)
        ack_sync_edge = index;
      if (load_edge < -1 && reference.cfg_rdata !== last_rdata)
        load_edge = index;
      if (ack_edge < -1 && reference.cfg_ack === 1'b1)
        ack_edge = index;
      if (ack_edge >= 0 && release_edge < -1 && reference.cfg_ack === 1'b0)
        release_edge = index;
    end
    last_rdata = reference.cfg_rdata;
  end

  always @(posedge clk)
    if (!no_reset && $realtime > edge_time - 0.1 && $realtime < edge_time + 0.1)
      clk_edge_near = 1;

  // Resets
  initial begin
    #100.0;
    rst_n_first     = 1'b1;
    rst_n_early     = 1'b1;
    cfg_rst_n_early = 1'b1;
    rst_n_late      = 1'b1;
    cfg_rst_n_late  = 1'b1;
    if (!no_reset) begin
      #(edge_time - SKEW - $realtime);
      if (reset_kind == "core")
        rst_n_early = 1'b0;
      else
        cfg_rst_n_early = 1'b0;
      #(2.0 * SKEW);
      if (reset_kind == "core")
        rst_n_late = 1'b0;
      else
        cfg_rst_n_late = 1'b0;
      #(SKEW);
      -> deposit;
      #(RESET_WIDTH - 2.0 * SKEW);
      rst_n_early     = 1'b1;
      cfg_rst_n_early = 1'b1;
      rst_n_late      = 1'b1;
      cfg_rst_n_late  = 1'b1;
    end
  end

  // Verdict
  initial begin
    int errors;
    string where;
    #(test_raise + FINISH_AFTER);
    errors = reference_errors + early_errors + late_errors;
    for (int k = 0; k < VARIANTS; k++)
      errors += variant_errors[k];
    if (reference_raised != test_raise)
      $display("FAIL the access under test was raised at %.3f ns, not %.3f ns", reference_raised, test_raise);
    if (!reference_finished || !early_finished || !late_finished || !(&variant_finished))
      $display("FAIL copies still in their accesses: reference %b, early %b, late %b, variants %b",
               reference_finished, early_finished, late_finished, variant_finished);
    if (clk_edge_near)
      $display("FAIL a clk edge lies within 0.1 ns of the cfg_clk edge, so the reset also meets the clk side");
    if (control_bits > CONTROL_BITS)
      $display("FAIL %0d control bits differ, more than the %0d that the variants cover", control_bits,
               CONTROL_BITS);
    $display("EDGES accept %0d level %0d ack_sync %0d load %0d ack %0d release %0d", accept_edge, level_edge,
             ack_sync_edge, load_edge, ack_edge, release_edge);
    where = edge_index == accept_edge ? "accepting" : edge_index == ack_edge ? "acknowledging"
          : edge_index == load_edge ? "loading" : edge_index == level_edge ? "level"
          : edge_index == release_edge ? "releasing" : "";
    if (no_reset)
      $display("RESETRACE %s %s%s none: %s", case_name, reset_kind, software,
               errors == 0 && reference_finished ? "PASS" : "FAIL");
    else
      $display("RESETRACE %s %s%s %0d %s: %s, %0d control and %0d data bits differ:%s", case_name, reset_kind,
               software, edge_index, where == "" ? "-" : where,
               errors == 0 && reference_finished && early_finished && late_finished && &variant_finished
               && !clk_edge_near
               && control_bits <= CONTROL_BITS && reference_raised == test_raise ? "PASS" : "FAIL",
               control_bits, data_bits, differences == "" ? " none" : differences);
    $finish;
  end

endmodule
