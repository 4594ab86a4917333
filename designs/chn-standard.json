{
 "top": "chn_top",
 "files": [
  "rtl/chn_pkg.sv",
  "rtl/chn_booth_encoder.sv",
  "rtl/chn_cfg_port.sv",
  "rtl/chn_clock_gate.sv",
  "rtl/chn_compressor.sv",
  "rtl/chn_compressor_4to2.sv",
  "rtl/chn_compressor_datapath.sv",
  "rtl/chn_csa_tree.sv",
  "rtl/chn_desc_queue.sv",
  "rtl/chn_echo.sv",
  "rtl/chn_fft8.sv",
  "rtl/chn_input.sv",
  "rtl/chn_output.sv",
  "rtl/chn_packer.sv",
  "rtl/chn_polyphase.sv",
  "rtl/chn_quantizer.sv",
  "rtl/chn_regs.sv",
  "rtl/chn_replica.sv",
  "rtl/chn_reset_sync.sv",
  "rtl/chn_sram_1p.sv",
  "rtl/chn_sram_2p.sv",
  "rtl/chn_sync.sv",
  "rtl/chn_tap_multiplier.sv",
  "rtl/chn_version.sv",
  "rtl/chn_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.843,
   "target_ns": 7.843
  },
  {
   "port": "cfg_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chn_tb",
  "files": [
   "tb/chn_tb_pkg.sv",
   "tb/chn_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=window_start",
   "+test=line_settings",
   "+test=ready_random",
   "+test=short_lines",
   "+test=stall",
   "+test=five_lines",
   "+test=port_resets",
   "+test=idle_drain",
   "+test=core_reset",
   "+test=framing",
   "+test=quantizer_limits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/chn_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/chn_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "A Reconfigurable Multiplier Architecture for Error-Resilient Applications in RISC-V Core"
  ]
 }
}
