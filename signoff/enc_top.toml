include = ["signoff/enc_top.limits.toml", "signoff/enc_top.common.toml", "signoff/enc_top.sources.toml"]
design = "designs/enc_top.json"

# the layout stage that sign-off reads; runs on an earlier stage name it with -D layout=STAGE
[vars]
layout = "final"

[files]
synth = "build/flow/enc_top/synth.v"
def = "build/flow/enc_top/$layout.def"
gds = "build/flow/enc_top/final.gds"

[[macro]]
name = "enc_part"
lef = "build/flow/enc_part/abstract/enc_part.lef"
gds = "build/flow/enc_part/final.gds"
lib = { slow = "build/flow/enc_part/abstract/enc_part_slow.lib", typical = "build/flow/enc_part/abstract/enc_part_typ.lib", fast = "build/flow/enc_part/abstract/enc_part_fast.lib" }

# shift mode holds the ports to the same budgets as func
