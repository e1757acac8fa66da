# Timing view at one corner

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typ TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "views: $::env(DESIGN_NAME) at $corner from $::env(VIEW_ODB)"

# Read one corner only, so that the view gets that corner's delays
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(VIEW_EXTRA_LIBS) {
  read_liberty [string map [list CORNER $corner] $lib]
}

# Routed design, its parasitics and the view constraints
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the model without source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
