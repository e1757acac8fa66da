# Delay cells on scan links after global routing
#
# The slice's POST_GLOBAL_ROUTE_TCL. A scan link runs from a flop's output
# straight to the next flop's SI, so its hold rests on the repair alone, and
# the global routes overrate some links at FF: on F8's route five links that
# global routing had passed at 3 to 14 ps missed by up to 4.1 ps at sign-off,
# the worst of them left under the repair's 10 ps margin. Each SI pin
# under XFB_HOLD_SI_PS here, at most XFB_HOLD_SI_MAX of them worst first, and
# each pin that XFB_HOLD_PINS names get a delay cell beside them, where their
# setup slack can take it. A delay cell added on the routed database could
# not be routed in a new session (DRT-1231 at pins away from the cells), so
# they go in here, with only the touched nets routed again.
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
  # Setup slack that a pin must have to take the cell, which adds up to
  # 90 ps at SS (ps)
  set keep 110
  # Pin objects, and their names so that no pin gets two cells
  set pins {}
  set names {}
  if {[env_var_exists_and_non_empty XFB_HOLD_PINS]} {
    foreach name $::env(XFB_HOLD_PINS) {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "hold_pins: $name names [llength $pin] pins, not one" }
      lappend pins $pin
      lappend names [get_full_name $pin]
    }
  }
  if {[env_var_exists_and_non_empty XFB_HOLD_SI_PS]} {
    set limit $::env(XFB_HOLD_SI_PS)
    set bins {0 5 10 12 14 16 18 20 30}
    set counts [lrepeat [llength $bins] 0]
    set short {}
    set links 0
    foreach pin [get_pins -quiet */SI] {
      incr links
      set hold [get_property $pin slack_min]
      if {$hold eq ""} continue
      for {set bin 0} {$bin < [llength $bins] && $hold >= [lindex $bins $bin]} {incr bin} {}
      lset counts [expr {min($bin, [llength $bins] - 1)}] [expr {[lindex $counts [expr {min($bin, [llength $bins] - 1)}]] + 1}]
      if {$hold >= $limit} continue
      set setup [get_property $pin slack_max]
      set full [get_full_name $pin]
      if {$setup eq "" || $setup < $keep} {
        puts [format "hold_pins: %s hold %.1f ps, setup %s ps, left" $full $hold $setup]
        continue
      }
      if {[lsearch -exact $names $full] < 0} { lappend short [list $hold $pin] }
    }
    if {$links == 0} { error "hold_pins: no SI pin found" }

    # Report the links' hold at this stage, in bins below each bound
    set lower "-inf"
    foreach bound $bins count $counts {
      puts [format "hold_pins: SI hold from %s to %s ps: %d" $lower $bound $count]
      set lower $bound
    }
    puts "hold_pins: [llength $short] of $links SI pins under $limit ps of hold"

    # Take the worst where too many qualify
    set short [lsort -real -index 0 $short]
    if {[llength $short] > $::env(XFB_HOLD_SI_MAX)} {
      puts "hold_pins: only the worst $::env(XFB_HOLD_SI_MAX) get a cell"
      set short [lrange $short 0 [expr {$::env(XFB_HOLD_SI_MAX) - 1}]]
    }
    foreach item $short { lappend pins [lindex $item 1] }
  }
  if {![llength $pins]} {
    foreach inst $fixed { $inst setPlacementStatus PLACED }
    return
  }
  global_route -start_incremental
  set index 0
  foreach pin $pins {
    set full [get_full_name $pin]
    set before_min [get_property $pin slack_min]
    set before_max [get_property $pin slack_max]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getOrigin] x y
    incr index
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name xfb_hold_pin_$index -net_name xfb_hold_pin_net_$index
    puts [format "hold_pins: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps with %s" $full \
      $before_min [get_property $pin slack_min] $before_max [get_property $pin slack_max] $cell]
  }
  # Set the gather crossbar's padding again, so that no new cell takes the
  # free sites kept beside its multiplexer cells. This session's
  # legalization does not carry it (on F10 17 of the 506 cells stood in
  # those sites), and the flow clears PRE_DETAIL_PLACE_TCL outside
  # placement, so the script is named by its folder.
  source $::env(XFB_FLOW_SCRIPTS)/pre_detail_place.tcl
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }

  # Check without the padding, which the clock tree's and repairs'
  # legalizations before this stage did not keep everywhere (805 cells)
  if {[info exists padded]} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
  }
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {[env_var_exists_and_non_empty XFB_HOLD_PINS] || [env_var_exists_and_non_empty XFB_HOLD_SI_PS]} { xfb_hold_pins }
