source [file join [file dirname [info script]] enc_part.sdc]

# Synthesis of the release 1.1 change only. The new cones are placed into the
# free sites of the released layout, away from their registers, and repaired
# with every released cell held, so synthesis builds the paths into POS for
# 6 ns. This tightens the clock's own check and is never read by the layout or
# by sign-off.
set_max_delay 6.0 -to [get_cells -hierarchical {*u_seq.pos*}]
