# Slice closure ECO

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed base
read_db $::env(ECO_BASE_DIR)/6_final.odb

# Free the sites
#
# The placer touches every cell, which would flag every net for a new
# estimate (EST-0104 at the next resizer command), so it runs ahead of
# the parasitics.
remove_fillers
detailed_placement

# Sign-off parasitics over a placement estimate
#
# The placement estimate comes first and sets the resizer's parasitics
# source, so that every net that a later command creates or changes is
# estimated from its pins' places. read_spef then gives each corner a
# parasitics set of its own, which holds only the nets that sign-off
# extracted, and the estimates of changed nets go into that set.
set ::clock_tree_built 1
read_sdc $::env(XFB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {corner name} {slow SS fast FF} {
  set spef $::env(ECO_SPEF_DIR)/$name.spef
  if {![file exists $spef]} { error "eco: no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %-12s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

proc report_electrical {stage {listed 0}} {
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

# Estimate nets changed outside the resizer
#
# Plain reconnections bypass the resizer's bookkeeping, so their nets keep
# stale sign-off parasitics until they are estimated here.
proc estimate_nets {nets} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "eco: no timing net for [$net getName]" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}
report_stage base
report_electrical base

# Snapshot cells and connections
#
# A swap between threshold flavours keeps every pin shape, so the snapshot
# keeps each master without its flavour and such a swap leaves the wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation]]
}

# A net is compared by its pins, not only by its cells, because the setup
# repair swaps commutative inputs (u_regs/_2240_ A and B in P12e), which
# leaves each net on the same cells with its wire ending on the other pin.
proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [footprint $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [lsort [lmap term [$net getITerms] { pin_name $term }]]
}

# Buffer the scan output
#
# The last register of chain 2 sits at the north edge and drove the south
# pin across the die. The buffer is placed beside the register.
set port_net [[$block findBTerm {scan_out[2]}] getNet]
foreach term [$port_net getITerms] {
  if {[$term isOutputSignal]} { lassign [[$term getInst] getLocation] driver_x driver_y }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports {scan_out[2]}] \
  -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu - 1.08}]] \
  -buffer_name port_buffer_scan_out_2 -net_name scan_out_2_port

# Clock the SRAMs from the register tree's root
#
# The SRAM clock buffers hung on two third-level trunk nets whose long wires
# made the SRAMs' clock 60 ps later than their launching registers at FF, so
# the SRAMs' 50 ps hold needed stacks of hold buffers behind the write data
# mux, on the read pointer's setup path. A feed buffer beside the root for
# each SRAM pair clocks the SRAMs ahead of the registers instead.
set root_net [$block findNet clknet_0_clk_regs]
lassign [[$block findInst clkbuf_0_clk_regs] getLocation] root_x root_y
foreach {pair buffers} {0 {clkbuf_sram_0 clkbuf_sram_1} 1 {clkbuf_sram_2 clkbuf_sram_3}} {
  set trunks {}
  foreach name $buffers {
    set term [[$block findInst $name] findITerm A]
    lappend trunks [$term getNet]
    $term disconnect
    $term connect $root_net
  }
  estimate_nets [concat $trunks [list $root_net]]
  set x [expr {double($root_x) / $dbu - 4.0}]
  set y [expr {double($root_y) / $dbu + 1.08 * $pair}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clknet_0_clk_regs \
    -load_pins [get_pins [lmap name $buffers { string cat $name /A }]] \
    -location [list $x $y] -buffer_name clkbuf_sram_feed_$pair -net_name clknet_sram_feed_$pair
}
report_stage sram_clock

# Remove hold buffers in the SRAM input cones that sit on setup paths
#
# With the SRAMs clocked early they no longer need them. The later hold
# repair puts back only what each endpoint still needs.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "direction == input"]
set sram_inputs [lsearch -all -inline -not -glob [lmap pin $sram_inputs { get_full_name $pin }] */clk]
set hold_buffers {}
foreach cell [get_fanin -to [get_pins $sram_inputs] -only_cells -levels 6 -flat] {
  if {![string match HB* [get_property $cell ref_name]]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slack_max] < 50} { lappend hold_buffers [get_full_name $cell] }
}
puts "eco: removing [llength $hold_buffers] hold buffers from the SRAM input cones"
if {[llength $hold_buffers]} { remove_buffers {*}$hold_buffers }
report_stage buffers_out

# Repair slew, setup and hold
#
# The flow frees the HB delay cells for hold repair, and the resizer then
# takes HB1xp67, the weakest buffer on its list, as the first repeater of
# a long wire. The HB cells are barred until the hold repair.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
report_stage design
report_electrical design 5
repair_timing -setup -setup_margin 5 -repair_tns 100
report_stage setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 0
report_stage hold

# Pad the hold misses that the repair left
#
# The hold repair ends with RSZ-0064 on a few endpoints (scan inputs and a
# register file bit in P12). Each gets a delay cell in front of its pin
# where the slow corner leaves room for it, one pass at a time.
set padded 0
foreach pass {1 2 3} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 5 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] >= 60} { lappend endpoints $pin }
  }
  foreach pin $endpoints {
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} continue
    lassign [[$term getInst] getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
    incr padded
  }
}
puts "eco: $padded delay cells on hold endpoints"
report_stage hold_pads
report_electrical hold_pads

# Move clock pins off trunk nets
#
# Three registers hung on trunk nets far from their drivers, with up to
# 190 ps of clock slew at TT. The reset register at the south edge has no
# register tree leaf within 50 um, so it gets a clock buffer of its own.
# The other two move to the nearest leaf of their own subtree. The moves
# are plain reconnections, so they come after every resizer command, which
# would stop on the changed nets' parasitics (EST-0104).
set reset_clock [get_pins {reset_n$_DFF_P_/CLK}]
lassign [[[sta::sta_to_db_pin $reset_clock] getInst] getLocation] reset_x reset_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $reset_clock \
  -location [list [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu + 1.08}]] \
  -buffer_name clkbuf_reset -net_name clknet_reset
foreach pin [get_pins {u_in/g_entry\[0\].body\[150\]$_DFF_P_/CLK u_out/ft_near_out_data\[206\]$_DFF_P_/CLK}] {
  set term [sta::sta_to_db_pin $pin]
  set trunk [$term getNet]
  regexp {^clknet_\d+_\d+_(?:\d+_|_leaf_|_f_)?(.*)$} [$trunk getName] -> root
  lassign [[$term getInst] getLocation] pin_x pin_y
  set best ""
  set best_distance -1
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if {![regexp {^clkbuf_leaf_\d+_} $name prefix] || [string range $name [string length $prefix] end] ne $root} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no leaf of $root for [get_full_name $pin]" }
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  estimate_nets [list $trunk [[$best findITerm Y] getNet]]
  puts "eco: [get_full_name $pin] from [$trunk getName] to [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Legalize new and resized cells only
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [lindex [footprint $inst] 0]} {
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
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set terms [lsort [lmap term [$net getITerms] { pin_name $term }]]
  set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $terms}]
  if {!$dirty} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[dict get $before_cells [$inst getName]] ne [footprint $inst]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed $net
}
puts "eco: rerouting [llength $changed] changed nets"

# Estimate the changed nets on their legal places
estimate_nets $changed
report_stage legalized
report_electrical legalized 5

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
proc die_box {inst x0 y0 x1 y1} {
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
      lappend points [lrange [die_box $inst $x $y $x $y] 0 1]
    }
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend pins [list $layer [die_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $points]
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

# Put the saved guides back
set guide_box [odb::new_Rect 0 0 0 0]
foreach {net guides} $kept_guides {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    $guide_box init $x0 $y0 $x1 $y1
    set restored [odb::dbGuide_create $net $layer $via_layer $guide_box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
set new_guides 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} { incr new_guides }
}
set new_guides [expr {$new_guides - [llength $kept_guides] / 2}]
puts "eco: kept the guides of [expr {[llength $kept_guides] / 2}] nets, $new_guides nets routed on new guides"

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
foreach net $changed {
  foreach driver [sta::net_driver_pins [sta::find_net [$net getName]]] {
    set pi [sta::find_pi_elmore $driver rise max]
    if {[llength $pi] == 3} { set placed [expr {$placed + [lindex $pi 0] + [lindex $pi 2]}] }
  }
}
estimate_parasitics -global_routing
set models {}
foreach corner {slow fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  foreach net $changed {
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
  [llength $changed] [expr {$placed * 1e15}] [expr {$routed * 1e15}]]
report_stage routed
report_electrical routed 5
report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap} -digits 1

# Stop before detailed routing on request
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
  puts "eco: wrote $::env(RESULTS_DIR)/5_4_eco_groute.odb, stopping before detailed routing"
  exit
}

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Fill and write the variant
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
