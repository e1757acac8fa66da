# Top pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Port names of a group, highest bit first
proc port_group {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# A row of pins on M5 along the north or south edge, two tracks apart
# unless told, starting at x and going east
set ::m5_offset 0.012
set ::m5_pitch 0.048
set ::placed 0
proc edge_row {names x y {tracks 2}} {
  set track [expr {int(($x - $::m5_offset) / $::m5_pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$::m5_offset + $track * $::m5_pitch}] $y] -pin_size {0.024 0.2}
    incr track $tracks
    incr ::placed
  }
}
set slot [expr {2 * $::m5_pitch}]

# Center each pin half its length inside the edge, since place_pin centers the
# shape on the location
set inset 0.1
set north_y [expr {$die_height - $inset}]

# Attribute input centered on the north edge of the center, eight M5 tracks
# apart, in two halves on either side of the middle logic column. At two
# tracks the 260 pins took 29 um, and the input registers under them filled
# the north strip to 95% and overflowed global routing (run T18).
set center_x [expr {$die_width / 2.0}]
set attr_data [port_group $block {attr_data*}]
set half [expr {[llength $attr_data] / 2}]
set attr_high [lrange $attr_data 0 [expr {$half - 1}]]
set attr_low [lrange $attr_data $half end]
set attr_control [port_group $block {attr_valid attr_sop attr_eop attr_ready}]
set west_half [concat $attr_high [lrange $attr_control 0 1]]
set east_half [concat [lrange $attr_control 2 end] $attr_low]
set attr_tracks $::env(XFB_ATTR_PIN_TRACKS)
set attr_slot [expr {$attr_tracks * $::m5_pitch}]
# The middle column between the two SRAM pairs, as flow/xfb/macros.tcl
# places them in the center (x 284.46 to 499.16)
set column_half [expr {(499.16 - 284.46 - 2 * $::env(XFB_SRAM_END_STRIP) - 4 * 33.25 - 2 * $::env(XFB_SRAM_CHANNEL)) / 4.0}]
edge_row $west_half [expr {$center_x - $column_half - [llength $west_half] * $attr_slot}] $north_y $attr_tracks
edge_row $east_half [expr {$center_x + $column_half}] $north_y $attr_tracks

# Clock and reset on the die's center line, above the middle column
# The four slice clock pins lie symmetric about it, so the trunk falls
# straight down the column to the spine and reaches both sides alike.
edge_row [port_group $block {clk}] [expr {$center_x - 0.5}] $north_y
edge_row [port_group $block {rst_n}] [expr {$center_x + 0.5}] $north_y

# AXI4 centered on the south edge
set axi [port_group $block {axi_aw* axi_b* axi_wvalid axi_wready axi_wlast axi_wstrb* axi_wdata*}]
set axi_tracks $::env(XFB_AXI_PIN_TRACKS)
edge_row $axi [expr {$center_x - [llength $axi] * $axi_tracks * $::m5_pitch / 2.0}] $inset $axi_tracks

# AHB-Lite, its clock and reset at the west end of the south edge
set ahb [port_group $block {hclk hresetn ahb_*}]
edge_row $ahb 5.0 $inset

# Scan at the east end of the south edge
set scan [port_group $block {scan_en scan_mode scan_in* scan_out*}]
edge_row $scan [expr {$die_width - 5.0 - [llength $scan] * $slot}] $inset

puts "pins: $::placed of [llength [$block getBTerms]] placed"
