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
