{
 "top": "mau_hub",
 "files": [
  "rtl/mau_pkg.sv",
  "rtl/mau_cfg_bridge.sv",
  "rtl/mau_cfg_node.sv",
  "rtl/mau_cfg_word.sv",
  "rtl/mau_clock_gate.sv",
  "rtl/mau_sync.sv",
  "rtl/mau_sram_64x256.sv",
  "rtl/mau_hub.sv",
  "rtl/mau_hub_bubble.sv",
  "rtl/mau_hub_buffer.sv",
  "rtl/mau_hub_credit.sv",
  "rtl/mau_hub_hash.sv",
  "rtl/mau_hub_intake.sv",
  "rtl/mau_hub_key.sv",
  "rtl/mau_hub_link.sv",
  "rtl/mau_hub_match.sv",
  "rtl/mau_hub_queue.sv",
  "rtl/mau_hub_regs.sv",
  "rtl/mau_hub_sent_stale.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "config_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mau_tb",
  "files": [
   "rtl/mau_regfile_128x64.sv",
   "rtl/mau_stage.sv",
   "rtl/mau_stage_action_port.sv",
   "rtl/mau_stage_alu.sv",
   "rtl/mau_stage_bank_port.sv",
   "rtl/mau_stage_config.sv",
   "rtl/mau_stage_config_word.sv",
   "rtl/mau_stage_feedthrough.sv",
   "rtl/mau_stage_flow_filter.sv",
   "rtl/mau_stage_hash.sv",
   "rtl/mau_stage_held.sv",
   "rtl/mau_stage_key_crossbar.sv",
   "rtl/mau_stage_operand.sv",
   "rtl/mau_stage_ring.sv",
   "rtl/mau_stage_stale_decision.sv",
   "rtl/mau_stage_window.sv",
   "rtl/mau_stage_writeback.sv",
   "rtl/mau_top.sv",
   "rtl/mau_top_config.sv",
   "rtl/mau_top_reset.sv",
   "rtl/mau_top_station.sv",
   "tb/mau_tb_pkg.sv",
   "tb/mau_tb_parser.sv",
   "tb/mau_tb_monitor.sv",
   "tb/mau_tb_ring.sv",
   "tb/mau_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_hub",
  "plusargs": [
   "+test=workload",
   "+test=ring_write",
   "+test=stale_return",
   "+test=replay_order",
   "+test=flow_hold",
   "+test=queue_threshold",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=config_writes",
   "+test=local_interleave",
   "+test=remote_stale",
   "+test=consistency"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/mau_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mau_hub.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
