include = ["signoff/enc_part.limits.toml", "signoff/enc_part.common.toml"]
design = "designs/enc_part_eco.json"

# release 1.1: the functional change on the released partition
[files]
synth = "build/eco/flow/enc_part/synth.v"
def = "build/eco/flow/enc_part/final.def"
gds = "build/eco/flow/enc_part/final.gds"

# Placement is not kept as a whole, because the change removes the cells of
# the old cones and lays fill afresh; the goals below hold every other cell
# where it stood.
[frozen]
start = "build/flow/enc_part/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "the change adds no register, so the clock tree stays; the partition's pins and outline are those that the top was built around"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "nets_rerouted"
max = 8000
