include = ["signoff/enc_top.limits.toml", "signoff/enc_top.common.toml"]
design = "designs/enc_top_eco.json"

# release 1.1: the released top around the changed partition
[files]
synth = "build/flow/enc_top/synth.v"
def = "build/eco/flow/enc_top/final.def"
gds = "build/eco/flow/enc_top/final.gds"

[[macro]]
name = "enc_part"
lef = "build/eco/flow/enc_part/abstract/enc_part.lef"
gds = "build/eco/flow/enc_part/final.gds"
lib = { slow = "build/eco/flow/enc_part/abstract/views/enc_part_slow.lib", typical = "build/eco/flow/enc_part/abstract/views/enc_part_typ.lib", fast = "build/eco/flow/enc_part/abstract/views/enc_part_fast.lib" }
report = "build/signoff/enc_part_eco/report.json"

[frozen]
start = "build/flow/enc_top/final.def"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the top is the released one, cell for cell and wire for wire"
