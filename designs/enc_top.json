{
 "top": "enc_top",
 "files": [
  "rtl/enc_pkg.sv",
  "rtl/enc_channel.sv",
  "rtl/enc_clock_gate.sv",
  "rtl/enc_crc.sv",
  "rtl/enc_fbuf.sv",
  "rtl/enc_irq.sv",
  "rtl/enc_line.sv",
  "rtl/enc_match.sv",
  "rtl/enc_merge.sv",
  "rtl/enc_packer.sv",
  "rtl/enc_part.sv",
  "rtl/enc_part_ring.sv",
  "rtl/enc_reset_sync.sv",
  "rtl/enc_ring_cdc.sv",
  "rtl/enc_seq.sv",
  "rtl/enc_snapshot.sv",
  "rtl/enc_sram_sp256x32.sv",
  "rtl/enc_sram_tp512x32.sv",
  "rtl/enc_sync.sv",
  "rtl/enc_top.sv",
  "rtl/enc_top_regs.sv",
  "rtl/enc_top_ring.sv",
  "rtl/enc_trigger.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "ring_clk",
   "period_ns": 25.0,
   "target_ns": 25.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "enc_tb",
  "files": [
   "tb/enc_tb_pkg.sv",
   "tb/enc_tb_config.sv",
   "tb/enc_ring_master.sv",
   "tb/enc_result_monitor.sv",
   "tb/enc_encoder.sv",
   "tb/enc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=smoke",
   "+test=ring",
   "+test=resets",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
   "+test=sequencer",
   "+test=latency",
   "+test=frames",
   "+test=snapshot",
   "+test=workload",
   "+test=control +limit_us=4000",
   "+test=position",
   "+test=protocols"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/enc_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "enc_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/enc_top/setup.tcl",
  "sdc": [
   "constraints/enc_top.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}