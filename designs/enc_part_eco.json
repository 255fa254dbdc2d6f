{
 "top": "enc_part",
 "files": [
  "build/eco/src/rtl/enc_pkg.sv",
  "build/eco/src/rtl/enc_channel.sv",
  "build/eco/src/rtl/enc_clock_gate.sv",
  "build/eco/src/rtl/enc_crc.sv",
  "build/eco/src/rtl/enc_fbuf.sv",
  "build/eco/src/rtl/enc_line.sv",
  "build/eco/src/rtl/enc_match.sv",
  "build/eco/src/rtl/enc_packer.sv",
  "build/eco/src/rtl/enc_part.sv",
  "build/eco/src/rtl/enc_part_ring.sv",
  "build/eco/src/rtl/enc_reset_sync.sv",
  "build/eco/src/rtl/enc_ring_cdc.sv",
  "build/eco/src/rtl/enc_seq.sv",
  "build/eco/src/rtl/enc_sram_sp256x32.sv",
  "build/eco/src/rtl/enc_sram_tp512x32.sv",
  "build/eco/src/rtl/enc_sync.sv"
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
   "build/eco/src/rtl/enc_pkg.sv",
   "build/eco/src/rtl/enc_channel.sv",
   "build/eco/src/rtl/enc_clock_gate.sv",
   "build/eco/src/rtl/enc_crc.sv",
   "build/eco/src/rtl/enc_fbuf.sv",
   "build/eco/src/rtl/enc_irq.sv",
   "build/eco/src/rtl/enc_line.sv",
   "build/eco/src/rtl/enc_match.sv",
   "build/eco/src/rtl/enc_merge.sv",
   "build/eco/src/rtl/enc_packer.sv",
   "build/eco/src/rtl/enc_part_ring.sv",
   "build/eco/src/rtl/enc_reset_sync.sv",
   "build/eco/src/rtl/enc_ring_cdc.sv",
   "build/eco/src/rtl/enc_seq.sv",
   "build/eco/src/rtl/enc_snapshot.sv",
   "build/eco/src/rtl/enc_sram_sp256x32.sv",
   "build/eco/src/rtl/enc_sram_tp512x32.sv",
   "build/eco/src/rtl/enc_sync.sv",
   "build/eco/src/rtl/enc_top.sv",
   "build/eco/src/rtl/enc_top_regs.sv",
   "build/eco/src/rtl/enc_top_ring.sv",
   "build/eco/src/rtl/enc_trigger.sv",
   "build/eco/src/tb/enc_tb_pkg.sv",
   "build/eco/src/tb/enc_tb_config.sv",
   "build/eco/src/tb/enc_ring_master.sv",
   "build/eco/src/tb/enc_result_monitor.sv",
   "build/eco/src/tb/enc_encoder.sv",
   "build/eco/src/tb/enc_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=smoke +cases=build/eco/src/tests/cases",
   "+test=ring +cases=build/eco/src/tests/cases",
   "+test=resets +cases=build/eco/src/tests/cases",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+5 +cases=build/eco/src/tests/cases",
   "+test=sequencer +cases=build/eco/src/tests/cases",
   "+test=latency +cases=build/eco/src/tests/cases",
   "+test=frames +cases=build/eco/src/tests/cases",
   "+test=snapshot +cases=build/eco/src/tests/cases",
   "+test=workload +cases=build/eco/src/tests/cases",
   "+test=control +limit_us=4000 +cases=build/eco/src/tests/cases",
   "+test=position +cases=build/eco/src/tests/cases",
   "+test=protocols +cases=build/eco/src/tests/cases"
  ],
  "instance": "dut.u_part0"
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/src/model/enc_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/enc_part/setup.tcl",
  "sdc": [
   "constraints/enc_part.sdc"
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
