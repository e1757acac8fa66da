# Edges of the placed slices

# Return the spine's top and the center's west and east edges, in DBU
proc xfb_slice_edges {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xfb_slice"} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 4} { error "slice_edges: [llength $boxes] slices placed, not 4" }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  return [list [[lindex $boxes 0] yMin] [[lindex $boxes 1] xMax] [[lindex $boxes 2] xMin]]
}
