# Slice macros

set block [ord::get_db_block]

# Find the vertex store macros, ordered by instance name (bank 0 to 3)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 fakeram_256x64 in the slice, found [llength $srams]"
}

# Place the 2 x 2 block near the far edge. The left column is mirrored
# (MY), so that both columns put their pins on the 12 um logic channel
# between them. The strip west of the block keeps room for the far-edge
# feedthrough registers, and the rows above and below carry the feedthrough
# wires past the block.
set sram_width 16.72
set sram_height 42.0
set west_x 8.0
set channel 12.0
set south_y 12.0
set row_gap 2.0
set east_x [expr {$west_x + $sram_width + $channel}]

source $::env(XFB_FLOW_SCRIPTS)/macro_tracks.tcl
set south_y [track_y $block fakeram_256x64 $south_y]
set north_y [track_y $block fakeram_256x64 [expr {$south_y + $sram_height + $row_gap}]]

set sites [list \
  [list $west_x $south_y MY] \
  [list $east_x $south_y R0] \
  [list $west_x $north_y MY] \
  [list $east_x $north_y R0] ]

foreach name $srams site $sites {
  lassign $site x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "macros: $name at $x $y $orient"
}

# Keep a 1 um ring around each macro free of cells, so that the placer
# leaves room for the router to reach the pins. The ring also covers the
# 2 um gap between the rows.
set halo 1.0
set dbu [$block getDefUnits]
foreach name $srams {
  set bbox [[$block findInst $name] getBBox]
  set x1 [expr {[$bbox xMin] - int($halo * $dbu)}]
  set y1 [expr {[$bbox yMin] - int($halo * $dbu)}]
  set x2 [expr {[$bbox xMax] + int($halo * $dbu)}]
  set y2 [expr {[$bbox yMax] + int($halo * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 [$bbox xMin] $y2
  odb::dbBlockage_create $block [$bbox xMax] $y1 $x2 $y2
  odb::dbBlockage_create $block [$bbox xMin] $y1 [$bbox xMax] [$bbox yMin]
  odb::dbBlockage_create $block [$bbox xMin] [$bbox yMax] [$bbox xMax] $y2
}
puts "macros: $halo um placement halo around [llength $srams] macros"

# Hold the strips above and below the block to 45% cells. The broadcast and
# its feedthrough cross the block there on M2 and M4, and at the placer's
# 70 to 77% the north strip overflowed in global routing (run P10).
set strip_density 45
set block_x2 [expr {int(($east_x + $sram_width + $halo) * $dbu)}]
set bottom [[$block findInst [lindex $srams 0]] getBBox]
set upper [[$block findInst [lindex $srams 3]] getBBox]
set core [$block getCoreArea]
foreach {y1 y2} [list [$core yMin] [expr {[$bottom yMin] - int($halo * $dbu)}] [expr {[$upper yMax] + int($halo * $dbu)}] [$core yMax]] {
  set strip [odb::dbBlockage_create $block [$core xMin] $y1 $block_x2 $y2]
  $strip setMaxDensity $strip_density
}
puts "macros: strips above and below the block held to $strip_density% cells"
