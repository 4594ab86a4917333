// ============================================================================
// chn_cfg_port_checks.sv  Register port payload held across the crossing
// ============================================================================

module chn_cfg_port_checks (
  input logic        cfg_clk,
  input logic        request_level,
  input logic        payload_we,
  input logic [7:0]  payload_addr,
  input logic [31:0] payload_wdata,
  input logic        cfg_we,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata
);

  initial $display("CHECK BOUND %m");

  logic [40:0] payload;
  logic [40:0] port_inputs;

  assign payload     = {payload_we, payload_addr, payload_wdata};
  assign port_inputs = {cfg_we, cfg_addr, cfg_wdata};

  // Payload hold
  // The clk side may take the payload at any of its edges while the request
  // level is 1. The check keeps running through a register port reset,
  // because an abandoned request keeps its level and is still performed.
  payload_held : assert property (@(posedge cfg_clk)
    request_level |=> (payload === $past(payload)))
    else $error("cfg port check: payload changed from we %b addr %02x data %08x to we %b addr %02x data %08x while the request level was 1",
                $past(payload_we), $past(payload_addr), $past(payload_wdata),
                $sampled(payload_we), $sampled(payload_addr), $sampled(payload_wdata));

  // Exercise count
  // Only an abandoned request lets the inputs move under a raised level, so
  // the count shows whether a run reached the case at all.
  int level_edges;
  int moved_edges;

  always @(posedge cfg_clk) begin
    if (request_level === 1'b1) begin
      level_edges++;
      if (port_inputs !== payload) begin
        moved_edges++;
      end
    end
  end

  final $display("CHECK COUNT cfg_port level edges %0d moved %0d", level_edges, moved_edges);

endmodule

bind chn_cfg_port chn_cfg_port_checks u_port_checks (.*);
