# Top clock trunk and branches

source $::env(XFB_FLOW_SCRIPTS)/pre_cts.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $::env(XFB_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} { error "clock_tree: no master $::env(XFB_TRUNK_BUFFER)" }
set ::trunk_master $trunk_master
set ::trunk_stage [expr {int($::env(XFB_TRUNK_STAGE_UM) * $dbu)}]
set ::trunk_nets {}

# A trunk buffer at x y on net, driving a new net
proc trunk_buffer {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lappend ::trunk_nets $out
  return $out
}

# Buffers from x1 y1 to x2 y2, down or up first and then across, one every
# stage; returns the net that reaches x2 y2
proc trunk_run {name net x1 y1 x2 y2} {
  set length [expr {abs($y2 - $y1) + abs($x2 - $x1)}]
  set count [expr {int(ceil(double($length) / $::trunk_stage))}]
  for {set i 1} {$i < $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= abs($y2 - $y1)} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $along : -$along)}]
    } else {
      set y $y2
      set rest [expr {$along - abs($y2 - $y1)}]
      set x [expr {$x1 + ($x2 > $x1 ? $rest : -$rest)}]
    }
    set net [trunk_buffer "${name}_$i" $net $x $y]
  }
  return $net
}

# Find the SRAM array, its columns and the center's edges
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} { lappend srams [$inst getBBox] }
  if {$master eq "xfb_slice"} { lappend slices $inst }
}
set columns {}
foreach box $srams { lappend columns [list [$box xMin] [$box xMax]] }
set columns [lsort -unique -integer -index 0 $columns]
set sram_bottom [tcl::mathfunc::min {*}[lmap box $srams { $box yMin }]]
set sram_top [tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]]
set center_left [tcl::mathfunc::max {*}[lmap inst $slices { expr {[[$inst getBBox] xMax] < [lindex $columns 0 0] ? [[$inst getBBox] xMax] : 0} }]]
set center_right [tcl::mathfunc::min {*}[lmap inst $slices { expr {[[$inst getBBox] xMin] > [lindex $columns end 1] ? [[$inst getBBox] xMin] : 1 << 30} }]]
set edges [list $center_left]
foreach column $columns { lappend edges [expr {([lindex $column 0] + [lindex $column 1]) / 2}] }
lappend edges $center_right
set ::clock_geometry [dict create edges $edges left $center_left right $center_right bottom $sram_bottom top $sram_top]
set core [$block getCoreArea]

# Branch of a clock sink at x y: the port registers on their own branches,
# the others by where they stand
proc branch_of {x y port} {
  dict with ::clock_geometry {}
  if {$port} { return [expr {2 * $y >= $bottom + $top ? "north_port" : "south_port"}] }
  if {$x < $left} { return spine_west }
  if {$x >= $right} { return spine_east }
  if {$y >= $top} { return north }
  if {$y < $bottom} { return south }
  for {set strip 0} {$strip < [llength $edges] - 2} {incr strip} {
    if {$x < [lindex $edges [expr {$strip + 1}]]} break
  }
  return "column_$strip"
}

# Move each clock gate to the middle of its registers
# The placer puts a gate by its enable logic. The attribute FIFO's gates
# stood in the west pin channel, 40 um below the registers they clock, and
# their trees reached the far end of the pin field 45 ps after the near end.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach term [$gated getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 20 * $dbu} continue
  $inst setLocation $x $y
  incr moved
}
puts "clock_tree: $moved clock gates moved to the middle of their registers"

# Find the port registers of the attribute and AXI4 interfaces
set port_cells [concat \
  [get_fanout -flat -only_cells -endpoints_only -from [get_ports {attr_valid attr_data* attr_sop attr_eop axi_awready axi_wready axi_bvalid axi_bresp*}]] \
  [get_fanin -flat -only_cells -startpoints_only -to [get_ports {attr_ready axi_awvalid axi_awaddr* axi_awlen* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]]]
set port_insts [dict create]
foreach cell $port_cells {
  dict set port_insts [sta::sta_to_db_inst $cell] 1
}
set ::xfb_port_insts $port_insts

# Take the clock port's sinks and sort them into branches
# A clock gate goes with its registers' interface where any of them is a
# port register.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
array unset branch_sinks
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "xfb_slice"} {
    lappend slice_pins $iterm
    continue
  }
  set port [dict exists $port_insts $inst]
  set gated [$inst findITerm GCLK]
  if {!$port && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach load [[$gated getNet] getITerms] {
      if {[dict exists $port_insts [$load getInst]]} { set port 1; break }
    }
  }
  lappend branch_sinks([branch_of {*}[$inst getLocation] $port]) $iterm
}

# Hang each SRAM's clock pin on the branch of the pin channel that it faces,
# so that it is balanced with the channel's registers. The slices clock their
# SRAMs from a buffer of their own (flow/scripts/post_cts.tcl).
foreach entry $::sram_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
  set box [$iterm getBBox]
  $iterm connect $clock_net
  lappend branch_sinks([branch_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]) $iterm
}
set ::sram_clock_pins {}
puts "clock_tree: [dict size $port_insts] port registers and clock gates on the attribute and AXI4 ports"

# Root buffer under the clock pin, then down the middle column to the
# center of the array and on to the south strip
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - int(2.0 * $dbu)}]
set middle_y [expr {($sram_bottom + $sram_top) / 2}]
set south_y [expr {[$core yMin] + int(5.0 * $dbu)}]
lappend ::trunk_nets $clock_net
set net [trunk_buffer clkbuf_trunk_root $clock_net $trunk_x $root_y]
set net [trunk_run clkbuf_trunk_down $net $trunk_x $root_y $trunk_x $middle_y]
set center_net [trunk_buffer clkbuf_trunk_center $net $trunk_x $middle_y]
set net [trunk_run clkbuf_trunk_spine $center_net $trunk_x $middle_y $trunk_x $south_y]
set south_net [trunk_buffer clkbuf_trunk_south $net $trunk_x $south_y]

# Slice branches: along the spine to a node midway between each side's two
# slice pins, and from there to a tap under each pin
set ::xfb_taps {}
foreach side {west east} {
  set pins [lmap iterm $slice_pins { expr {[[$iterm getBBox] xMin] < $trunk_x ? ($side eq "west" ? $iterm : "") : ($side eq "east" ? $iterm : "")} }]
  set pins [lsearch -all -inline -not -exact $pins ""]
  set xs [lmap iterm $pins { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
  set node_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [trunk_run clkbuf_trunk_$side $south_net $trunk_x $south_y $node_x $south_y]
  set node_net [trunk_buffer clkbuf_trunk_${side}_node $net $node_x $south_y]
  set spine_node($side) [list $node_net $node_x]
  foreach iterm $pins x $xs {
    set slice [[$iterm getInst] getName]
    set tap_y [expr {[[$iterm getBBox] yMin] - int(2.0 * $dbu)}]
    set net [trunk_run clkbuf_trunk_$slice $node_net $node_x $south_y $x $tap_y]
    set tap [odb::dbInst_create $block $trunk_master clkbuf_tap_$slice]
    $tap setLocation [expr {int($x)}] $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clk_tap_$slice]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    lappend ::xfb_taps [list clkbuf_tap_$slice slice $slice]
    puts "clock_tree: $slice on clkbuf_tap_$slice at [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($tap_y) / $dbu}]]"
  }
}

# Center and spine branches from one common buffer at the array's center,
# each from a tap at the middle of its sinks
set center_net [trunk_buffer clkbuf_trunk_common $center_net [expr {$trunk_x + int(1.0 * $dbu)}] $middle_y]
set index 0
set ::xfb_region_nets {}
foreach key [lsort [array names branch_sinks]] {
  set iterms $branch_sinks($key)
  set xs [lmap iterm $iterms { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
  set ys [lmap iterm $iterms { expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2} }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  # The spine branches hang on the slice trunk's node on their side, so that
  # no second trunk runs along the spine
  if {[regexp {^spine_(west|east)$} $key -> side]} {
    lassign $spine_node($side) feed_net feed_x
    set net [trunk_run clkbuf_trunk_$key $feed_net $feed_x $south_y $x $y]
    set kind $key
  } else {
    set net [trunk_run clkbuf_trunk_$key $center_net $trunk_x $middle_y $x $y]
    set kind center
  }
  set tap [odb::dbInst_create $block $trunk_master clkbuf_tap_$key]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set region_net [odb::dbNet_create $block "clk_region_$index"]
  $region_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $region_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend ::xfb_taps [list clkbuf_tap_$key $kind $key]
  lappend ::xfb_region_nets clk_region_$index
  puts "clock_tree: branch $key on clkbuf_tap_$key (clk_region_$index), [llength $iterms] sinks, tap at [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]"
  incr index
}
puts "clock_tree: [llength $::trunk_nets] trunk nets, [llength $::xfb_taps] taps"

# Give the trunk its double-spaced rule
# The kit allows only 1, 5, 9, 13 and 17 times the minimum width on M6 and
# M7 (LEF58_WIDTHTABLE), and T25's trunk at twice the width failed the deck
# on 34 M6.W.3 and 2 M7.W.3 shapes, so the trunk keeps the minimum width.
create_ndr -name XFB_TRUNK -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_rule [$block findNonDefaultRule XFB_TRUNK]
foreach net $::trunk_nets { $net setNonDefaultRule $trunk_rule }

# Let the builder grow a tree for each branch, each clock gate's output and
# the fabric clock, and leave the trunk as it stands. Given its roots, the
# builder no longer finds the gated nets by itself.
set roots [concat $::xfb_region_nets [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend roots [$gated getName] }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $roots " "]}"
puts "clock_tree: [llength $roots] roots for the tree builder"
global_connect

# Balance the clock groups after the tree
# A group is the registers under one clock gate, or under one root buffer
# of a branch's own tree. Each group's mean register arrival at the slow
# corner is brought to that of the latest group by buffers in front of its
# gate or root buffer. A slice counts from its pin plus its own mean
# insertion delay (XFB_SLICE_CLOCK_PS). What every center group lacks goes
# in front of the common buffer, what every slice lacks in front of the
# south node, and what a spine branch's groups lack in front of its tap, so
# that it lies on the clock paths' common part.

# Group of each register clock pin and its mean arrival: group name, the
# pin to delay, the side (slice or center) and the arrivals
proc xfb_clock_groups {} {
  set taps [dict create]
  foreach entry $::xfb_taps { dict set taps [lindex $entry 0] [lindex $entry 1] }
  # Timing pins of the clock gates' and clock buffers' inputs
  set delay_pins [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A]] {
    dict set delay_pins [sta::sta_to_db_pin $pin] $pin
  }
  set sides [dict create]
  set arrivals [dict create]
  set ports [dict create]
  set gates [dict create]
  set ::xfb_pure [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm D] eq "NULL" && ![string match fakeram* [[$inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    # Walk up to the tap. The first clock gate on the way names the group,
    # so that its enable keeps the registers' clock, or else the highest
    # buffer whose whole fanout is registers and SRAMs, so that no delay put
    # in front of it reaches another group. On a port branch a group holds a
    # leaf or two (XFB_PORT_GROUP_SINKS) and is balanced by its latest
    # register.
    set net [[sta::sta_to_db_pin $pin] getNet]
    set path {}
    set tap ""
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      if {$driver eq ""} break
      if {[dict exists $taps [$driver getName]]} { set tap $driver; break }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      lappend path [list $driver $input $net]
      set net [$input getNet]
    }
    if {$tap eq "" || ![llength $path]} continue
    set side [dict get $taps [$tap getName]]
    set port [string match *_port [$tap getName]]
    set most [expr {$port ? $::env(XFB_PORT_GROUP_SINKS) : 1 << 30}]
    set group ""
    set gate ""
    set climbing 1
    foreach step $path {
      lassign $step driver input below
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {!$port || $group eq ""} { set group $input } else { set gate $input }
        break
      }
      if {!$climbing} continue
      set sinks [xfb_pure_net $below]
      if {$sinks < 0 || $sinks > $most} {
        if {!$port} break
        set climbing 0
        continue
      }
      set group $input
    }
    if {$group eq "" || ![dict exists $delay_pins $group]} continue
    set key [dict get $delay_pins $group]
    dict set sides $key $side
    dict lappend arrivals $key $arrival
    if {$port} { dict set ports $key 1 }
    if {$gate ne ""} { dict set gates $key [dict get $delay_pins $gate] }
  }
  foreach entry $::xfb_taps {
    lassign $entry tap kind name
    if {$kind ne "slice"} continue
    set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::env(XFB_SLICE_CLOCK_PS)}]
    set key [get_pins $tap/A]
    dict set sides $key slice
    dict set arrivals $key [list $arrival]
  }
  set groups [dict create]
  dict for {key side} $sides {
    dict set groups $key [dict create side $side arrivals [dict get $arrivals $key] port [dict exists $ports $key] \
      gate [expr {[dict exists $gates $key] ? [dict get $gates $key] : ""}]]
  }
  return $groups
}

# Registers and SRAMs that a clock net reaches through buffers alone, or -1
# where a clock gate lies below it
proc xfb_pure_net {net} {
  if {[dict exists $::xfb_pure $net]} { return [dict get $::xfb_pure $net] }
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$inst findITerm D] ne "NULL" || [string match fakeram* [$master getName]]} { incr sinks; continue }
    set output [$inst findITerm Y]
    # The builder's dummy loads drive nothing
    if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
    set below [expr {[string match ICG* [$master getName]] || $output eq "NULL" ? -1 : [xfb_pure_net [$output getNet]]}]
    if {$below < 0} { set sinks -1; break }
    incr sinks $below
  }
  dict set ::xfb_pure $net $sinks
  return $sinks
}

# A group's arrival: the mean of its registers, or for port registers the
# latest of them, so that none is clocked after the others' mean and an
# input needs no hold delay beyond its flop's own
proc xfb_group_mean {groups group} {
  set values [dict get $groups $group arrivals]
  if {[dict get $groups $group port]} { return [tcl::mathfunc::max {*}$values] }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insert count delay buffers in front of a pin, as a chain beside its cell
proc xfb_delay_before {pin count} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr ::xfb_delay_count
    insert_buffer -buffer_cell $::env(XFB_CLOCK_DELAY_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_delay_$::xfb_delay_count -net_name clknet_delay_$::xfb_delay_count
  }
}

proc xfb_clock_balance {} {
  set ::xfb_delay_count 0
  set_propagated_clock [all_clocks]

  # Give each SRAM clock pin a buffer of its own, just outside its halo
  # The builder's macro tree hung four 25 fF SRAM pins on one leaf, which
  # reached them with up to 105 ps of slew at SS (T23).
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set index 0
  foreach pin [get_pins -hierarchical */clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [[$inst findITerm clk] getBBox]
    set macro [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax]) ? [$macro xMin] - 2.0 * $dbu : [$macro xMax] + 1.2 * $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    incr index
  }
  puts "clock_tree: $index SRAM clock pins on buffers of their own"

  set step $::env(XFB_CLOCK_DELAY_PS)
  set target ""
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set groups [xfb_clock_groups]
    set means [dict create]
    dict for {group info} $groups { dict set means $group [xfb_group_mean $groups $group] }
    # The latest group of the first pass sets the target
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set least [dict create]
    dict for {group info} $groups {
      set side [dict get $info side]
      set short [expr {$target - [dict get $means $group]}]
      dict set least $side [expr {[dict exists $least $side] ? min([dict get $least $side], $short) : $short}]
    }
    set inserted 0
    dict for {side short} $least {
      set anchor [dict get {center clkbuf_trunk_common/A slice clkbuf_trunk_south/A spine_west clkbuf_tap_spine_west/A spine_east clkbuf_tap_spine_east/A} $side]
      set count [expr {int(floor($short / $step + 0.5))}]
      dict set least $side [expr {$count > 0 ? $count * $step : 0}]
      if {$count > 0} { xfb_delay_before [get_pins $anchor] $count; incr inserted $count }
    }
    # What all the leaves of a port branch's clock gate lack goes in front of
    # the gate, so that the gate's clock keeps up with its registers'
    set shorts [dict create]
    set gate_least [dict create]
    dict for {group info} $groups {
      set short [expr {$target - [dict get $means $group] - [dict get $least [dict get $info side]]}]
      dict set shorts $group $short
      set gate [dict get $info gate]
      if {$gate ne ""} { dict set gate_least $gate [expr {[dict exists $gate_least $gate] ? min([dict get $gate_least $gate], $short) : $short}] }
    }
    dict for {gate short} $gate_least {
      set count [expr {int(floor($short / $step + 0.5))}]
      dict set gate_least $gate [expr {$count > 0 ? $count * $step : 0}]
      if {$count > 0} { xfb_delay_before $gate $count; incr inserted $count }
    }
    dict for {group info} $groups {
      set short [dict get $shorts $group]
      set gate [dict get $info gate]
      if {$gate ne ""} { set short [expr {$short - [dict get $gate_least $gate]}] }
      set count [expr {int(floor($short / $step + 0.5))}]
      if {$count > 0} { xfb_delay_before $group $count; incr inserted $count }
    }
    puts "clock_tree: balance pass $pass, [dict size $groups] groups, target [format %.1f $target] ps, $inserted delay buffers"
    if {!$inserted} break
  }
  estimate_parasitics -placement
  xfb_report_groups
}

# Report each branch's insertion delay and spread at the slow corner
proc xfb_report_groups {} {
  set groups [xfb_clock_groups]
  dict for {group info} $groups {
    set values [dict get $info arrivals]
    puts [format "clock_tree: group %-48s %5d sinks%s, arrival at SS mean %.1f, %.1f to %.1f ps" [get_full_name $group] \
      [llength $values] [expr {[dict get $info port] ? " (port)" : ""}] [xfb_group_mean $groups $group] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
