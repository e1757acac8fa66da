# Before the filler cells: flavour swaps on the routed database
#
# The filler-cell stage reads the router's database (5_2_route.odb) and
# writes the one that fill and GDS follow, so the swaps run here, where
# they can be redone alone (make -f flow/flow.mk step-slice
# STEP=do-5_3_fillcell) without routing again.
source $::env(XFB_FLOW_SCRIPTS)/eco_vt.tcl
set ::clock_tree_built 1
read_sdc $::env(XFB_FLOW_SDC)
set_propagated_clock [all_clocks]
xfb_eco_vt

# Hold delay cells where the swaps left misses
if {[info exists ::env(XFB_ECO_HOLD)] && $::env(XFB_ECO_HOLD)} {
  source $::env(XFB_FLOW_SCRIPTS)/eco_hold.tcl
  xfb_eco_hold
}
