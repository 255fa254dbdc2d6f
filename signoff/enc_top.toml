include = "signoff/enc_top.limits.toml"
design = "designs/enc_top.json"

[files]
synth = "build/flow/enc_top/synth.v"
def = "build/flow/enc_top/final.def"
gds = "build/flow/enc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "enc_part"
lef = "build/flow/enc_part/abstract/enc_part.lef"
gds = "build/flow/enc_part/final.gds"
lib = { slow = "build/flow/enc_part/abstract/enc_part_slow.lib", typical = "build/flow/enc_part/abstract/enc_part_typ.lib", fast = "build/flow/enc_part/abstract/enc_part_fast.lib" }

# shift mode holds the ports to the same budgets as func
[[timing.port]]
name = "enc_*"
modes = ["shift"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tbase_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
