# The clock tree stage is not yet run: the tree is built once the RTL is frozen.
error "clock tree synthesis is not yet part of the flow"
