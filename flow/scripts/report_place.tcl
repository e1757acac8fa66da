# Placed timing and size report at one corner

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
puts "report: $level at $corner from $::env(ODB)"

# Libraries of the one corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  if {$lib ne ""} { read_liberty $lib }
}

# Design and constraints, with propagated clocks once the tree is built
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
read_sdc $::env(SDC)
estimate_parasitics -placement

# Timing
puts "report: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "report: setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "report: hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts "report: hold TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# Cells by threshold voltage
set block [ord::get_db_block]
set counts {LVT 0 RVT 0 SLVT 0 other 0}
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
  } else {
    dict incr counts other
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts other]}]
puts "report: cells $total ($counts), standard cell area [format %.0f $area] um2"
puts "report: SLVT share [format %.1f [expr {100.0 * [dict get $counts SLVT] / $total}]]%"
