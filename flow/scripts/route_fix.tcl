# Repair of the violations that detailed routing leaves
#
# Sourced by the detailed-routing stage's hook, after the stage's own
# detailed_route. It reads the stage's violation report; if the report
# holds no marker it changes nothing.
#
# Why a move: in P13's first detailed routing the last 4 markers (M2 end of
# line and its keep-out) sat between the access vias of pins B1 and B2 of
# one AO32x1 (u_gather/_18237_), 54 nm apart, from pass 31 to pass 43; the
# stubborn-tile passes that rip up the whole window found no other access.
# A cell with a pin under a marker is therefore moved along its row to the
# nearest free place at least XFB_ROUTE_FIX_SITES sites away, which gives
# its pins another place against the tracks and the straps; the wires of
# its nets and of the markers' nets are destroyed and routed again from
# their guides. Up to XFB_ROUTE_FIX_ROUNDS rounds run, each on at most
# XFB_ROUTE_FIX_MAX markers; violations that remain are left in the report
# for sign-off to see.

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
      if {[xfb_route_fix_in_boxes $pbox $boxes]} continue
      foreach guide [$net getGuides] {
        set gbox [$guide getBox]
        if {![xfb_route_fix_in_boxes $old_pin [list $gbox]]} continue
        set shifted [odb::new_Rect [expr {min([$gbox xMin], [$gbox xMin] + $dx)}] [$gbox yMin] \
          [expr {max([$gbox xMax], [$gbox xMax] + $dx)}] [$gbox yMax]]
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $shifted [$guide isCongested]
      }
      if {![xfb_route_fix_in_boxes $pbox [lmap guide [$net getGuides] { $guide getBox }]]} {
        error "route_fix: pin [xfb_route_fix_pin_name $term] lies outside its guides after the move"
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route_fix: destroyed the wires of [dict size $nets] nets: [dict keys $nets]"
  return $nets
}

# Name of a pin as cell/pin
proc xfb_route_fix_pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Whether a pin's box meets one of the boxes
proc xfb_route_fix_in_boxes {pin boxes} {
  foreach box $boxes {
    if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
      return 1
    }
  }
  return 0
}

# Incremental detailed routing
#
# An incremental detailed route can stop with DRT-1231 (a pin without
# access point) on a net that the repair did not touch (P13's first routing
# repair, at u_in/g_entry[2].body[148]/D). That net's wires are destroyed
# too and the route runs again, up to ECO_ROUTE_RETRIES times. Any other
# error stops the stage.
proc xfb_route_fix_detail {report iterations} {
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
    if {[llength $pins] == 0} { error "route_fix: detailed routing failed: $message" }
    if {$attempt >= $retries} { error "route_fix: DRT-1231 after $retries retries" }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "route_fix: cell of pin $pin not found" }
      set term [$inst findITerm $term_name]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "route_fix: pin $pin has no net" }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "route_fix: retry [expr {$attempt + 1}], destroyed the wires of [$net getName] (DRT-1231 at $pin)"
    }
  }
}

proc xfb_route_fix {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} { error "route_fix: no violation report $report" }
  set rounds [expr {[info exists ::env(XFB_ROUTE_FIX_ROUNDS)] ? $::env(XFB_ROUTE_FIX_ROUNDS) : 2}]
  set min_sites [expr {[info exists ::env(XFB_ROUTE_FIX_SITES)] ? $::env(XFB_ROUTE_FIX_SITES) : 8}]
  set iterations [expr {[info exists ::env(XFB_ROUTE_FIX_ITER)] ? $::env(XFB_ROUTE_FIX_ITER) : 20}]
  # Moves serve a few stubborn markers. With many, the routes destroyed
  # around them cost more than they repair: F2 left 90 markers after 33
  # passes, and its first round's route started again from 3,784 and held
  # 380 after 12 passes and 2 hours. Above XFB_ROUTE_FIX_MAX markers the
  # stage therefore ends with the router's markers in its report.
  set most [expr {[info exists ::env(XFB_ROUTE_FIX_MAX)] ? $::env(XFB_ROUTE_FIX_MAX) : 20}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set markers [xfb_route_fix_markers $report]
    puts "route_fix: round $round, [llength $markers] markers in [file tail $report]"
    if {[llength $markers] == 0} break
    if {[llength $markers] > $most} {
      puts "route_fix: more than $most markers, left to the report"
      break
    }
    file copy -force $report $::env(REPORTS_DIR)/5_route_drc_fix$round.rpt
    xfb_route_fix_move $report $min_sites
    xfb_route_fix_detail $report $iterations
  }
  set left [llength [xfb_route_fix_markers $report]]
  puts "route_fix: $left markers left after the repair"
}
