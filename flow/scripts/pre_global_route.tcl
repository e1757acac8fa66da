# Before global routing

# Keep a quarter of the lower layers' tracks for pin access, and less on the
# upper layers, which reach no cell pins. At 25% on M5 the slice overflowed
# in 14 gcells, where wires cross its SRAMs on M5 alone. The floorplan stage
# stores the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

# Leave hold to the clock tree's closure at the top, as after the tree
if {!$::env(XFB_HOLD_REPAIR) && [info procs repair_timing_stock] eq ""} {
  rename repair_timing_helper repair_timing_stock
  proc repair_timing_helper {args} {
    repair_timing_stock -setup {*}$args
  }
}
