# Hold repair on the data legs of shared paths
#
# The stock hold repair buffers the net that drives a failing endpoint. At
# the slice's SRAM write data that net is the output of the read multiplexer,
# which the FIFO entries' data share with the read pointer, so each delay
# cell there also lies on the pointer's setup path. In P11 the global-route
# stage ended at -110.2 ps of setup on read_pointer[1] to wd_in[59] through
# three such cells, and left wd_in[36] at -61.7 ps of hold (RSZ-0064), since
# a further cell would have broken setup.
#
# These procedures take delay cells off paths with little setup slack, and
# put hold delay on the pin of each failing path that has the most setup
# slack, with the cell beside that pin's cell. A cell whose insertion leaves
# that pin with less setup slack than the keep is taken out again, and the
# pin is not tried again.

# Delay cells on paths with less setup slack than keep (ps)
proc xfb_hold_legs_unbuffer {keep} {
  set names {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![string match HB*xp67_ASAP7_75t_* $master]} continue
    # Keep port buffers that repair resized to delay cells
    set port_net 0
    foreach term [[sta::sta_to_db_inst $inst] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getBTerms]]} { set port_net 1 }
    }
    if {$port_net} continue
    set out [get_pins -of_objects $inst -filter "direction==output"]
    set slack [get_property $out slack_max]
    if {$slack eq "" || $slack > $keep} continue
    lappend names [get_full_name $inst]
  }
  # One cell a call: a call with two cells in series crashed in the global
  # router's net removal (P13). remove_buffers with no argument, or with a
  # name that matches nothing, would remove every buffer, so each name is
  # looked up first and the count is checked.
  set removed 0
  foreach name $names {
    # By exact name: a pattern would read the brackets of g_sram[0]
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} continue
    set before [llength [[ord::get_db_block] getInsts]]
    remove_buffers $inst
    set gone [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
    if {$gone != 1} { error "hold_legs: remove_buffers took out $gone cells for $name" }
    incr removed
  }
  puts "hold_legs: $removed delay cells with setup slack under $keep ps taken out"
  return $removed
}

# Hold delay on the pin with the most setup slack of each failing path
proc xfb_hold_legs {corner margin keep cell rounds} {
  global xfb_hold_legs_count xfb_hold_legs_bad
  if {![info exists xfb_hold_legs_count]} { set xfb_hold_legs_count 0 }
  if {![info exists xfb_hold_legs_bad]} { set xfb_hold_legs_bad [dict create] }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # An empty corner takes the worst of all corners
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min {*}$corner_args -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set inserted 0
    set left 0
    foreach end $ends {
      set end_pin [get_pins -quiet $end]
      if {![llength $end_pin]} { set end_pin [get_ports -quiet $end] }
      if {![llength $end_pin]} continue
      set path_end [lindex [find_timing_paths -path_delay min {*}$corner_args -to $end_pin \
                              -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || [get_property $path_end slack] >= $margin} continue
      # The input pin of the path, its endpoint included, with the most
      # setup slack; of pins with equal slack, the one nearest the endpoint,
      # so that on a path of one leg the cell stands beside its load
      set best ""
      # A cell of the HB4 kind adds 100 to 130 ps at SS, so a pin needs that
      # much room above the keep
      set best_slack [expr {$keep + 100.0}]
      # The pins are taken first, since a slack query can free the path
      set pins [lmap point [lrange [get_property $path_end points] 1 end] { get_property $point pin }]
      set path_end ""
      foreach pin $pins {
        if {![llength [get_cells -quiet -of_objects $pin]]} continue
        if {[get_property $pin direction] ne "input"} continue
        if {[[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} continue
        if {[dict exists $xfb_hold_legs_bad [get_full_name $pin]]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < $best_slack} continue
        set best $pin
        set best_slack $slack
      }
      if {$best eq ""} { incr left; continue }
      set name [get_full_name $best]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $best] -filter "direction==output"]
      set driver_before [expr {[llength $driver] == 1 ? [get_property $driver slack_max] : ""}]
      set inst [[sta::sta_to_db_pin $best] getInst]
      set origin [$inst getOrigin]
      set x [expr {double([lindex $origin 0]) / $dbu}]
      set y [expr {double([lindex $origin 1]) / $dbu}]
      incr xfb_hold_legs_count
      set buffer xfb_hold_$xfb_hold_legs_count
      insert_buffer -buffer_cell $cell -load_pins $best \
        -location [list $x $y] -buffer_name $buffer -net_name xfb_hold_net_$xfb_hold_legs_count
      # The cell's full name, which takes the load's module as its scope.
      # remove_buffers with a name that matches nothing would remove every
      # buffer, so the name is checked first.
      set new_net [get_nets -of_objects [get_pins $name]]
      set new_cell [get_cells -quiet -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
      if {[llength $new_cell] != 1 || [get_property $new_cell ref_name] ne $cell} {
        error "hold_legs: no delay cell found at $name after insert_buffer"
      }
      # The pin keeps its setup room, and the driver's other loads keep
      # theirs. The cell moves the driver's wire, which slowed other loads
      # by up to 13 ps in P15, and a check of the driver's pin costs far
      # less than the worst slack of the level after every cell, which
      # took over 25 minutes for one round at the top (T24).
      set after [get_property [get_pins $name] slack_max]
      set driver_after [expr {$driver_before eq "" ? "" : [get_property $driver slack_max]}]
      set driver_slower [expr {$driver_after ne "" && $driver_after < $driver_before - 1.0 && $driver_after < $keep}]
      if {$driver_slower} {
        puts "hold_legs: [get_full_name $new_cell] at $name took the driver's setup slack from $driver_before to $driver_after ps, taken out"
      }
      if {$after eq "" || $after < $keep || $driver_slower} {
        remove_buffers [get_full_name $new_cell]
        dict set xfb_hold_legs_bad $name 1
        incr left
        continue
      }
      incr inserted
    }
    puts "hold_legs: round $round at [expr {$corner eq "" ? "all corners" : $corner}], [llength $ends] endpoints under $margin ps, $inserted delay cells inserted, $left without a pin with setup room"
    if {!$inserted} break
  }
}

# Repair on the data legs, with the stock repair between the two passes
# and slew and wire length repaired after the last hold cell. A delay cell
# on a long net broke the slew limit at sign-off (hold13442 at the top,
# 45 fF).
proc xfb_hold_legs_repair {args} {
  if {"-setup" in $args} {
    xfb_repair_timing_stock {*}$args
    return
  }
  xfb_hold_legs "" $::env(HOLD_SLACK_MARGIN) 40 HB4xp67_ASAP7_75t_R 4
  xfb_repair_timing_stock {*}$args
  xfb_hold_legs "" $::env(HOLD_SLACK_MARGIN) 20 HB4xp67_ASAP7_75t_R 4
  if {[info exists ::env(XFB_SIGNAL_WIRE_MAX)]} {
    repair_design -max_wire_length $::env(XFB_SIGNAL_WIRE_MAX) -slew_margin 10 -cap_margin 10
  } else {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # The wire buffers above are placed blind to timing. Where
  # XFB_SETUP_AFTER_WIRES is 1, a setup repair follows them (the slice:
  # -36.4 ps after them at global routing in P19, -8.8 ps with it in P21).
  if {[info exists ::env(XFB_SETUP_AFTER_WIRES)] && $::env(XFB_SETUP_AFTER_WIRES)} {
    xfb_repair_timing_stock -setup
  }
}

# Route every repair of the stage through the data legs
if {[info procs xfb_repair_timing_stock] eq ""} {
  rename repair_timing_helper xfb_repair_timing_stock
  proc repair_timing_helper {args} {
    xfb_hold_legs_repair {*}$args
  }
}
