# Top closure ECO on the routed top
#
# Reads the routed base and the parasitics of its sign-off run, then:
# - gives the delay cells that drive long wires (the hold repair at global
#   routing put HB cells on the attribute inputs, whose nets detour round
#   the north strip: 45.3 fF between cells 18 um apart in T18d) a buffer's
#   drive;
# - repairs slew and capacitance with the delay cells barred;
# - repairs setup, then hold on the pins with setup room
#   (flow/scripts/hold_legs.tcl), then hold with the stock repair;
# - legalizes only new and resized cells, routes the changed nets and fills.
# The routing part is the slice ECO's (flow/scripts/eco_route.tcl).

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(XFB_FLOW_SCRIPTS)/eco_route.tcl
source $::env(XFB_FLOW_SCRIPTS)/hold_legs.tcl

read_db $::env(ECO_BASE_DIR)/6_final.odb
eco_read_parasitics
eco_report_stage base
eco_report_electrical base 5
eco_snapshot

# Delay cells that drive long wires
#
# A delay cell is kept where it drives little. Where its output slew shows
# a long wire (HB4xp67 gave 81 ps into 1.7 fF and 767 ps into 39 fF in
# T18d), it becomes a buffer, and the hold repair further down puts back
# only the delay that hold still needs, beside the loads.
set delay_slew_ps $::env(ECO_DELAY_SLEW_PS)
set swapped 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match HB*xp67_ASAP7_75t_* $master]} continue
  set out [get_pins -of_objects $inst -filter "direction==output"]
  if {[get_property $out slew_max] < $delay_slew_ps} continue
  [sta::sta_to_db_inst $inst] swapMaster $buffer_master
  incr swapped
}
# The swaps leave the nets' parasitics outside the estimator's bookkeeping,
# and the next repair stops on EST-0104, also after an estimate of each
# touched net. A new placement estimate with the sign-off parasitics read
# again over it served in a probe on the slice.
eco_estimate_all
puts "eco: $swapped delay cells with over $delay_slew_ps ps of output slew became BUFx4"
eco_report_stage delay_swap

# Slew, capacitance and setup, with the delay cells barred
set delay_cells [get_lib_cells */HB*]
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
eco_report_stage design
eco_report_electrical design 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
eco_report_stage setup
unset_dont_use $delay_cells

# Hold, on the pins with setup room first
xfb_hold_legs "" $::env(HOLD_SLACK_MARGIN) 20 HB4xp67_ASAP7_75t_R 3
eco_report_stage hold_legs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
eco_report_stage hold
eco_report_electrical hold 5

eco_legalize
eco_route
