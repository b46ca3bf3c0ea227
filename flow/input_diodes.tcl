set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]

# a diode beside the gate nearest each input pin
# the block's abstract carries no antenna figures, so the chip's router cannot see the gates behind these pins
set lines {}
set shared 0
foreach port [lsort -dictionary -index 0 [lmap port [$block getBTerms] {list [$port getName] $port}]] {
  lassign $port name port
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "input $name is unconnected"
  }

  # the gate nearest the pin
  set pin [$port getBBox]
  set gate ""
  set gate_count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr gate_count
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$gate eq "" || $distance < $nearest} {
      set gate [$iterm getInst]
      set nearest $distance
    }
  }
  if {$gate eq ""} {
    error "input $name drives no gate"
  }
  if {$gate_count > 1} {
    incr shared
  }

  set diode [odb::dbInst_create $block $diode_master input_diode_[llength $lines]]
  [$diode findITerm A] connect $net
  set box [$gate getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend lines [format "%-16s %-34s %s" $name [$gate getName] [$diode getName]]
}
global_connect
detailed_placement
check_placement -verbose

set report [open $::env(REPORTS_DIR)/input_diodes.txt w]
puts $report [format "%-16s %-34s %s" pin gate diode]
puts $report [join $lines \n]
close $report
puts "Input diodes: [llength $lines] sg13g2_antennanp, one for each input pin, $shared of them on a pin that drives more than one gate"
foreach line $lines {
  puts "Input diodes: $line"
}
