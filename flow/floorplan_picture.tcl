set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# units in eight colour groups, in the order of the data flow
set groups {
  0 {u_sample_writer u_cb0 u_cb1 u_cb2 u_cb3 u_desc_store u_reg_port u_core_reset u_ctrl_reset}
  1 {u_window u_shuffle}
  2 {u_lane u_tap_bank}
  3 {u_reduction_tree u_accumulator}
  4 {u_sequencer}
  5 {u_ts u_solver_update u_reciprocal}
  6 {u_despreader u_scrambler u_ss0 u_ss1 u_slicer u_respreader}
  7 {u_llr_formatter}
}
set unit_group {}
foreach {group units} $groups {
  foreach unit $units {
    dict set unit_group $unit $group
  }
}

# registers and macros carry their unit in the name
set block [ord::get_db_block]
set group_of {}
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "sg13g2_fill*" [$master getName]] || [string match "*tap*" [$master getName]]} {
    continue
  }
  if {[regexp {^(u_[a-z_]+[a-z]|u_cb[0-9]|u_ss[0-9])} [$inst getName] -> unit] && [dict exists $unit_group $unit]} {
    dict set group_of $inst [dict get $unit_group $unit]
  } else {
    lappend open $inst
  }
}
puts "named by unit: [dict size $group_of], to be assigned: [llength $open]"

# the logic between them takes the group that most of its signal neighbours have
# supply and clock nets are left out, since they reach every unit
for {set round 0} {$round < 8 && [llength $open] > 0} {incr round} {
  set assigned {}
  set still {}
  foreach inst $open {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $group_of $neighbour]} {
          dict incr votes [dict get $group_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend assigned $inst $best
  }
  foreach {inst group} $assigned {
    dict set group_of $inst $group
  }
  set open $still
  puts "round $round: [expr {[llength $assigned] / 2}] assigned, [llength $open] left"
}

foreach {inst group} $group_of {
  gui::highlight_inst [$inst getName] $group
}

# placement, macros, pins and the TopMetal1 straps, without signal wires or rails
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Reset" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
foreach layer {Metal1 Metal4 Metal5 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] $::env(PICTURE_PNG)
exit
