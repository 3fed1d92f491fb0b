# Reserved tracks one track off
# The rule check must find the block's met4 wires on these tracks, which routing uses.
set reserved_phase [expr {($reserved_phase + 1) % $reserved_every}]
