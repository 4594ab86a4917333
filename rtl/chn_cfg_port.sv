// ============================================================================
// chn_cfg_port.sv  Four-phase register port and its crossing
// ============================================================================

module chn_cfg_port (
  // Core side
  input  logic        clk,
  input  logic        reset_n,
  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        irq_level,

  // Register port side
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        core_reset_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq
);

  // The upper bit of each state is its acknowledge level. The two moves whose
  // condition a core reset can clear between edges, from accept and from
  // complete, each change one bit, so a core reset that lands on that edge
  // leaves the port in the state before the move or the state after it.
  typedef enum logic [1:0] {
    PORT_IDLE        = 2'b00,
    PORT_REQUEST     = 2'b01,
    PORT_ACKNOWLEDGE = 2'b11,
    PORT_RELEASE     = 2'b10
  } port_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE        = 2'b00,
    ACCESS_BUSY        = 2'b01,
    ACCESS_ACKNOWLEDGE = 2'b10
  } access_state_t;

  port_state_t   port_state;
  access_state_t access_state;

  logic        request_level;
  logic        request_sync;
  logic        ack_level;
  logic        ack_sync;
  logic [31:0] read_hold;

  // ---------------------------------------------------------------------------
  // cfg_clk side
  // ---------------------------------------------------------------------------
  logic request_in;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  logic accept;
  logic complete;

  assign accept   = (port_state == PORT_IDLE)
                 && request_in
                 && !request_level
                 && !ack_sync
                 && core_reset_cfg_n;
  assign complete = (port_state == PORT_REQUEST) && ack_sync;

  // Payload registers have no reset. They load on acceptance and again at
  // every edge of the request state until the request level has risen, from
  // inputs that hold until cfg_ack rises, and are then still while the core
  // side captures them. A reset that lands on the accepting edge can leave
  // them part loaded. A register port reset also clears the request state, and
  // after a core reset the payload loads again before the level rises, since
  // the level rises only from the registered request state, one edge after
  // the payload has loaded.
  logic        payload_we;
  logic [7:0]  payload_addr;
  logic [31:0] payload_wdata;

  always_ff @(posedge cfg_clk) begin
    if (accept || ((port_state == PORT_REQUEST) && !request_level)) begin
      payload_we    <= cfg_we;
      payload_addr  <= cfg_addr;
      payload_wdata <= cfg_wdata;
    end
  end

  // The read data loads at the first edge that sees the synchronized
  // acknowledge, and cfg_ack rises at the next edge only if the acknowledge is
  // still there. The acknowledge synchronizer is cleared by the core reset, so
  // a core reset that lands on the loading edge holds the acknowledge back,
  // and one that lands on the acknowledging edge finds the read data loaded
  // whole an edge before. The clk-side read data is cleared by the same reset,
  // so its clear has a whole cfg_clk period to be followed by the clear of the
  // acknowledge synchronizer. The move from the request state to the
  // acknowledge state changes only the upper bit, so a core reset that clears
  // the synchronizer at the acknowledging edge either raises cfg_ack, with the
  // read data whole, or leaves the request waiting to be served after the
  // reset. The acknowledge states are left on the registered request and a
  // registered copy of the acknowledge, which no reset but the register port
  // reset moves between edges.
  logic read_loaded;
  logic ack_low;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      port_state  <= PORT_IDLE;
      cfg_rdata   <= '0;
      read_loaded <= 1'b0;
      ack_low     <= 1'b0;
    end else begin
      read_loaded <= complete;
      ack_low     <= !ack_sync;
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (complete && !read_loaded) begin
            cfg_rdata <= read_hold;
          end
          if (complete && read_loaded) begin
            port_state <= PORT_ACKNOWLEDGE;
          end
        end
        PORT_ACKNOWLEDGE: begin
          if (!request_in) begin
            port_state <= ack_low ? PORT_IDLE : PORT_RELEASE;
          end
        end
        default: begin
          if (ack_low) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_ack = port_state[1];

  // The level rises from the registered request state, never from the
  // accepting logic, which the register port reset clears. A register port
  // reset leaves the level alone, so an abandoned access still completes its
  // handshake and its acknowledge cannot be taken for a later request. A core
  // reset clears the level, and a request that is still waiting raises it
  // again when the core reset ends.
  always_ff @(posedge cfg_clk or negedge core_reset_cfg_n) begin
    if (!core_reset_cfg_n) begin
      request_level <= 1'b0;
    end else if (ack_sync) begin
      request_level <= 1'b0;
    end else if (port_state == PORT_REQUEST) begin
      request_level <= 1'b1;
    end
  end

  chn_sync u_ack_sync (
    .clk     (cfg_clk),
    .reset_n (core_reset_cfg_n),
    .d       (ack_level),
    .q       (ack_sync)
  );

  chn_sync u_irq_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_reset_n),
    .d       (irq_level),
    .q       (cfg_irq)
  );

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------
  chn_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request_level),
    .q       (request_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      acc_req      <= 1'b0;
      acc_we       <= 1'b0;
      acc_addr     <= '0;
      acc_wdata    <= '0;
      read_hold    <= '0;
    end else begin
      acc_req <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            acc_req      <= 1'b1;
            acc_we       <= payload_we;
            acc_addr     <= payload_addr;
            acc_wdata    <= payload_wdata;
            access_state <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (acc_done) begin
            read_hold    <= acc_rdata;
            access_state <= ACCESS_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign ack_level = access_state[1];

  // ---------------------------------------------------------------------------
  // Handshake checks
  // ---------------------------------------------------------------------------
  a_request_held : assert property (
    @(posedge clk) disable iff (!reset_n)
    (access_state == ACCESS_BUSY) |-> request_sync);

  a_done_when_busy : assert property (
    @(posedge clk) disable iff (!reset_n)
    acc_done |-> (access_state == ACCESS_BUSY));

  a_ack_follows_request : assert property (
    @(posedge cfg_clk) disable iff (!core_reset_cfg_n)
    $rose(ack_sync) |-> request_level);

  a_no_request_during_ack : assert property (
    @(posedge cfg_clk) disable iff (!core_reset_cfg_n || !cfg_reset_n)
    !(request_level && cfg_ack));

endmodule
