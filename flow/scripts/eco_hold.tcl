# Hold delay cells on the routed database
#
# Run before the filler cells, after the flavour swaps (flow/scripts/eco_vt.tcl),
# where XFB_ECO_HOLD is 1. Hold misses that no flavour swap can mend, such
# as a scan link from a flop's output straight to the next flop's SI, get a
# delay cell beside their endpoint, and only the touched nets are routed
# again. F3's sign-off missed hold at FF by 4.1 ps on 5 scan links after
# the swaps had left them above 6 ps on the route's own extraction.

source $::env(XFB_FLOW_SCRIPTS)/route_fix.tcl

# Endpoints under target at either corner, worst first
proc xfb_eco_hold_ends {target} {
  set ends [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path_end slack]
      if {![dict exists $ends $name] || [dict get $ends $name] > $slack} { dict set ends $name $slack }
    }
  }
  return [lsort -real -stride 2 -index 1 [dict get $ends]]
}

proc xfb_eco_hold {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set target $::env(XFB_ECO_HOLD_TARGET)
  set most $::env(XFB_ECO_HOLD_MAX)
  set cell $::env(XFB_ECO_HOLD_CELL)
  # A cell must leave its endpoint this much setup slack at SS (ps)
  set keep 40

  # Take the given pins alone where XFB_ECO_HOLD_PINS names them, since the
  # flow's constraints also time scan_en into every SE pin and find
  # hundreds of endpoints that sign-off does not
  if {[info exists ::env(XFB_ECO_HOLD_PINS)] && [llength $::env(XFB_ECO_HOLD_PINS)]} {
    set ends {}
    foreach name $::env(XFB_ECO_HOLD_PINS) {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "eco_hold: $name names [llength $pin] pins, not one" }
      lappend ends [get_full_name $pin] [get_property $pin slack_min]
    }
  } else {
    set ends [xfb_eco_hold_ends $target]
  }
  set count [expr {[llength $ends] / 2}]
  puts "eco_hold: $count endpoints under $target ps of hold at FF or SS"
  if {$count > $most} {
    puts "eco_hold: more than $most, only the worst $most get a cell"
    set ends [lrange $ends 0 [expr {2 * $most - 1}]]
  }
  if {$count == 0} return

  # Keep every cell where it stands; only the new cells are placed
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }

  set nets [dict create]
  set links {}
  set inserted {}
  set index 0
  foreach {name slack} $ends {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "eco_hold: $name is a port, left"
      continue
    }
    set before [get_property $pin slack_max]
    if {$before eq "" || $before < $keep + 30} {
      puts [format "eco_hold: %s at %.1f ps, setup slack %s ps, left" $name $slack $before]
      continue
    }
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_before [expr {[llength $driver] == 1 ? [get_property $driver slack_max] : ""}]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getOrigin] x y
    incr index
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name xfb_eco_hold_$index -net_name xfb_eco_hold_net_$index
    # The cell's full name takes the load's module as its scope, so it is
    # found through the endpoint's new net
    set new_net [get_nets -of_objects [get_pins $name]]
    set buffer [get_cells -quiet -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
    if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $cell} {
      error "eco_hold: no $cell found at $name after insert_buffer"
    }
    set buffer_name [get_full_name $buffer]
    # Take the cell out again where it leaves too little setup slack
    # or slows the driver's other paths into a setup miss
    set after [get_property [get_pins $name] slack_max]
    set driver_after [expr {$driver_before eq "" ? "" : [get_property $driver slack_max]}]
    set driver_miss [expr {$driver_after ne "" && $driver_after < 0 && $driver_after < $driver_before - 0.5}]
    if {$after eq "" || $after < $keep || $driver_miss} {
      set before_count [llength [$block getInsts]]
      remove_buffers $buffer_name
      if {[llength [$block getInsts]] != $before_count - 1} { error "eco_hold: remove_buffers did not take out $buffer_name alone" }
      puts [format "eco_hold: %s at %.1f ps, setup slack %.1f ps with a cell (driver %s ps), left" $name $slack $after $driver_after]
      continue
    }
    set end_term [sta::sta_to_db_pin [get_pins $name]]
    set new_net [$end_term getNet]
    dict set nets [$old_net getName] $old_net
    dict set nets [$new_net getName] $new_net
    lappend links [list $end_term $old_net $new_net [[sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction==input"]] getInst]]
    lappend inserted $buffer_name
    puts [format "eco_hold: %s at %.1f ps, setup slack %.1f ps, %s added, %.1f ps after" $name $slack $before $buffer_name \
      [get_property [get_pins $name] slack_min]]
  }
  puts "eco_hold: [llength $inserted] delay cells added"

  # Place the new cells, then free the others again
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # Give each split net guides over its new pins
  # The old net's guides held the endpoint, and the cell stands beside it,
  # so every guide that meets the endpoint is widened over the cell's pins
  # for the old net and copied, widened, to the new one. An incremental
  # global route in this session stopped on a floating-point exception.
  foreach link $links {
    lassign $link end_term old_net new_net buffer
    set end_box [$end_term getBBox]
    foreach term [$buffer getITerms] {
      if {[$term getNet] eq $old_net} { set in_box [$term getBBox] }
      if {[$term getNet] eq $new_net} { set out_box [$term getBBox] }
    }
    set widened 0
    foreach guide [$old_net getGuides] {
      set box [$guide getBox]
      if {![xfb_route_fix_in_boxes $end_box [list $box]]} continue
      foreach {net pin_box} [list $old_net $in_box $new_net $out_box] {
        set rect [odb::new_Rect [expr {min([$box xMin], [$pin_box xMin], [$end_box xMin])}] \
          [expr {min([$box yMin], [$pin_box yMin], [$end_box yMin])}] \
          [expr {max([$box xMax], [$pin_box xMax], [$end_box xMax])}] \
          [expr {max([$box yMax], [$pin_box yMax], [$end_box yMax])}]]
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect [$guide isCongested]
      }
      incr widened
    }
    if {!$widened} { error "eco_hold: no guide of [$old_net getName] meets [xfb_route_fix_pin_name $end_term]" }
  }

  # Route the touched nets again
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_eco_hold.rpt
  xfb_route_fix_detail $report 20
  set left [llength [xfb_route_fix_markers $report]]
  puts "eco_hold: $left router markers after the incremental route"
  if {$left} { error "eco_hold: $left router markers left, see $report" }
}
