# Before global routing

# Keep a quarter of the lower layers' tracks for pin access, and less on the
# upper layers, which reach no cell pins. At 25% on M5 the slice overflowed
# in 14 gcells, where wires cross its SRAMs on M5 alone. The floorplan stage
# stores the platform's setting, so it is replaced here.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

# Take the clock nets' rules off
# The global router, left with overflow, drops the double-spacing rule of
# one clock net a round and starts 30 iterations again. On T18's 138 rule
# nets it took four rounds of 15 minutes without settling.
if {[info exists ::env(XFB_CLOCK_NDR)] && !$::env(XFB_CLOCK_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr cleared
  }
  puts "pre_global_route: rules taken off $cleared clock nets"
}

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

# Leave hold to the clock tree's closure at the top, as after the tree
if {!$::env(XFB_HOLD_REPAIR) && [info procs repair_timing_stock] eq ""} {
  rename repair_timing_helper repair_timing_stock
  proc repair_timing_helper {args} {
    repair_timing_stock -setup {*}$args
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
