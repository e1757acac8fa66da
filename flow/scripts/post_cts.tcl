# After the clock tree

# Clock each SRAM from a buffer of its own beside its clock pin, fed from the
# register tree one level above the leaf nearest to the pin. The SRAM's
# 25 fF pin would slow a shared net, and its inputs need 50 ps of hold, so it
# is clocked about as early as the registers' leaves. Where the tree builder
# splits a clock into a macro tree and a register tree (NAME_regs), only the
# register tree qualifies.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach pattern [list "^clkbuf_leaf_\\d+_${root}_regs\$" "^clkbuf_leaf_\\d+_${root}\$"] {
    foreach candidate [$block getInsts] {
      if {![regexp $pattern [$candidate getName]]} continue
      lassign [$candidate getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "post_cts: no register tree leaf of $root for $name" }
  set branch_net [[$best findITerm A] getNet]

  # Place the buffer just outside the macro's halo, level with the pin
  set macro_box [$inst getBBox]
  set halo [expr {int(1.2 * $dbu)}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  puts "post_cts: $name on clkbuf_sram_$index, fed above [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  incr index
}
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(XFB_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against them, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the repair buffers
global_connect
