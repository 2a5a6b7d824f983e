# Supply ports on every supply pad
# The pad ring gives each supply port a pin on one of its bond pads only. The
# other bond pads of the same supply get a pin too, so that the drop analysis
# feeds the grid at every pad, as the board does.
set block [ord::get_db_block]
set pad_layer [[ord::get_db_tech] findLayer TopMetal2]
set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set pinned {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend pinned "[$box xMin] [$box yMin]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "bondpad_70x70" } {
      continue
    }
    set box [$inst getBBox]
    if { "[$box xMin] [$box yMin]" in $pinned } {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr added
  }
}
utl::info FLW 97 "Added $added supply pins on bond pads."
