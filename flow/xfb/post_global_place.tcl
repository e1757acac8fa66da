# Top: after global placement

# Move cells left over the slices to the center
# Global placement stops with some cells still over a slice. The detailed
# placer then puts them in the nearest rows, the gaps between the slices,
# and their nets to the center cross a slice, where the top has no
# horizontal layer below M8. In T42, 37 such nets of the register file and
# the scheduler overflowed 5,027 gcells over slice 0. Each of these cells
# goes to the center's nearer edge at its own height, where the detailed
# placer finds it a row. The tie cells of the outer slices' unused inputs
# stay beside their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
source [file join [file dirname [info script]] slice_edges.tcl]
lassign [xfb_slice_edges $block] spine_top center_west center_east
set inset [expr {int(2.0 * [$block getDefUnits])}]
set moved 0
set moved_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TIE* [$master getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < $spine_top || ($x >= $center_west && $x <= $center_east)} { continue }
  if {$x < $center_west} {
    set new_x [expr {$center_west + $inset}]
  } else {
    set new_x [expr {$center_east - $inset - [$master getWidth]}]
  }
  $inst setLocation $new_x [$box yMin]
  incr moved
  set moved_area [expr {$moved_area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDefUnits]
puts "post_global_place: $moved cells ([format %.1f [expr {$moved_area / $dbu / $dbu}]] um2) moved from over the slices to the center's edges"

source $::env(XFB_FLOW_SCRIPTS)/post_global_place.tcl
