# After global routing

# Connect the supplies of the cells that the repairs added
global_connect

# Write the clock arrival and slew at every clock pin on the global routes
set clock_pins [open $::env(RESULTS_DIR)/5_1_grt_clock_pins.txt w]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set driver_name [expr {[llength $driver] ? [get_full_name [lindex $driver 0]] : "port"}]
  puts $clock_pins "[get_full_name $pin] [get_property $pin arrival_max_rise] $driver_name [get_property $pin slew_max_rise]"
}
close $clock_pins

# Report the clock paths of the latest registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set instance [get_cells -of_objects $pin]
  if {![llength [get_pins -quiet -of_objects $instance -filter "name==D"]]} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $instance]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 2] {
  report_checks -to [get_pins [lindex $entry 1]/D] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# Summarize the clock and the port paths on the global routes
# The arrivals are the sign-off's own, midway between early and late, from
# /opt/signoff/sdc.tcl. The stage reads the constraints that the flow wrote,
# which no longer source it. A failing query is reported, not fatal, since
# the database is written after this hook.
if {[info commands ::clock_arrival::measure] eq ""} { source /opt/signoff/sdc.tcl }
proc xfb_grt_summary {} {
  set block [ord::get_db_block]
  set port_insts [dict create]
  foreach cell [concat \
    [get_fanout -flat -only_cells -endpoints_only -from [get_ports {attr_valid attr_data* attr_sop attr_eop axi_awready axi_wready axi_bvalid axi_bresp*}]] \
    [get_fanin -flat -only_cells -startpoints_only -to [get_ports {attr_ready axi_awvalid axi_awaddr* axi_awlen* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]]] {
    dict set port_insts [get_full_name $cell] 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner mean} $means {
    set all {}
    set port {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend all $time
      if {[dict exists $port_insts [get_full_name [$pin instance]]]} { lappend port [expr {$time - $mean * 1e12}] }
    }
    puts [format "post_global_route: %s %s, %d registers from %.1f to %.1f ps, mean %.1f; %d port registers from %+.1f to %+.1f ps of the mean" \
      $name $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {$mean * 1e12}] \
      [llength $port] [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port]]
  }

  # Count the delay cells between each attribute or AXI4 input and its
  # registers, through buffers
  set counts [dict create]
  foreach port [get_ports {attr_valid attr_data* attr_sop attr_eop axi_awready axi_wready axi_bvalid axi_bresp*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set worst 0
    set front [list [list $net 0]]
    while {[llength $front]} {
      set front [lassign $front entry]
      lassign $entry net delays
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {![regexp {^(BUF|HB)} $master] || $output eq "NULL" || [$output getNet] eq "NULL"} {
          set worst [expr {max($worst, $delays)}]
          continue
        }
        lappend front [list [$output getNet] [expr {$delays + [string match HB* $master]}]]
      }
    }
    dict incr counts $worst
  }
  puts "post_global_route: attribute and AXI4 inputs by the most delay cells on a path to a register: [lsort -stride 2 -integer -index 0 $counts]"
}
if {[catch xfb_grt_summary message]} { puts "post_global_route: summary failed: $message" }

# Report each clock branch: its registers' arrivals at each corner, found by
# walking up to the branch's tap (flow/xfb/clock_tree.tcl)
proc xfb_grt_branches {} {
  lassign [::clock_arrival::measure clk] name pins means
  set branches [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tap ""
    for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      if {$driver eq ""} break
      if {[string match clkbuf_tap_* [$driver getName]]} { set tap [string range [$driver getName] 11 end]; break }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$tap eq ""} { set tap none }
    dict for {corner time} $corners { dict lappend branches $tap $corner [expr {$time * 1e12}] }
  }
  dict for {tap list} $branches {
    set line [format "post_global_route: branch %-12s" $tap]
    foreach corner [dict keys $means] {
      set values {}
      foreach {key value} $list { if {$key eq $corner} { lappend values $value } }
      append line [format " | %s %4d registers %.1f %.1f %.1f ps" $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
  }
  foreach pin [get_pins -quiet u_slice*/clk] {
    puts [format "post_global_route: slice pin %s latest arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
if {[catch xfb_grt_branches message]} { puts "post_global_route: branch report failed: $message" }

# Trunk nets still on their rule, and all nets on it
set ruled 0
set trunk 0
set on_rule 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "XFB_TRUNK"} { incr on_rule }
  if {![string match clkbuf_trunk* [$net getName]] && [$net getName] ne "clk"} continue
  incr trunk
  if {$rule ne "NULL"} { incr ruled }
}
puts "post_global_route: $ruled of $trunk trunk nets on their non-default rule, $on_rule nets on XFB_TRUNK"

# Worst setup and hold paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
