# Slice closure ECO

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed base, its sign-off parasitics and the cells and connections before
# the edits (procedures in flow/scripts/eco_route.tcl)
source $::env(XFB_FLOW_SCRIPTS)/eco_route.tcl
read_db $::env(ECO_BASE_DIR)/6_final.odb
eco_read_parasitics
eco_report_stage base
eco_report_electrical base
eco_snapshot
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer the scan output
#
# The last register of chain 2 sits at the north edge and drove the south
# pin across the die. The buffer is placed beside the register.
set port_net [[$block findBTerm {scan_out[2]}] getNet]
foreach term [$port_net getITerms] {
  if {[$term isOutputSignal]} { lassign [[$term getInst] getLocation] driver_x driver_y }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports {scan_out[2]}] \
  -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu - 1.08}]] \
  -buffer_name port_buffer_scan_out_2 -net_name scan_out_2_port

# Clock the SRAMs from the register tree's root
#
# The SRAM clock buffers hung on two third-level trunk nets whose long wires
# made the SRAMs' clock 60 ps later than their launching registers at FF, so
# the SRAMs' 50 ps hold needed stacks of hold buffers behind the write data
# mux, on the read pointer's setup path. A feed buffer beside the root for
# each SRAM pair clocks the SRAMs ahead of the registers instead.
set root_net [$block findNet clknet_0_clk_regs]
lassign [[$block findInst clkbuf_0_clk_regs] getLocation] root_x root_y
foreach {pair buffers} {0 {clkbuf_sram_0 clkbuf_sram_1} 1 {clkbuf_sram_2 clkbuf_sram_3}} {
  set trunks {}
  foreach name $buffers {
    set term [[$block findInst $name] findITerm A]
    lappend trunks [$term getNet]
    $term disconnect
    $term connect $root_net
  }
  eco_estimate_nets [concat $trunks [list $root_net]]
  set x [expr {double($root_x) / $dbu - 4.0}]
  set y [expr {double($root_y) / $dbu + 1.08 * $pair}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clknet_0_clk_regs \
    -load_pins [get_pins [lmap name $buffers { string cat $name /A }]] \
    -location [list $x $y] -buffer_name clkbuf_sram_feed_$pair -net_name clknet_sram_feed_$pair
}
eco_report_stage sram_clock

# Remove hold buffers in the SRAM input cones that sit on setup paths
#
# With the SRAMs clocked early they no longer need them. The later hold
# repair puts back only what each endpoint still needs.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "direction == input"]
set sram_inputs [lsearch -all -inline -not -glob [lmap pin $sram_inputs { get_full_name $pin }] */clk]
set hold_buffers {}
foreach cell [get_fanin -to [get_pins $sram_inputs] -only_cells -levels 6 -flat] {
  if {![string match HB* [get_property $cell ref_name]]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slack_max] < 50} { lappend hold_buffers [get_full_name $cell] }
}
puts "eco: removing [llength $hold_buffers] hold buffers from the SRAM input cones"
if {[llength $hold_buffers]} { remove_buffers {*}$hold_buffers }
eco_report_stage buffers_out

# Repair slew, setup and hold
#
# The flow frees the HB delay cells for hold repair, and the resizer then
# takes HB1xp67, the weakest buffer on its list, as the first repeater of
# a long wire. The HB cells are barred until the hold repair.
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
eco_report_stage design
eco_report_electrical design 5
repair_timing -setup -setup_margin 5 -repair_tns 100
eco_report_stage setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 0
eco_report_stage hold

# Pad the hold misses that the repair left
#
# The hold repair ends with RSZ-0064 on a few endpoints (scan inputs and a
# register file bit in P12). Each gets a delay cell in front of its pin
# where the slow corner leaves room for it, one pass at a time.
set padded 0
foreach pass {1 2 3} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 5 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] >= 60} { lappend endpoints $pin }
  }
  foreach pin $endpoints {
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} continue
    lassign [[$term getInst] getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
    incr padded
  }
}
puts "eco: $padded delay cells on hold endpoints"
eco_report_stage hold_pads
eco_report_electrical hold_pads

# Move clock pins off trunk nets
#
# Three registers hung on trunk nets far from their drivers, with up to
# 190 ps of clock slew at TT. The reset register at the south edge has no
# register tree leaf within 50 um, so it gets a clock buffer of its own.
# The other two move to the nearest leaf of their own subtree. The moves
# are plain reconnections, so they come after every resizer command, which
# would stop on the changed nets' parasitics (EST-0104).
set reset_clock [get_pins {reset_n$_DFF_P_/CLK}]
lassign [[[sta::sta_to_db_pin $reset_clock] getInst] getLocation] reset_x reset_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $reset_clock \
  -location [list [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu + 1.08}]] \
  -buffer_name clkbuf_reset -net_name clknet_reset
foreach pin [get_pins {u_in/g_entry\[0\].body\[150\]$_DFF_P_/CLK u_out/ft_near_out_data\[206\]$_DFF_P_/CLK}] {
  set term [sta::sta_to_db_pin $pin]
  set trunk [$term getNet]
  regexp {^clknet_\d+_\d+_(?:\d+_|_leaf_|_f_)?(.*)$} [$trunk getName] -> root
  lassign [[$term getInst] getLocation] pin_x pin_y
  set best ""
  set best_distance -1
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if {![regexp {^clkbuf_leaf_\d+_} $name prefix] || [string range $name [string length $prefix] end] ne $root} continue
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no leaf of $root for [get_full_name $pin]" }
  $term disconnect
  $term connect [[$best findITerm Y] getNet]
  eco_estimate_nets [list $trunk [[$best findITerm Y] getNet]]
  puts "eco: [get_full_name $pin] from [$trunk getName] to [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

eco_legalize
eco_route
