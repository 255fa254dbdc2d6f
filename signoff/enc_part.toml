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
