# commands of the team's tool set; the Makefile names only these variables

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
LAYOUT_VERSION = laypnr -version
SYNTHESIS_VERSION = gatesyn --version
