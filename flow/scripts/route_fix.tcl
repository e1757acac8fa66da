# Repair of the violations that detailed routing leaves
#
# Sourced as the detailed-routing stage's POST_DETAIL_ROUTE_TCL hook, after
# the stage's own detailed_route, or by flow/scripts/route_fix_run.tcl on a
# written 5_2_route.odb. It reads the stage's violation report; if the
# report holds no marker it changes nothing.
#
# Why a move: in P13's first detailed routing the last 4 markers (M2 end of
# line and its keep-out) sat between the access vias of pins B1 and B2 of
# one AO32x1 (u_gather/_18237_), 54 nm apart, from pass 31 to pass 43; the
# stubborn-tile passes that rip up the whole window found no other access.
# A cell with a pin under a marker is therefore moved along its row to the
# nearest free place at least XFB_ROUTE_FIX_SITES sites away, which gives
# its pins another place against the tracks and the straps; the wires of
# its nets and of the markers' nets are destroyed and routed again from
# their guides. Up to XFB_ROUTE_FIX_ROUNDS rounds run; violations that
# remain after the last are left in the report for sign-off to see.

proc xfb_route_fix_markers {report} {
  # Markers as {type {nets} layer {x0 y0 x1 y1}} in microns. A line that
  # does not parse stops the run, so a changed report format cannot pass
  # as a clean one.
  set markers {}
  set type ""
  set nets {}
  set f [open $report]
  set number 0
  while {[gets $f line] >= 0} {
    incr number
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      continue
    }
    if {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
      foreach src [split [string trim $srcs]] {
        if {$src eq ""} continue
        if {![regexp {^([a-zA-Z]+):(.*)$} $src -> kind name]} {
          close $f
          error "route_fix: $report line $number: source '$src' not read"
        }
        if {$kind eq "net"} { lappend nets $name }
      }
      continue
    }
    if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        close $f
        error "route_fix: $report line $number: box without a violation type"
      }
      lappend markers [list $type $nets $layer [list $x0 $y0 $x1 $y1]]
      set type ""
      continue
    }
    if {[string trim $line] eq ""} continue
    close $f
    error "route_fix: $report line $number not read: $line"
  }
  close $f
  if {$type ne ""} { error "route_fix: $report ends inside a marker" }
  return $markers
}

# Free place for inst in its row, at least min_sites sites from where it
# stands, nearest first; "" if none within max_sites
proc xfb_route_fix_place {inst min_sites max_sites} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set row ""
  foreach candidate [$block getRows] {
    set rbox [$candidate getBBox]
    if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} { set row $candidate }
  }
  if {$row eq ""} { error "route_fix: no row under [$inst getName]" }
  set site [[$row getSite] getWidth]
  set rbox [$row getBBox]
  # Occupied spans of the row within reach
  set reach [expr {($max_sites + 1) * $site + $width}]
  set spans {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
    lappend spans [list [$obox xMin] [$obox xMax]]
  }
  for {set step $min_sites} {$step <= $max_sites} {incr step} {
    foreach sign {-1 1} {
      set x [expr {[$box xMin] + $sign * $step * $site}]
      if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
      set free 1
      foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x + $width && $s1 > $x} { set free 0; break }
      }
      if {$free} { return $x }
    }
  }
  return ""
}

# Move the cells under the markers of a violation report and destroy the
# wires of their nets and of the markers' nets; returns the nets
proc xfb_route_fix_move {report min_sites} {
  global xfb_route_fix_moved
  if {![info exists xfb_route_fix_moved]} { set xfb_route_fix_moved {} }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set markers [xfb_route_fix_markers $report]
  set nets {}
  set insts {}
  foreach marker $markers {
    lassign $marker type names layer box
    lassign $box x0 y0 x1 y1
    set mx0 [expr {round($x0 * $dbu) - 60}]
    set my0 [expr {round($y0 * $dbu) - 60}]
    set mx1 [expr {round($x1 * $dbu) + 60}]
    set my1 [expr {round($y1 * $dbu) + 60}]
    foreach name $names {
      # The database keeps the escapes of bus bits (primitive_row\[1321\])
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} { error "route_fix: marker net $name not found" }
      if {[$net isSpecial]} continue
      dict set nets $name $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pbox [$term getBBox]
        if {[$pbox xMin] <= $mx1 && [$pbox xMax] >= $mx0 && [$pbox yMin] <= $my1 && [$pbox yMax] >= $my0} {
          dict set insts [$inst getName] $inst
        }
      }
    }
  }
  if {[dict size $insts] == 0} {
    puts "route_fix: no cell pin under the markers; their nets are routed again in place"
  }
  dict for {name inst} $insts {
    if {[$inst isFixed]} continue
    if {[dict exists $xfb_route_fix_moved $name]} continue
    set x [xfb_route_fix_place $inst $min_sites [expr {$min_sites + 40}]]
    if {$x eq ""} {
      puts "route_fix: no free place in the row for $name"
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set dx [expr {$x - [[$inst getBBox] xMin]}]
    $inst setLocation [expr {$old_x + $dx}] $old_y
    dict set xfb_route_fix_moved $name 1
    puts [format "route_fix: moved %s (%s) by %.3f um to x %.3f" $name [[$inst getMaster] getName] \
      [expr {$dx / double($dbu)}] [expr {($old_x + $dx) / double($dbu)}]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
      # A guide that held the pin before the move is copied over the
      # pin's new place, so that the pin stays inside its net's guides
      set pbox [$term getBBox]
      set old_pin [odb::new_Rect [expr {[$pbox xMin] - $dx}] [$pbox yMin] [expr {[$pbox xMax] - $dx}] [$pbox yMax]]
      set boxes [lmap guide [$net getGuides] { $guide getBox }]
      if {[eco_in_boxes $pbox $boxes]} continue
      foreach guide [$net getGuides] {
        set gbox [$guide getBox]
        if {![eco_in_boxes $old_pin [list $gbox]]} continue
        set shifted [odb::new_Rect [expr {min([$gbox xMin], [$gbox xMin] + $dx)}] [$gbox yMin] \
          [expr {max([$gbox xMax], [$gbox xMax] + $dx)}] [$gbox yMax]]
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $shifted [$guide isCongested]
      }
      if {![eco_in_boxes $pbox [lmap guide [$net getGuides] { $guide getBox }]]} {
        error "route_fix: pin [eco_pin_name $term] lies outside its guides after the move"
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route_fix: destroyed the wires of [dict size $nets] nets: [dict keys $nets]"
  return $nets
}

proc xfb_route_fix {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} { error "route_fix: no violation report $report" }
  set rounds [expr {[info exists ::env(XFB_ROUTE_FIX_ROUNDS)] ? $::env(XFB_ROUTE_FIX_ROUNDS) : 2}]
  set min_sites [expr {[info exists ::env(XFB_ROUTE_FIX_SITES)] ? $::env(XFB_ROUTE_FIX_SITES) : 8}]
  set iterations [expr {[info exists ::env(XFB_ROUTE_FIX_ITER)] ? $::env(XFB_ROUTE_FIX_ITER) : 20}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [xfb_route_fix_markers $report]
    puts "route_fix: round $round, [llength $markers] markers in [file tail $report]"
    if {[llength $markers] == 0} break
    file copy -force $report $::env(REPORTS_DIR)/5_route_drc_fix$round.rpt
    xfb_route_fix_move $report $min_sites
    # XFB_ROUTE_FIX_DRY = 1 stops before routing, to read the moves alone
    if {[info exists ::env(XFB_ROUTE_FIX_DRY)] && $::env(XFB_ROUTE_FIX_DRY) eq "1"} {
      puts "route_fix: dry run, no routing"
      return
    }
    eco_detailed_route_retry $report $iterations
  }
  set left [llength [xfb_route_fix_markers $report]]
  puts "route_fix: $left markers left after the repair"
}

source $::env(XFB_FLOW_SCRIPTS)/eco_route.tcl

# The closure ECO (flow/scripts/eco_close.tcl) sources the procedures alone
if {![info exists ::xfb_route_fix_procs_only]} { xfb_route_fix }
