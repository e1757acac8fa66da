# Before the clock tree

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average of all layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5
