# Top: before global routing

source $::env(XFB_FLOW_SCRIPTS)/pre_global_route.tcl

# Legalize ahead of each slew repair
# In T27 the slew repair that follows the hold repair stopped on GRT-0183
# (heap underflow in the router's 3D maze, net u_merge/net20467) as it
# rerouted the nets that the timing repair had just changed, before any
# legalization. The repair's cells are legalized and their nets routed
# first, as the stock flow does after its own repairs.
if {[info procs xfb_repair_design_stock] eq ""} {
  rename repair_design xfb_repair_design_stock
  proc repair_design {args} {
    set aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$aware
    xfb_repair_design_stock {*}$args
  }
}
