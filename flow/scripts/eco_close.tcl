# Slice closure ECO after detailed routing
#
# Reads a routed database before fill (5_2_route.odb of ECO_BASE_DIR) with
# the parasitics of a sign-off run, and writes 5_2_route.odb of the
# variant for the flow's fill and final stages. Threshold-voltage swaps
# keep every wire (the R, L and SL flavours share outline and pin shapes);
# port buffers and upsized slew drivers are legalized alone and only their
# nets are routed again, on their old guides with boxes added where a pin
# left them.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(XFB_FLOW_SCRIPTS)/eco_route.tcl

# ECO_VT_ONLY = 1 keeps every cell in place and every wire: flavour swaps
# alone, on a final database (6_final.odb), written for the final report
set vt_only [expr {[info exists ::env(ECO_VT_ONLY)] && $::env(ECO_VT_ONLY) eq "1"}]
read_db $::env(ECO_BASE_DIR)/[expr {$vt_only ? "6_final.odb" : "5_2_route.odb"}]
set ::clock_tree_built 1
read_sdc $::env(XFB_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_estimate_all
eco_snapshot

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set setup_target [expr {[info exists ::env(ECO_SETUP_PS)] ? $::env(ECO_SETUP_PS) : 10}]
set hold_target [expr {[info exists ::env(ECO_HOLD_PS)] ? $::env(ECO_HOLD_PS) : 6}]
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD_PS)] ? $::env(ECO_HOLD_GUARD_PS) : 15}]
set setup_guard [expr {[info exists ::env(ECO_SETUP_GUARD_PS)] ? $::env(ECO_SETUP_GUARD_PS) : 40}]

# Cells that may change: logic and buffers off the clock network
proc close_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $base]} { return "" }
  if {[regexp {^(clkbuf|delaybuf|clkload|clone_clk)} [$inst getName]]} { return "" }
  return [list $base $flavour]
}

# Pin shapes and outline of a master
proc close_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set ::close_changes {}
proc close_replace {inst name kind} {
  if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} { return 0 }
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] $name
  lappend ::close_changes [list $kind [$inst getName] $old $name]
  return 1
}

# Swap to another flavour; the layouts must match exactly
proc close_flavour {inst flavour} {
  lassign [close_cell $inst] base old
  if {$base eq "" || $old eq $flavour} { return 0 }
  set name ${base}_ASAP7_75t_$flavour
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return 0 }
  if {[close_shapes $master] ne [close_shapes [$inst getMaster]]} {
    error "eco: $name and [[$inst getMaster] getName] differ in outline or pin shapes"
  }
  return [close_replace $inst $name vt]
}
proc close_faster {flavour} { return [dict get {R L L SL SL SL} $flavour] }
proc close_slower {flavour} { return [dict get {SL L L R R R} $flavour] }

# Next drive strength of the same function and flavour, "" at the top
proc close_upsize_name {inst} {
  lassign [close_cell $inst] base flavour
  if {![regexp {^(.*)x(\d+)(f?)$} $base -> function drive suffix]} { return "" }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x(\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> other]} continue
    if {[string match *xp* $name]} continue
    if {$other <= $drive} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Output pins of the cells on a timing path, as {instance pin}
proc close_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    lappend cells [list [$term getInst] $pin]
  }
  return $cells
}
proc close_slack {pin kind} {
  return [expr {[get_property $pin slack_$kind] * 1e12}]
}

# Slew violators at SS
proc close_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin max slew slack]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [string match "*VIOLATED*" $text]} { error "eco: slew report not read" }
  return $pins
}

# Read the parasitics again after a pass of changes
#
# A replaced cell's nets lose their parasitics in the session: after 145
# swaps on P13 a session without this read -469.4 ps of setup at SS, where
# the same database read +0.7 ps once loaded afresh.
proc close_annotate {stage} {
  eco_estimate_all
  eco_report_stage $stage
}

eco_report_stage base
eco_report_electrical base 5

if {!$vt_only} {
  # Move the cells under the markers that detailed routing left
  #
  # The repair of flow/scripts/route_fix.tcl, in the same detailed route as
  # the other edits. The base variant's violation report is read unless
  # ECO_MARKERS names another.
  set ::xfb_route_fix_procs_only 1
  source $::env(XFB_FLOW_SCRIPTS)/route_fix.tcl
  set markers [expr {[info exists ::env(ECO_MARKERS)] ? $::env(ECO_MARKERS) : \
    "[string map {/results/ /reports/} $::env(ECO_BASE_DIR)]/5_route_drc.rpt"}]
  if {![file exists $markers]} { error "eco: no violation report $markers" }
  puts "eco: [llength [xfb_route_fix_markers $markers]] markers in $markers"
  xfb_route_fix_move $markers 8

  # Buffer the ports that meet logic directly
  #
  # The delay-cell removal ahead of global routing took out port buffers that
  # hold repair had resized to delay cells. Each port gets a buffer 2 um
  # inside the core level with its pin; the port's side of the route is new
  # and the buffer's other side keeps the old net's guides.
  set core [$block getCoreArea]
  set ::close_port_guides {}
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk"} continue
    set cells [lmap term [$net getITerms] { [[$term getInst] getMaster] getName }]
    if {[llength $cells] == 0} continue
    if {[llength [lsearch -all -inline -regexp -not $cells {^(BUF|HB)}]] == 0} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    set guides {}
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$gbox xMin] [$gbox yMin] [$gbox xMax] [$gbox yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set port [get_ports [$bterm getName]]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$input} {
      set loads [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_out
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -location $location \
        -buffer_name $name -net_name ${name}_out
    }
    # insert_buffer puts the buffer in its loads' module and appends a number
    set inst ""
    foreach term [[$bterm getNet] getITerms] {
      if {[string match *${name}* [[$term getInst] getName]]} { set inst [$term getInst] }
    }
    if {$inst eq ""} {
      error "eco: no buffer $name on [$bterm getName] after insert_buffer: [lmap term [[$bterm getNet] getITerms] { eco_pin_name $term }]"
    }
    set long_net [expr {$input ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet]}]
    set short_net [expr {$input ? [[$inst findITerm A] getNet] : [[$inst findITerm Y] getNet]}]
    dict set ::close_port_guides [$long_net getName] $guides
    dict set ::close_port_guides [$short_net getName] {}
    puts "eco: buffered [expr {$input ? "input" : "output"}] [$bterm getName] ($cells) with [$inst getName]"
    incr buffered
  }
  puts "eco: $buffered port buffers"
  close_annotate ports
}

# One pass of flavour swaps along the paths under target: returns the
# number of paths and of swaps. Paths become invalid once a cell changes,
# so their cells are read first.
proc close_swap_pass {delay corner target guard_kind guard step} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max [expr {$target * 1e-12}] \
    -group_path_count 2000 -endpoint_path_count 1]
  set cells [concat {*}[lmap path $paths { close_path_cells $path }]]
  set last [expr {$step eq "faster" ? "SL" : "R"}]
  set changed 0
  set done {}
  foreach cell $cells {
    lassign $cell inst pin
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    set flavour [lindex [close_cell $inst] 1]
    if {$flavour eq "" || $flavour eq $last} continue
    if {[close_slack $pin $guard_kind] < $guard} continue
    incr changed [close_flavour $inst [close_$step $flavour]]
  }
  return [list [llength $paths] $changed]
}

# Setup: faster flavours along the failing paths at SS
for {set pass 1} {$pass <= 12} {incr pass} {
  lassign [close_swap_pass max slow $setup_target min $hold_guard faster] count changed
  puts "eco: setup pass $pass, $count endpoints under $setup_target ps, $changed swaps"
  if {$changed == 0} break
  close_annotate setup_$pass
}

# Slew: a faster flavour for the driver, then the next drive strength
for {set pass 1} {$pass <= 4} {incr pass} {
  set pins [close_slew_pins]
  set changed 0
  set done {}
  foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set term [sta::sta_to_db_pin $driver]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      if {[dict exists $done $inst]} continue
      dict set done $inst 1
      set flavour [lindex [close_cell $inst] 1]
      if {$flavour eq ""} continue
      if {$flavour ne "SL" && [close_slack $driver min] >= $hold_guard} {
        incr changed [close_flavour $inst SL]
        continue
      }
      if {$vt_only} continue
      set bigger [close_upsize_name $inst]
      if {$bigger eq ""} {
        puts "eco: no larger cell for [$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      incr changed [close_replace $inst $bigger size]
    }
  }
  puts "eco: slew pass $pass, [llength $pins] pins over the limit, $changed changes"
  if {$changed == 0} break
  close_annotate slew_$pass
}
eco_report_electrical slew 5

# Hold: slower flavours along the failing paths at FF
for {set pass 1} {$pass <= 8} {incr pass} {
  lassign [close_swap_pass min fast $hold_target max $setup_guard slower] count changed
  puts "eco: hold pass $pass, $count endpoints under $hold_target ps, $changed swaps"
  if {$changed == 0} break
  close_annotate hold_$pass
}
report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap} -digits 1

# List of changes
set counts [dict create]
set f [open $::env(REPORTS_DIR)/5_2_eco_close_changes.txt w]
foreach change $::close_changes {
  lassign $change kind name old new
  regexp {_ASAP7_75t_(R|L|SL)$} $old -> from
  regexp {_ASAP7_75t_(R|L|SL)$} $new -> to
  dict incr counts [expr {$kind eq "vt" ? "$from>$to" : "upsized"}]
  puts $f [join $change " "]
}
close $f
puts "eco: [llength $::close_changes] cell changes: $counts"

if {$vt_only} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# Legalize the new and resized cells; destroy the wires of changed nets
eco_legalize

# Guides of the changed nets
#
# A port's net gets one box over its pins on every layer up to the port's;
# the buffer's other net gets the old port net's guides. A pin that
# lies outside its net's guides after legalization gets a box from the pin
# to the nearest guide on the layers below it, so that the router can
# reach it.
proc close_stack {net box top} {
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer
    if {$layer eq $top} break
  }
  foreach layer $layers below [lrange $layers 1 end] {
    set via [expr {$below eq "" ? $layer : $below}]
    odb::dbGuide_create $net $layer $via $box 0
  }
}
proc close_box_around {boxes margin} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [odb::new_Rect [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
}
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
foreach net $::eco_changed {
  if {[dict exists $::close_port_guides [$net getName]]} {
    $net clearGuides
    eco_put_guides $net [dict get $::close_port_guides [$net getName]]
  }
  if {[llength [$net getGuides]] == 0} {
    set boxes [concat [lmap term [$net getITerms] { $term getBBox }] [lmap term [$net getBTerms] { $term getBBox }]]
    set top $m3
    foreach bterm [$net getBTerms] {
      set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
      if {[$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
    close_stack $net [close_box_around $boxes 300] $top
  }
  foreach term [$net getITerms] {
    set pbox [$term getBBox]
    set gboxes [lmap guide [$net getGuides] { $guide getBox }]
    if {[eco_in_boxes $pbox $gboxes]} continue
    set nearest ""
    set distance -1
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      set dx [expr {max(0, max([$gbox xMin] - [$pbox xMax], [$pbox xMin] - [$gbox xMax]))}]
      set dy [expr {max(0, max([$gbox yMin] - [$pbox yMax], [$pbox yMin] - [$gbox yMax]))}]
      if {$distance < 0 || $dx + $dy < $distance} {
        set nearest $guide
        set distance [expr {$dx + $dy}]
      }
    }
    set top [$nearest getLayer]
    if {[$top getRoutingLevel] < 3} { set top $m3 }
    close_stack $net [close_box_around [list $pbox [$nearest getBox]] 100] $top
  }
  set outside [eco_pins_outside $net]
  if {[llength $outside]} { error "eco: pins of [$net getName] outside its guides: $outside" }
}
puts "eco: every pin of the [llength $::eco_changed] changed nets lies inside its guides"

# XFB_ECO_DRY = 1 stops before routing, to read the edits alone
if {[info exists ::env(XFB_ECO_DRY)] && $::env(XFB_ECO_DRY) eq "1"} {
  puts "eco: dry run, no routing"
  exit
}
eco_detailed_route_retry $::env(REPORTS_DIR)/5_route_drc.rpt 20
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
