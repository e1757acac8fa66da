# After detailed routing: repair the router's last markers
if {[info exists ::env(XFB_ROUTE_FIX)] && $::env(XFB_ROUTE_FIX)} {
  source $::env(XFB_FLOW_SCRIPTS)/route_fix.tcl
  xfb_route_fix
}
