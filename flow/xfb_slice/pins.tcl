# Slice pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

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

# Partner of an own port on the far edge and on the center edge
proc far_partner {name} {
  if {$name eq "in_credit"} { return ft_far_credit }
  return ft_far_$name
}
proc near_partner {name} {
  if {$name eq "in_credit"} { return ft_near_credit }
  if {[string match in_* $name]} { return "" }
  return ft_near_$name
}

# Side pins on M4, two tracks apart, north to south. Each own port sits on
# the center edge (east in R0) with its outer-slice copy (ft_near_) on the
# next slot, and its feedthrough (ft_far_) on the far edge at exactly the
# same height, so that the outer slice's port lines up across the channel.
set m4_offset 0.012
set m4_pitch 0.048
set slot_pitch [expr {2 * $m4_pitch}]
set pin_size {0.2 0.024}

# Center each pin half its length inside the edge, since place_pin centers the
# shape on the location and a shape across the die edge reaches past the
# block's abstract
set inset 0.1
set east_x [expr {$die_width - $inset}]

set groups [list \
  108.0 [port_group $block {in_valid in_vlast in_plast in_data*}] \
  80.0  [port_group $block {cfg_valid cfg_addr* cfg_data* cmd_* stat_* in_credit}] \
  67.6  [port_group $block {out_valid out_dwen* out_data*}] ]

set placed 0
foreach {top names} $groups {
  set track [expr {int(($top - $m4_offset) / $m4_pitch)}]
  foreach name $names {
    set y [expr {$m4_offset + $track * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $east_x $y] -pin_size $pin_size
    place_pin -pin_name [far_partner $name] -layer M4 -location [list $inset $y] -pin_size $pin_size
    incr placed 2
    incr track -2
    set near [near_partner $name]
    if {$near ne ""} {
      set y [expr {$m4_offset + $track * $m4_pitch}]
      place_pin -pin_name $near -layer M4 -location [list $east_x $y] -pin_size $pin_size
      incr placed
      incr track -2
    }
  }
  puts "pins: group from $top um down to [format %.3f $y] um"
}

# Clock, reset and scan on the south edge, on M5
set m5_offset 0.012
set m5_pitch 0.048
set x 80.0
foreach name [port_group $block {clk rst_n scan_en scan_mode scan_in* scan_out*}] {
  set track [expr {int(($x - $m5_offset) / $m5_pitch)}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] $inset] -pin_size {0.024 0.2}
  incr placed
  set x [expr {$x + 1.0}]
}

puts "pins: $placed of [llength [$block getBTerms]] placed"
