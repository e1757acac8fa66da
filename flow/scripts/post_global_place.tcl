# After global placement

source $::env(XFB_FLOW_SCRIPTS)/scan_stitch.tcl

# Connect the supplies of the port buffers added before placement
global_connect

# Drop the partial blockages once the cells are spread. The detailed placer
# treats them as hard and would fail its check on the taps under them.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "post_global_place: $partial partial blockages removed"
