set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the nets of the change in red and the spare cells that it took in blue
set listing [open $::env(ECO_NETS)]
set count 0
foreach line [split [string trim [read $listing]] \n] {
  regexp {^(\S+)} $line -> name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(PICTURE_DEF)"
  }
  gui::highlight_net [$net getName] 4
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      gui::highlight_inst [[$iterm getInst] getName] 7
    }
  }
  incr count
}
close $listing
puts "highlighted $count nets"

# macros, pins and cells without their wires
gui::set_display_controls "Nets/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] $::env(PICTURE_PNG)
exit
