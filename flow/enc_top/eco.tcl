# No ECO has been made on this block yet.
error "no ECO is defined for this block"
