include = "signoff/enc_part.limits.toml"
design = "designs/enc_part.json"

[files]
synth = "build/flow/enc_part/synth.v"
def = "build/flow/enc_part/final.def"
gds = "build/flow/enc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enc_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets, derived from the top's floorplan in the implementation document
[[timing.port]]
name = "part_id*"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "enc_*"
output_ns = [0.0, 4.8]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 13.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 13.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "start_i*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tbase_i*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_ready_i"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pos_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
