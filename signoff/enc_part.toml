include = ["signoff/enc_part.limits.toml", "signoff/enc_part.common.toml"]
design = "designs/enc_part.json"

# the layout stage that sign-off reads; runs on an earlier stage name it with -D layout=STAGE
[vars]
layout = "final"

[files]
synth = "build/flow/enc_part/synth.v"
def = "build/flow/enc_part/$layout.def"
gds = "build/flow/enc_part/final.gds"

