# Macro rows on the pin tracks

# Height nearest to y (um) at which the macro's M4 pins lie on M4 tracks.
# The SRAM pins are M4 stubs on the macro's side, so a macro between two
# tracks leaves every pin without an access point.
proc track_y {block master_name y} {
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $master_name]
  set layer [[[ord::get_db] getTech] findLayer M4]
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$pin_y ne ""} break
    }
    if {$pin_y ne ""} break
  }
  if {$pin_y eq ""} { error "track_y: $master_name has no M4 signal pin" }
  set wanted [expr {round($y * $dbu) + $pin_y}]
  set best ""
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} { set best $track }
  }
  return [expr {double($best - $pin_y) / $dbu}]
}
