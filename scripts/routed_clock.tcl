# routed database at one corner, with that corner's parasitics from the hand-off views
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)
read_spef $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
set failures 0

# limits
# scan, the tree and repair add 15 to 20% to the area on this kit, so the floorplan's 46% may grow to 56% at most
set max_utilization 56.0
# the tree's own skew bound, which includes a reserve for routing
set max_skew 0.15
# on-chip variation costs a tenth of the part of the tree that two registers do not share, so insertion is held to
# 2.1 ns, which keeps that cost within 0.21 ns, as 30% of the 7.142 ns period did before the 6.0 ns grade
set max_insertion 2.10
# memories lead the registers' mean, so that their read data, 5.15 to 5.57 ns after their clock at the slow corner,
# meet the wrapper registers; the lead is a share of the registers' mean insertion, so that it scales with the corner
set min_lead_share 0.15
set max_lead_share 0.40

proc verdict {passed text} {
  upvar failures failures
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr failures
  }
}

# utilization
# cells and macros over the core; fill is not counted
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match "sg13g2_fill_*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr cell_count
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$utilization <= $max_utilization}] \
  [format "utilization %.1f%% of %.0f um2 (%d cells and macros), at most %.1f%%" $utilization $core_area $cell_count $max_utilization]

# clock latency at every register and macro clock pin
# each pin counts midway between its early and late arrival, as the port budgets do
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $memories} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      verdict 0 "$name: [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend registers [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $registers] == 0} {
    verdict 0 "$name: no register has a clock arrival"
    continue
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest first
  lassign [lindex $registers end] latest last
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 0}]] / [llength $registers]}]

  # skew within the tree's own bound
  set skew [expr {$latest - $earliest}]
  verdict [expr {$skew <= $max_skew}] \
    [format "%s at %s: skew %.3f ns over %d registers (%s to %s), at most %s ns" \
      $name $corner $skew [llength $registers] $first $last $max_skew]

  # insertion delay
  verdict [expr {$latest <= $max_insertion}] \
    [format "%s at %s: insertion delay %.3f to %.3f ns, mean %.3f ns, at most %.3f ns" $name $corner $earliest $latest $mean $max_insertion]

  # memories ahead of the registers
  set low [expr {$min_lead_share * $mean}]
  set high [expr {$max_lead_share * $mean}]
  set macro_count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $memories} {
      continue
    }
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set lead [expr {$mean - $latency}]
    incr macro_count
    verdict [expr {$lead >= $low && $lead <= $high}] \
      [format "%s at %s: %s %.3f ns, %.3f ns ahead of the registers' mean, within %.3f to %.3f ns" \
        $name $corner [get_full_name $pin] $latency $lead $low $high]
  }
  if {$name eq "clk"} {
    verdict [expr {$macro_count == [llength $memories]}] "$name at $corner: $macro_count of [llength $memories] memories clocked"
  }
}

# memory reads and inputs at this corner, for the run record
foreach memory [lsort $memories] {
  set read [find_timing_paths -path_delay max -from [get_pins $memory/A_CLK] -group_path_count 1]
  set inputs [get_pins -of_objects [get_cells $memory] -filter "direction == input"]
  set setup [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
  set hold [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
  if {[llength $read] != 1 || [llength $setup] != 1 || [llength $hold] != 1} {
    verdict 0 "$memory: no timed read or input path"
    continue
  }
  puts [format "memory %s at %s: read setup slack %.3f ns to %s, input setup slack %.3f ns, input hold slack %.3f ns at %s" \
    $memory $corner [get_property $read slack] [get_full_name [get_property $read endpoint]] \
    [get_property $setup slack] [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}

if {$failures > 0} {
  error "$failures checks of the routed clock tree failed at $corner"
}
