# Detailed routing of a closure ECO, from the database that its edit phase
# wrote before detailed routing (ECO_STOP_BEFORE_ROUTE=1,
# 5_4_eco_groute.odb), so that the edits need not run again when only the
# routing is to be redone.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(XFB_FLOW_SCRIPTS)/eco_route.tcl

read_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
read_sdc $::env(XFB_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_detail_route
