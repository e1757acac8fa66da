# After global placement

source $::env(XFB_FLOW_SCRIPTS)/scan_stitch.tcl

# Connect the supplies of the port buffers added before placement
global_connect
