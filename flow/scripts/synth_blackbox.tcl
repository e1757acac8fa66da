# Black-boxed slice instances

# The reader copies the slice's parameters and generate indices onto each
# instance of the black box. Remove them, because the slice's netlist view
# has none and netlist readers reject them.
set cells [tee -q -s result.string dump t:xfb_slice]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
  if {[lsearch -exact $names $name] < 0} { lappend names $name }
}
foreach name $names {
  setparam -unset $name t:xfb_slice
}
puts "synth_blackbox: removed parameters [join $names {, }] from the slice instances"
