# The repair of flow/scripts/route_fix.tcl on a written detailed route:
# reads 5_2_route_drt.odb (the detailed-routing stage's database, kept
# aside) and writes 5_2_route.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(XFB_FLOW_SCRIPTS)/route_fix.tcl
if {[info exists ::env(XFB_ROUTE_FIX_DRY)] && $::env(XFB_ROUTE_FIX_DRY) eq "1"} exit
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
