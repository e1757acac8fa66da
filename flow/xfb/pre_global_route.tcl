# Top: before global routing

source $::env(XFB_FLOW_SCRIPTS)/pre_global_route.tcl

# Move repeaters out of the gaps between the slices
# Repair after the tree puts its repeaters on the straight line between a
# driver and its loads, often over a slice, and legalization then moves them
# to the nearest rows, the gaps between the slices. From there a net to the
# center crosses a slice on no horizontal layer below M8 (net16056 over
# slice 1, run T43). Every cell above the spine outside the center, except
# the tie cells and the clock tree, goes to the spine right below it.
set block [ord::get_db_block]
source [file join [file dirname [info script]] slice_edges.tcl]
lassign [xfb_slice_edges $block] spine_top center_west center_east
set row_height [expr {int(0.27 * [$block getDefUnits])}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TIE* [$master getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < $spine_top || ($x >= $center_west && $x <= $center_east)} { continue }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} { continue }
  $inst setLocation [$box xMin] [expr {$spine_top - 2 * $row_height}]
  incr moved
}
detailed_placement
puts "pre_global_route: $moved cells moved from the gaps between the slices to the spine"

# Repair slew after the hold repair on placement parasitics
# On global-route parasitics the resizer routes each net it changes at
# once. In T27 that route stopped the stage on GRT-0183 (heap underflow in
# the router's 3D maze, nets u_merge/net20467 and, with the timing repair's
# cells legalized first, u_merge/net20460) at the start of this repair,
# whose wire buffers can land over a slice before legalization. The repair
# therefore runs on placement parasitics inside an incremental route, so
# that the router learns of its new nets, and its cells are legalized
# before their nets are routed. Run outside an incremental route, the
# next legalization crashed in the router's dirty-net update (T27, third
# attempt). The placement estimate reads the slews low: with the stage's
# 10% margin, T27's route left 6 pins up to 10% over the limit at SS
# (u_merge/beat_data[189] QN at 339 ps), so this repair keeps a margin of
# XFB_GRT_SLEW_MARGIN percent.
if {[info procs xfb_repair_design_stock] eq ""} {
  rename repair_design xfb_repair_design_stock
  proc repair_design {args} {
    if {[lindex [info level -1] 0] ne "xfb_hold_legs_repair"} {
      xfb_repair_design_stock {*}$args
      return
    }
    set aware [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
    set index [lsearch -exact $args -slew_margin]
    if {$index >= 0} { set args [lreplace $args $index+1 $index+1 $::env(XFB_GRT_SLEW_MARGIN)] }
    global_route -start_incremental
    estimate_parasitics -placement
    xfb_repair_design_stock {*}$args
    detailed_placement
    global_route -end_incremental {*}$aware
    estimate_parasitics -global_routing
  }
}
