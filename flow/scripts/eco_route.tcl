# Procedures of a closure ECO on a routed database
#
# First written for the slice ECO (flow/scripts/eco_slice.tcl, runs P12 to
# P12f) and shared with the top's (flow/scripts/eco_top.tcl): parasitics
# from sign-off over a placement estimate, legalization of new and resized
# cells only, wires destroyed on changed nets and on nets that meet a pin
# away from its access point (DRT-1231), and a global route that keeps
# every old net's guides, since the incremental router guides no net that
# the ECO created.

proc eco_read_parasitics {} {
  # The placer touches every cell, which would flag every net for a new
  # estimate (EST-0104 at the next resizer command), so it runs ahead of
  # the parasitics.
  remove_fillers
  detailed_placement
  set ::clock_tree_built 1
  read_sdc $::env(XFB_FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  eco_estimate_all
  set_dont_use $::env(DONT_USE_CELLS)
}

# A placement estimate of every net, with the sign-off parasitics over it
#
# The placement estimate comes first and sets the resizer's parasitics
# source, so that every net that a later command creates or changes is
# estimated from its pins' places. read_spef then gives each corner a
# parasitics set of its own, which holds only the nets that sign-off
# extracted, and the estimates of changed nets go into that set.
proc eco_estimate_all {} {
  estimate_parasitics -placement
  foreach {corner name} {slow SS fast FF} {
    set spef $::env(ECO_SPEF_DIR)/$name.spef
    if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
    read_spef -corner $corner $spef
  }
}

proc eco_report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %-12s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

proc eco_report_electrical {stage {listed 0}} {
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    set counts {max_slew 0 max_capacitance 0}
    set kind ""
    set worst {}
    foreach line [split $text "\n"] {
      if {[regexp {^max slew} $line]} { set kind max_slew }
      if {[regexp {^max capacitance} $line]} { set kind max_capacitance }
      if {$kind ne "" && [string match "*VIOLATED*" $line]} {
        if {[dict get $counts $kind] < $listed} { lappend worst "$kind [string trim $line]" }
        dict incr counts $kind
      }
    }
    puts [format "eco: %-12s %-4s slew violators %4d  capacitance violators %4d" $stage $corner \
      [dict get $counts max_slew] [dict get $counts max_capacitance]]
    foreach line $worst { puts "eco:   $line" }
  }
}

proc eco_estimate_nets {nets} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "eco: no timing net for [$net getName]" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}
# Cells and connections before the edits
proc eco_footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation]]
}

# A net is compared by its pins, not only by its cells, because the setup
# repair swaps commutative inputs (u_regs/_2240_ A and B in P12e), which
# leaves each net on the same cells with its wire ending on the other pin.
proc eco_pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ::eco_before_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_before_cells [$inst getName] [eco_footprint $inst]
  }
  set ::eco_before_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_before_nets [$net getName] [lsort [lmap term [$net getITerms] { eco_pin_name $term }]]
  }
}


# Clear wires that meet a pin away from its access point
#
# Detailed routing stopped with DRT-1231 (a pin without an access point) on
# untouched nets whose old wire ended on the M2 bar of a scan flop's pin, up
# to 1 um from the pin's access point. The ECO's first passes sweep the
# whole die in new windows, and a window that holds such a wire end but not
# the access point stops the run. Every net whose wire overlaps one of its
# pin shapes without covering the preferred access point is therefore
# routed afresh from its guides. Macro pins are small squares and are left
# alone.
proc eco_die_box {inst x0 y0 x1 y1} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "eco: orientation [$inst getOrient] of [$inst getName]" }
  }
}
# Whether a pin's box meets one of the boxes
proc eco_in_boxes {pin boxes} {
  foreach box $boxes {
    if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
      return 1
    }
  }
  return 0
}

proc eco_legalize {} {
  set block [ord::get_db_block]
  # Legalize new and resized cells only
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::eco_before_cells $name] && [lindex [dict get $::eco_before_cells $name] 0] eq [lindex [eco_footprint $inst] 0]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr moved
    }
  }
  puts "eco: legalizing $moved new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  check_placement -verbose

  # Destroy the wires of changed nets
  set ::eco_changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set terms [lsort [lmap term [$net getITerms] { eco_pin_name $term }]]
    set dirty [expr {![dict exists $::eco_before_nets $name] || [dict get $::eco_before_nets $name] ne $terms}]
    if {!$dirty} {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[dict get $::eco_before_cells [$inst getName]] ne [eco_footprint $inst]} {
          set dirty 1
          break
        }
      }
    }
    if {!$dirty} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend ::eco_changed $net
  }
  puts "eco: rerouting [llength $::eco_changed] changed nets"

  # Estimate the changed nets on their legal places
  eco_estimate_nets $::eco_changed
  eco_report_stage legalized
  eco_report_electrical legalized 5
}

# The pins of a net that lie outside its guides
proc eco_pins_outside {net} {
  set boxes [lmap guide [$net getGuides] { $guide getBox }]
  set outside {}
  foreach term [$net getITerms] {
    if {![eco_in_boxes [$term getBBox] $boxes]} { lappend outside [eco_pin_name $term] }
  }
  foreach term [$net getBTerms] {
    if {![eco_in_boxes [$term getBBox] $boxes]} { lappend outside "port [$term getName]" }
  }
  return $outside
}

# Put saved guides ({layer via_layer x0 y0 x1 y1 congested jumper to_term}
# each) on a net, beside any it has
proc eco_put_guides {net guides} {
  set guide_box [odb::new_Rect 0 0 0 0]
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    $guide_box init $x0 $y0 $x1 $y1
    set restored [odb::dbGuide_create $net $layer $via_layer $guide_box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}

proc eco_clear_stray_wires {} {
  set block [ord::get_db_block]
  set wire_paths [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      set points {}
      foreach point [$term getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [lrange [eco_die_box $inst $x $y $x $y] 0 1]
      }
      foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend pins [list $layer [eco_die_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $points]
        }
      }
    }
    set stray 0
    $wire_paths begin [$net getWire]
    while {!$stray && [$wire_paths getNextPath $wire_path]} {
      while {!$stray && [$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        foreach pin $pins {
          lassign $pin layer box points
          if {$layer ne [$shape getTechLayer]} continue
          lassign $box x0 y0 x1 y1
          set x0 [expr {max($x0, [$shape xMin])}]
          set y0 [expr {max($y0, [$shape yMin])}]
          set x1 [expr {min($x1, [$shape xMax])}]
          set y1 [expr {min($y1, [$shape yMax])}]
          if {$x0 > $x1 || $y0 > $y1} continue
          set covered 0
          foreach point $points {
            lassign $point x y
            if {$x >= $x0 - 10 && $x <= $x1 + 10 && $y >= $y0 - 10 && $y <= $y1 + 10} { set covered 1 }
          }
          if {!$covered} {
            set stray 1
            break
          }
        }
      }
    }
    if {!$stray} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: destroyed the wires of $cleared nets that meet a pin away from its access point"
  return $cleared
}

proc eco_route {} {
  set block [ord::get_db_block]
  eco_clear_stray_wires

  # Route the changes
  #
  # The incremental router reroutes none of the nets that the ECO created
  # (GRT-0009 counts 0 even after they are reconnected), so they get no guide
  # and detailed routing leaves them open. A plain global route guides every
  # net, but it also moves the guides of about 2,700 old nets. The guides of
  # every net that has them are therefore saved before the plain global route
  # and put back after it, so that only the created nets route on new guides.
  # The flow's track reserve for pin access made the router read the routed
  # slice as congested (GRT-0232), so the ECO keeps only a small reserve.
  set kept_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} { lappend kept_guides $net $guides }
  }

  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
  global_route -allow_congestion

  # Put the saved guides back, on unchanged nets only
  #
  # A changed net routes on its new guides alone. With the old guides alone,
  # a net whose cell had been swapped and legalized could lack a guide over
  # the cell's new pin: T20's first detailed routing stopped with DRT-0206
  # (checkConnectivity, one pin not reached) on the port net attr_data[244]
  # after four passes, and P12d and P12e each left one net open. With old
  # and new guides together, the old ones could form an island apart from
  # the new: T20's third attempt stopped with DRT-0206 after its fourth
  # pass on attr_data[8], whose route held a piece joined to no pin.
  # ECO_GUIDES_OLD_ONLY = 1 puts back the old guides alone on every net, as
  # in T20's first attempts, to see the pin guard below fail.
  set changed_names [dict create]
  foreach net $::eco_changed { dict set changed_names [$net getName] 1 }
  set old_only [expr {[info exists ::env(ECO_GUIDES_OLD_ONLY)] && $::env(ECO_GUIDES_OLD_ONLY) eq "1"}]
  set restored_nets 0
  set topped_up 0
  foreach {net guides} $kept_guides {
    if {!$old_only && [dict exists $changed_names [$net getName]]} {
      # A changed net whose new guides miss one of its pins keeps its old
      # guides beside the new ones (T20's fourth attempt: three pins of
      # u_stage/g_channel[1].u_read_or/_390_ outside the new guides)
      if {[llength [eco_pins_outside $net]] == 0} continue
      incr topped_up
      eco_put_guides $net $guides
      continue
    }
    incr restored_nets
    $net clearGuides
    eco_put_guides $net $guides
  }
  set new_guides 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]]} { incr new_guides }
  }
  set new_guides [expr {$new_guides - $restored_nets}]
  puts "eco: kept the guides of $restored_nets nets, $new_guides nets routed on new guides, $topped_up of them with their old guides too"

  # Stop on nets left without guides
  #
  # Detailed routing leaves a net without a guide open and reports no
  # violation for it (115 nets in P12c).
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no global routing guides, for example [lrange $unguided 0 4]"
  }

  # Stop on changed nets with a pin outside their guides
  #
  # Detailed routing found such a pin only at the end of its fourth pass in
  # T20 (DRT-0206), after more than an hour.
  set unreached {}
  foreach net $::eco_changed {
    foreach pin [eco_pins_outside $net] { lappend unreached "[$net getName] $pin" }
  }
  if {[llength $unreached]} {
    error "eco: [llength $unreached] pins of changed nets lie outside their guides, for example [lrange $unreached 0 4]"
  }
  puts "eco: every pin of the [llength $::eco_changed] changed nets lies inside its guides"

  # Read the changed nets on global-route estimates
  #
  # The global route sends some created nets far round the crowded gather
  # crossbar (guides six times their pins' span in P12e), which a placement
  # estimate cannot see. For the record, the route's estimate of every net is
  # made, the changed nets' reduced models are kept, the sign-off parasitics
  # are read again for the rest and the kept models are put on the changed
  # nets. The reading changes nothing in the database.
  set placed 0.0
  set routed 0.0
  sta::set_cmd_scene [sta::find_scene slow]
  foreach net $::eco_changed {
    foreach driver [sta::net_driver_pins [sta::find_net [$net getName]]] {
      set pi [sta::find_pi_elmore $driver rise max]
      if {[llength $pi] == 3} { set placed [expr {$placed + [lindex $pi 0] + [lindex $pi 2]}] }
    }
  }
  estimate_parasitics -global_routing
  set models {}
  foreach corner {slow fast} {
    sta::set_cmd_scene [sta::find_scene $corner]
    foreach net $::eco_changed {
      set sta_net [sta::find_net [$net getName]]
      set loads [sta::net_load_pins $sta_net]
      foreach driver [sta::net_driver_pins $sta_net] {
        foreach rise_fall {rise fall} {
          set pi [sta::find_pi_elmore $driver $rise_fall max]
          if {[llength $pi] != 3} continue
          if {$corner eq "slow" && $rise_fall eq "rise"} { set routed [expr {$routed + [lindex $pi 0] + [lindex $pi 2]}] }
          set delays [lmap load $loads { sta::find_elmore $driver $load $rise_fall max }]
          lappend models [list $corner $driver $rise_fall $pi $loads $delays]
        }
      }
    }
  }
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
  foreach model $models {
    lassign $model corner driver rise_fall pi loads delays
    sta::set_cmd_scene [sta::find_scene $corner]
    lassign $pi c2 rpi c1
    sta::set_pi_model_cmd $driver $rise_fall all $c2 $rpi $c1
    foreach load $loads delay $delays {
      if {$delay ne ""} { sta::set_elmore_cmd $driver $load $rise_fall all $delay }
    }
  }
  sta::set_cmd_scene [sta::find_scene slow]
  sta::delays_invalid
  puts [format "eco: load of %d changed nets at SS, pins included: %.1f fF placed, %.1f fF on the global route" \
    [llength $::eco_changed] [expr {$placed * 1e15}] [expr {$routed * 1e15}]]
  eco_report_stage routed
  eco_report_electrical routed 5
  report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
  report_checks -path_delay min -corner fast -fields {slew cap} -digits 1

  # Stop before detailed routing on request
  if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
    write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
    puts "eco: wrote $::env(RESULTS_DIR)/5_4_eco_groute.odb, stopping before detailed routing"
    exit
  }
  eco_detail_route
}

# Incremental detailed routing
#
# An incremental detailed route can stop with DRT-1231 (a pin without
# access point) on a net that the ECO did not touch (P13's first routing
# repair, at u_in/g_entry[2].body[148]/D). That net's wires are destroyed
# too and the route runs again, up to ECO_ROUTE_RETRIES times. Any other
# error stops the stage.
proc eco_detailed_route_retry {report iterations} {
  set block [ord::get_db_block]
  set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 12}]
  # ECO_ROUTE_REPORT_STEP = N writes the marker report every N passes
  set step {}
  if {[info exists ::env(ECO_ROUTE_REPORT_STEP)]} { set step [list -drc_report_iter_step $::env(ECO_ROUTE_REPORT_STEP)] }
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations {*}$step -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} { error "eco: detailed routing failed: $message" }
    if {$attempt >= $retries} { error "eco: DRT-1231 after $retries retries" }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "eco: cell of pin $pin not found" }
      set term [$inst findITerm $term_name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: pin $pin has no net" }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: retry [expr {$attempt + 1}], destroyed the wires of [$net getName] (DRT-1231 at $pin)"
    }
  }
}

# Detailed routing, fill and the variant's database
#
# Run at the end of eco_route, or on its own from the database that the
# edit phase wrote before detailed routing (flow/scripts/eco_detail.tcl),
# which holds the guides; that script reads the constraints again.
proc eco_detail_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

  # Fill and write the variant
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
}
