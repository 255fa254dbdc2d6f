# commands of the team's tool set; the Makefile names only these variables

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
LAYOUT_VERSION = laypnr -version
SYNTHESIS_VERSION = gatesyn --version

# four-state simulation; the random start applies to the named module's registers and memories
SIMULATE_FOUR_STATE = poppy sim
FOUR_STATE_RANDOM_START = --seed $(1) --two-state=random:$(1) --two-state-module $(2)
