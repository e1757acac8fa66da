# Top: before global routing

source $::env(XFB_FLOW_SCRIPTS)/pre_global_route.tcl

# Repair slew after the hold repair on placement parasitics
# On global-route parasitics the resizer routes each net it changes at
# once. In T27 that route stopped the stage on GRT-0183 (heap underflow in
# the router's 3D maze, nets u_merge/net20467 and, with the timing repair's
# cells legalized first, u_merge/net20460) at the start of this repair,
# whose wire buffers can land over a slice before legalization. On
# placement parasitics the new cells are legalized first, and the stage's
# incremental route after the repair routes their nets.
if {[info procs xfb_repair_design_stock] eq ""} {
  rename repair_design xfb_repair_design_stock
  proc repair_design {args} {
    if {[lindex [info level -1] 0] ne "xfb_hold_legs_repair"} {
      xfb_repair_design_stock {*}$args
      return
    }
    estimate_parasitics -placement
    xfb_repair_design_stock {*}$args
  }
}
