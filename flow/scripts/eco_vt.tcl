# Flavour swaps on the routed database

# The last change to the slice's and the top's cells, run before the filler
# cells (flow/scripts/pre_fillcell.tcl) on the routed database. The R, L and
# SL flavours of a cell share outline and pin shapes, so a swap needs no new
# wire. Setup misses at SS get faster flavours with a hold guard, slew
# drivers a faster flavour, and hold misses at FF and then at SS slower
# flavours with a setup guard, on parasitics extracted from the route.
#
# The route is extracted in a session of its own. In P16, extract_parasitics
# in the session that then wrote the database changed the written wires:
# sign-off's routing check failed on 27,903 spacing items and the DRC deck
# on 10,419 V1.M2.EN.2 items, where the router's database passed, the same
# database with the 797 swaps alone passed, and the same database after
# extract_parasitics alone failed (runs p16drt, dbg_swp and dbg_rcx in
# runs/slice_closure.rst, section "P16's written layout").

# Cells that may change: logic and buffers off the clock network
proc xfb_eco_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} { return "" }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $base]} { return "" }
  if {[regexp {^(clkbuf|delaybuf|clkload|clone_clk)} [$inst getName]]} { return "" }
  return [list $base $flavour]
}

# Pin shapes and outline of a master
proc xfb_eco_shapes {master} {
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

# Swap to another flavour; the layouts must match exactly
proc xfb_eco_flavour {inst flavour} {
  lassign [xfb_eco_cell $inst] base old
  if {$base eq "" || $old eq $flavour} { return 0 }
  set name ${base}_ASAP7_75t_$flavour
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} { return 0 }
  if {[xfb_eco_shapes $master] ne [xfb_eco_shapes [$inst getMaster]]} {
    error "eco_vt: $name and [[$inst getMaster] getName] differ in outline or pin shapes"
  }
  lappend ::xfb_eco_changes [list [$inst getName] [[$inst getMaster] getName] $name]
  replace_cell [$inst getName] $name
  return 1
}

# Output pins of the cells on a timing path, as {instance pin}
proc xfb_eco_path_cells {path} {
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

# Extract a routed database into a SPEF file in a session of its own, so
# that the database of this session keeps its wires as the router wrote them
proc xfb_eco_extract {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set f [open $script w]
  puts $f "read_db {$odb}"
  puts $f "define_process_corner -ext_model_index 0 X"
  puts $f "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $f "write_spef {$spef}"
  close $f
  file delete -force $spef
  set log [file rootname $spef]_extract.log
  if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) $script >& $log}]} {
    error "eco_vt: extraction failed, see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco_vt: extraction wrote no $spef, see $log"
  }
  puts "eco_vt: route extracted in its own session into $spef"
}

# Read the parasitics again after a pass of swaps
# A replaced cell's nets lose their parasitics in the session: after 145
# swaps on P13 a session without this read -469.4 ps of setup at SS, where
# the same database read +0.7 ps once loaded afresh.
proc xfb_eco_annotate {stage} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::xfb_eco_spef
  }
  foreach corner {slow fast} {
    puts [format "eco_vt: %-8s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# One pass of swaps along the paths under target; returns the number
# of paths and of swaps. Paths become invalid once a cell changes, so their
# cells are read first.
proc xfb_eco_swap_pass {delay corner target guard_kind guard step} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
    -group_path_count 2000 -endpoint_path_count 1]
  set cells [concat {*}[lmap path $paths { xfb_eco_path_cells $path }]]
  set next [expr {$step eq "faster" ? {R L L SL SL SL} : {SL L L R R R}}]
  set changed 0
  set done {}
  foreach cell $cells {
    lassign $cell inst pin
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    set flavour [lindex [xfb_eco_cell $inst] 1]
    if {$flavour eq "" || $flavour eq [dict get $next $flavour]} continue
    if {[get_property $pin slack_$guard_kind] < $guard} continue
    incr changed [xfb_eco_flavour $inst [dict get $next $flavour]]
  }
  return [list [llength $paths] $changed]
}

# Slew violators at SS
proc xfb_eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin max slew slack]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [string match "*VIOLATED*" $text]} { error "eco_vt: slew report not read" }
  return $pins
}

proc xfb_eco_vt {} {
  # Sign-off read P16's setup 5.7 ps worse than this extraction did (-12.8
  # against -7.1 ps), so setup swaps aim 6 ps above the first target of 10
  set setup_target 16
  set hold_target 6
  set hold_guard 15
  set setup_guard 40
  set ::xfb_eco_changes {}

  # Extract the route once, in a session of its own
  set ::xfb_eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  xfb_eco_extract $::env(RESULTS_DIR)/5_2_route.odb $::xfb_eco_spef
  xfb_eco_annotate route

  # Swap faster flavours along the setup misses at SS
  for {set pass 1} {$pass <= 12} {incr pass} {
    lassign [xfb_eco_swap_pass max slow $setup_target min $hold_guard faster] count changed
    puts "eco_vt: setup pass $pass, $count endpoints under $setup_target ps, $changed swaps"
    if {$changed == 0} break
    xfb_eco_annotate setup_$pass
  }

  # Swap slew drivers to SL
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins [xfb_eco_slew_pins]
    set changed 0
    foreach pin $pins {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set term [sta::sta_to_db_pin $driver]
        if {$term eq "NULL"} continue
        if {[get_property $driver slack_min] < $hold_guard} continue
        incr changed [xfb_eco_flavour [$term getInst] SL]
      }
    }
    puts "eco_vt: slew pass $pass, [llength $pins] pins over the limit, $changed swaps"
    if {$changed == 0} break
    xfb_eco_annotate slew_$pass
  }

  # Swap slower flavours along the hold misses at FF, then at SS. T25's
  # route missed hold at SS only (-13.6 ps across two branches of the
  # top's tree that are 156 ps apart at SS), which a pass at FF alone left.
  foreach corner {fast slow} {
    for {set pass 1} {$pass <= 8} {incr pass} {
      lassign [xfb_eco_swap_pass min $corner $hold_target max $setup_guard slower] count changed
      puts "eco_vt: hold pass $pass at $corner, $count endpoints under $hold_target ps, $changed swaps"
      if {$changed == 0} break
      xfb_eco_annotate hold_${corner}_$pass
    }
  }

  # List the swaps
  set counts [dict create]
  set report [open $::env(REPORTS_DIR)/5_2_eco_vt_changes.txt w]
  foreach change $::xfb_eco_changes {
    lassign $change name old new
    regexp {_ASAP7_75t_(R|L|SL)$} $old -> from
    regexp {_ASAP7_75t_(R|L|SL)$} $new -> to
    dict incr counts "$from>$to"
    puts $report [join $change " "]
  }
  close $report
  puts "eco_vt: [llength $::xfb_eco_changes] swaps: $counts"
  report_checks -path_delay max -corner slow -fields {slew cap} -digits 1
  report_checks -path_delay min -corner fast -fields {slew cap} -digits 1
  report_checks -path_delay min -corner slow -fields {slew cap} -digits 1
}
