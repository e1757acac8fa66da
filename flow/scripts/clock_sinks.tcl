# Clock sinks left on trunk nets
#
# The tree builder hangs a few registers on trunk nets, far from the trunk's
# driver. In P11 three of them broke the clock-pin slew limit at sign-off
# (189.7 ps at TT against 60 ps): reset_n, 65.8 um from its driver on
# clknet_3_4_0_clk_regs, u_out/ft_near_out_data[206], 17.3 um away on the
# same net, and u_in/g_entry[0].body[150]. Before global routing, each
# register clock pin on a trunk net farther than max_um from the trunk's
# driver moves to the nearest leaf of the same tree, or, with no leaf
# within leaf_um, gets a clock buffer of its own beside it.

proc xfb_move_far_sinks {max_um leaf_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} { error "clock_sinks: no master $buffer_cell" }
  # Leaf drivers by tree root: clkbuf_leaf_N_ROOT and clkbuf_L_N__f_ROOT
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> root] || [regexp {^clkbuf_\d+_\d+__f_(.+)$} $name -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    # Trunk nets only: a tree net that also drives clock buffers
    if {![regexp {^clknet_\d+_\d+_(?:\d+_|_leaf_|_f_)?(.+)$} [$net getName] -> root]} continue
    set driver ""
    set trunk 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst]; continue }
      if {[string match clkbuf_* [[$term getInst] getName]]} { set trunk 1 }
    }
    if {$driver eq "" || !$trunk} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance <= $max_um} continue
    set best ""
    set best_distance -1
    if {[dict exists $leaves $root]} {
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set leaf_distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$best_distance < 0 || $leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
    }
    $clock disconnect
    if {$best ne "" && $best_distance <= $leaf_um} {
      $clock connect [[$best findITerm Y] getNet]
      puts [format "clock_sinks: %s from %s (%.1f um from its driver) to %s, %.1f um away" \
        [$inst getName] [$net getName] $distance [$best getName] $best_distance]
      incr moved
    } else {
      set name "clkbuf_sink_[incr buffered]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set sink_net [odb::dbNet_create $block "clknet_sink_$buffered"]
      $sink_net setSigType CLOCK
      $buffer setLocation $x [expr {$y + [$buffer_master getHeight]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $sink_net
      $clock connect $sink_net
      puts [format "clock_sinks: %s from %s (%.1f um from its driver) on buffer %s" \
        [$inst getName] [$net getName] $distance $name]
    }
  }
  if {$buffered} { global_connect }
  puts "clock_sinks: $moved registers moved to leaves, $buffered given a buffer"
  return [expr {$moved + $buffered}]
}
