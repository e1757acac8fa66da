# After the clock tree

# Hang each SRAM clock pin on the tree one level above the nearest leaf of
# its clock's register tree, so that the SRAM clocks a buffer delay ahead of
# the registers. Its inputs need 50 ps of hold, and its outputs start the
# longer paths. Where the tree builder splits a clock into a macro tree and
# a register tree (NAME_regs), only the register tree's leaves qualify.
set block [ord::get_db_block]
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
  [$inst findITerm clk] connect $branch_net
  puts "post_cts: $name on [$branch_net getName], above [$best getName], [format %.1f [expr {double($best_distance) / [$block getDefUnits]}]] um away"
}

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
