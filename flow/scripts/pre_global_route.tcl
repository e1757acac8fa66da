# Before global routing

# Keep a quarter of the lower layers' tracks for pin access, and less on the
# upper layers, which reach no cell pins. At 25% on M5 the slice overflowed
# in 14 gcells, where wires cross its SRAMs on M5 alone. The floorplan stage
# stores the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

# Let every global route end with overflow
# The stock script's incremental routes after repair take the router's
# defaults again, 50 iterations and an error on overflow. In T18b the first
# one ran over 30 minutes on the overflow that the first route had left.
# Incremental routes get 5 iterations, since only the repaired nets move.
# Each incremental route also writes a checkpoint: T18b stopped on EST-0005
# after its repairs, 2 h 12 min into the stage, and wrote no database.
if {[info exists ::env(XFB_GRT_ALLOW_CONGESTION)] && $::env(XFB_GRT_ALLOW_CONGESTION) && [info procs global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" ni $args} {
      if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
      if {"-end_incremental" in $args && "-congestion_iterations" ni $args} { lappend args -congestion_iterations 5 }
    }
    global_route_stock {*}$args
    if {"-end_incremental" in $args} { write_db $::env(RESULTS_DIR)/5_1_grt_incremental.odb }
  }
}

# Route again where the global routes are gone
# In T18b, estimate_parasitics -global_routing stopped on EST-0005 at the
# stage's end, after the antenna repair, which had found nothing. If the
# routes are lost again, the nets are routed once more and the estimate is
# repeated, so that the stage keeps the repaired netlist.
if {[info procs estimate_parasitics_stock] eq ""} {
  rename estimate_parasitics estimate_parasitics_stock
  proc estimate_parasitics {args} {
    if {[catch {estimate_parasitics_stock {*}$args} msg]} {
      if {"-global_routing" ni $args || ![string match *EST-0005* $msg]} { error $msg }
      puts "pre_global_route: $msg; routing all nets again"
      global_route -allow_congestion -congestion_iterations 5
      estimate_parasitics_stock {*}$args
    }
  }
}

# Let the legalizer reach rows beyond a slice
# A repeater that repair puts on a wire over a slice has no row within the
# legalizer's default reach, which stopped the stage with DPL-0036 (run T14).
if {[info exists ::env(XFB_DPL_MAX_DISPLACEMENT)] && [info procs detailed_placement_stock] eq ""} {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement {args} {
    detailed_placement_stock -max_displacement $::env(XFB_DPL_MAX_DISPLACEMENT) {*}$args
  }
}

# Hold on the data legs of shared paths
# Delay cells on paths with under 10 ps of setup slack come out first, on a
# placement estimate. The stage's repair is then the data-leg repair of the
# clock tree stage (flow/scripts/hold_legs.tcl) on what is left. Taking
# cells out after the first global route crashed in the router's net
# removal (P13).
source $::env(XFB_FLOW_SCRIPTS)/hold_legs.tcl
estimate_parasitics -placement
xfb_hold_legs_unbuffer 10

# Registers on trunk nets move to leaves (XFB_CLOCK_SINK_UM set)
# flow/scripts/clock_sinks.tcl; a register farther than XFB_CLOCK_SINK_UM
# from its trunk's driver moves to the nearest leaf of its tree within
# 50 um, or gets a clock buffer of its own.
if {[info exists ::env(XFB_CLOCK_SINK_UM)] && $::env(XFB_CLOCK_SINK_UM) > 0} {
  source $::env(XFB_FLOW_SCRIPTS)/clock_sinks.tcl
  xfb_move_far_sinks $::env(XFB_CLOCK_SINK_UM) 50 BUFx12f_ASAP7_75t_L
}

# Buffer the ports that the stage left bare
source $::env(XFB_FLOW_SCRIPTS)/port_buffers.tcl
xfb_buffer_ports
