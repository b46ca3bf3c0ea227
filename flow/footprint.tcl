# pins at the places of release 1.0, so that a chip that placed it takes this block unchanged
source [file join [file dirname [info script]] pin_positions.tcl]

# every signal port must have its place, which place_pin makes firm, so that no later step moves it
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] ni {FIRM FIXED}} {
    error "port [$port getName] has no place"
  }
}
