# Delay cells on named scan links after global routing
#
# The slice's POST_GLOBAL_ROUTE_TCL. Each pin that XFB_HOLD_PINS names gets
# a delay cell beside it. These are scan links whose hold the global routes overrate by about 15 ps
# at FF, so the stage's repair passes them and the routed slice misses.
# A delay cell added on the routed database could not be routed in a new
# session (DRT-1231 at pins away from the cells), so it goes in here, with
# only the touched nets routed again.
proc xfb_hold_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell $::env(XFB_HOLD_PIN_CELL)
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  set index 0
  foreach name $::env(XFB_HOLD_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "hold_pins: $name names [llength $pin] pins, not one" }
    set full [get_full_name $pin]
    set before_min [get_property $pin slack_min]
    set before_max [get_property $pin slack_max]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getOrigin] x y
    incr index
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name xfb_hold_pin_$index -net_name xfb_hold_pin_net_$index
    puts [format "hold_pins: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps with %s" $full \
      $before_min [get_property [get_pins $full] slack_min] $before_max [get_property [get_pins $full] slack_max] $cell]
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {[env_var_exists_and_non_empty XFB_HOLD_PINS]} { xfb_hold_pins }
