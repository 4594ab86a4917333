// ============================================================================
// chn_replica.sv  Replica store, register access and coefficient loads
// ============================================================================

module chn_replica
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_done,
  output logic [31:0] rp_rdata,

  input  logic        ld_req,
  input  logic        ld_set,
  input  logic [2:0]  ld_band,
  output logic        ld_valid,
  output logic [3:0]  ld_index,
  output logic [31:0] ld_word,
  output logic        ld_done
);

  localparam int SET_WORDS = 4 * TAPS;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  logic        access_pending;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        load_busy;
  logic [7:0]  load_addr;
  logic [3:0]  load_index;
  logic        load_go;
  logic        access_go;
  logic        load_last;

  // A load that has issued its first word runs to its end. Before that, a
  // waiting register access takes the store first
  assign load_go   = load_busy && ((load_index != 4'd0) || !access_pending);
  assign access_go = access_pending && !load_go;
  assign load_last = (load_index == 4'(TAP_WORDS - 1));

  // The store keeps its contents through a core reset, so nothing that drives
  // its pins is cleared asynchronously. The request path and the store's
  // enables clear at clk edges, and the store's address and data registers
  // load every cycle from the request path, so every pin of the store changes
  // only at a clk edge. Where the reset lands on an edge, the enables may
  // resolve either way, but the address and data then come from registers
  // that did not change before that edge: a write is made whole or not at all
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
      access_we      <= 1'b0;
      access_addr    <= '0;
      access_wdata   <= '0;
      load_busy      <= 1'b0;
      load_addr      <= '0;
      load_index     <= '0;
    end else begin
      if (rp_req) begin
        access_pending <= 1'b1;
        access_we      <= rp_we;
        access_addr    <= rp_addr;
        access_wdata   <= rp_wdata;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end

      if (ld_req) begin
        load_busy  <= 1'b1;
        load_addr  <= (ld_set ? 8'(SET_WORDS) : 8'd0) + 8'(32'(ld_band) * TAP_WORDS);
        load_index <= '0;
      end else if (load_go) begin
        load_addr  <= load_addr + 8'd1;
        load_index <= load_last ? 4'd0 : load_index + 4'd1;
        load_busy  <= !load_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store port
  // ---------------------------------------------------------------------------
  logic        store_en;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_en <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_en <= load_go || access_go;
      store_we <= access_go && access_we;
    end
  end

  // Cleared one edge after the request path
  always_ff @(posedge clk) begin
    store_addr  <= load_go ? load_addr : access_addr;
    store_wdata <= access_wdata;
  end

  chn_sram_1p u_store (
    .clk   (clk),
    .en    (store_en),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // Capture register beside the SRAM, loaded every cycle with no gate in front
  logic [31:0] capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= store_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------
  // Stage 1 drives the SRAM, stage 2 is its read, stage 3 sits with capture
  typedef struct packed {
    logic       valid;
    logic       load;
    logic       write;
    logic       last;
    logic [3:0] index;
  } store_op_t;

  store_op_t op_1;
  store_op_t op_2;
  store_op_t op_3;
  logic      ld_last_out;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_1        <= '0;
      op_2        <= '0;
      op_3        <= '0;
      ld_valid    <= 1'b0;
      ld_index    <= '0;
      ld_word     <= '0;
      ld_last_out <= 1'b0;
      ld_done     <= 1'b0;
      rp_done     <= 1'b0;
      rp_rdata    <= '0;
    end else begin
      op_1.valid <= load_go || access_go;
      op_1.load  <= load_go;
      op_1.write <= access_go && access_we;
      op_1.last  <= load_go && load_last;
      op_1.index <= load_index;
      op_2       <= op_1;
      op_3       <= op_2;

      // Coefficient words
      ld_valid    <= op_3.valid && op_3.load;
      ld_last_out <= op_3.valid && op_3.load && op_3.last;
      ld_done     <= ld_valid && ld_last_out;
      if (op_3.valid && op_3.load) begin
        ld_index <= op_3.index;
        ld_word  <= capture;
      end

      // Register access
      rp_done <= op_3.valid && !op_3.load;
      if (op_3.valid && !op_3.load) begin
        rp_rdata <= op_3.write ? '0 : capture;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n) ld_req |-> !load_busy)
    else $error("chn_replica: load requested while one is in progress");

  assert property (@(posedge clk) disable iff (!reset_n) rp_req |-> !access_pending)
    else $error("chn_replica: register access requested while one waits");

endmodule
