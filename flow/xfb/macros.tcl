# Top macros

set block [ord::get_db_block]

# Instances of a master, ordered by name
proc instances_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

# Slices in a row on the spine: views 2 and 0 west of the center in R0,
# views 1 and 3 east of it mirrored (MY), so that every slice's center
# edge faces the center and the outer slices meet the inner ones' far
# edges across 5.6 um channels. Every origin sits on a multiple of
# 0.432 um in x and 2.16 um in y, where the M4 and M5 tracks and the rows
# of both levels coincide. The slice is an odd multiple of 0.024 um wide
# (135.192), so the mirrored slices' M5 pins also lie on the top's tracks.
set slice_y 10.8
set slice_sites {
  u_slice2 3.024 R0
  u_slice0 143.856 R0
  u_slice1 504.576 MY
  u_slice3 645.408 MY
}
set slices [instances_of $block xfb_slice]
if {[llength $slices] != 4} { error "expected 4 xfb_slice, found [llength $slices]" }
foreach {name x orient} $slice_sites {
  if {[lsearch -exact $slices $name] < 0} { error "no slice instance $name" }
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orient -exact
  puts "macros: $name at $x $slice_y $orient"
}

# Staging SRAMs in the center (x 284.46 to 499.16), two pin channels of
# four banks each. Around a channel the west macros are mirrored (MY), so
# that all four put their pins on it. Each channel holds the banks that its
# read select combines (banks 0 to 3 west, 4 to 7 east), and a buffer's two
# banks sit side by side in one row. The strips at the center's ends hold
# the merge's side selects beside the slice pins, and the strip between the
# pairs and the bands above and below the array the staging registers and
# the W path.
set srams [instances_of $block fakeram7_64x256]
if {[llength $srams] != 8} { error "expected 8 fakeram7_64x256, found [llength $srams]" }
set sram_width 33.25
set center_x1 284.46
set end_strip $::env(XFB_SRAM_END_STRIP)
set channel $::env(XFB_SRAM_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set pair_west [expr {$center_x1 + $end_strip}]
set pair_east [expr {499.16 - $end_strip - $pair_width}]
source $::env(XFB_FLOW_SCRIPTS)/macro_tracks.tcl
set rows [list [track_y $block fakeram7_64x256 14.0] [track_y $block fakeram7_64x256 62.0]]
set index 0
foreach pair_x [list $pair_west $pair_east] {
  foreach y $rows {
    foreach {x orient} [list $pair_x MY [expr {$pair_x + $sram_width + $channel}] R0] {
      set name [lindex $srams $index]
      set x [expr {round($x * 100) / 100.0}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      puts "macros: $name at $x $y $orient"
      incr index
    }
  }
}

# Keep a 1 um ring around each SRAM free of cells, for pin access. The
# rings also fill the gap between the two rows. The slices need none,
# because their rows are cut 1 um wide (MACRO_ROWS_HALO_X). The rows left
# in the channels and at the die's ends hold the tie cells of the outer
# slices' unused inputs beside their pins.
set halo [expr {int(1.0 * [$block getDefUnits])}]
foreach name $srams {
  set bbox [[$block findInst $name] getBBox]
  set x1 [expr {[$bbox xMin] - $halo}]
  set y1 [expr {[$bbox yMin] - $halo}]
  set x2 [expr {[$bbox xMax] + $halo}]
  set y2 [expr {[$bbox yMax] + $halo}]
  odb::dbBlockage_create $block $x1 $y1 [$bbox xMin] $y2
  odb::dbBlockage_create $block [$bbox xMax] $y1 $x2 $y2
  odb::dbBlockage_create $block [$bbox xMin] $y1 [$bbox xMax] [$bbox yMin]
  odb::dbBlockage_create $block [$bbox xMin] [$bbox yMax] [$bbox xMax] $y2
}
puts "macros: 1 um placement halo around [llength $srams] SRAMs"

# Hold the spine under the slices during global placement, away from the
# AHB-Lite and scan pins at its ends. The slices block M1 to M6, so every
# horizontal wire between the die's ends and the center crosses the spine
# under a slice, about 440 tracks of M2, M4 and M6 after the router's
# reserves, of which the register bus, resets, scan and slice clocks take
# about 105. Held to 20%, the spine took 1,042 register file cells under
# slices 2 and 0, their nets took 555 tracks across x 278 um, and 8,602
# gcells overflowed there (run T33). The hold is XFB_SPINE_DENSITY percent.
# The ends and the gaps beside the slices stay unheld: held to 20% and 10%,
# global placement diverged (GPL-0305) at any spine density (T41 probes).
set core [$block getCoreArea]
source [file join [file dirname [info script]] slice_edges.tcl]
lassign [xfb_slice_edges $block] spine_top center_west center_east
set end_zone [expr {int(40.0 * [$block getDefUnits])}]
set spine_density $::env(XFB_SPINE_DENSITY)
foreach {x1 x2} [list [expr {[$core xMin] + $end_zone}] $center_west $center_east [expr {[$core xMax] - $end_zone}]] {
  set held [odb::dbBlockage_create $block $x1 [$core yMin] $x2 $spine_top]
  $held setMaxDensity $spine_density
}
puts "macros: spine held to $spine_density% cells from [expr {$end_zone / [$block getDefUnits]}] um off the die's ends"

# Hold the north strip over the SRAM array to the placement density during
# global placement. The input registers are drawn to the attribute pins
# above them, and in T18b they filled the strip to 74% to 95% under the pin
# field while its ends stood nearly empty.
set north_bottom [expr {[tcl::mathfunc::max {*}[lmap name $srams { [[$block findInst $name] getBBox] yMax }]] + $halo}]
set held [odb::dbBlockage_create $block [expr {int($center_x1 * [$block getDefUnits])}] $north_bottom \
  [expr {int(499.16 * [$block getDefUnits])}] [$core yMax]]
$held setMaxDensity [expr {round(100 * $::env(PLACE_DENSITY))}]
puts "macros: north strip held to [expr {round(100 * $::env(PLACE_DENSITY))}]% cells from y [expr {double($north_bottom) / [$block getDefUnits]}] um"
