# last stage on the routed database: the clock trees held under the insertion bound, then the core clock tree trimmed on
# its extracted routes
# detailed routing moves single branches by up to 0.06 ns against the global routes that the tree was balanced on, so the
# drivers of the earliest and latest branches are sized once more on the routes as extracted for the slow corner's views;
# the cells that this moves are placed and routed incrementally, and the edit is kept only where the routed spread of
# the registers gets smaller
# a pass plans on the estimate of the drivers it sizes, which the new routes move by a few ps, and its greedy rounds stop
# where a branch's driver no longer helps alone; so a pass whose routed spread is still over the target is followed by
# another, planned on the routes that the last one left, up to three passes; the database written is that of the last
# pass that made the routed spread smaller
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_TRIM_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(CLOCK_BALANCE_TCL)
set ::clock_arrival midway
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set target $::env(CLOCK_TRIM_TARGET)

# the calibrated rules with the corner's scale on resistance and capacitance, as in the views
define_process_corner -ext_model_index 0 calibrated
proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/5_4_clock_trim.nominal.spef
  set scaled $::env(RESULTS_DIR)/5_4_clock_trim.spef
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  if {[string first "*C_UNIT 1 PF\n" $text] < 0 || [string first "*R_UNIT 1 OHM\n" $text] < 0} {
    error "the nominal SPEF does not give its units as 1 PF and 1 OHM"
  }
  set target [open $scaled w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $::env(SPEF_SCALE) PF" "*R_UNIT 1 OHM" "*R_UNIT $::env(SPEF_SCALE) OHM"] $text]
  close $target
  file delete $nominal
  read_spef $scaled
}

proc report_spread {when} {
  lassign [clock_range $::root] earliest latest
  puts [format "Clock trim: %s, registers at %.4f to %.4f ns, spread %.4f ns" $when $earliest $latest [expr {$latest - $earliest}]]
  expr {$latest - $earliest}
}

# the database is written only where the clock trees changed; without it the stage goes on from its input
set output $::env(RESULTS_DIR)/5_4_clock_trim.odb
file delete $output

# the routes of the cells that an edit moved, made again incrementally; a larger or removed cell leaves sites to the fill
proc route_edit {} {
  remove_fillers
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_4_clock_trim_drc.rpt
  detailed_route -output_drc $report -verbose 1
  if {![design_is_routed]} {
    error "the clock trim left nets unrouted"
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "the clock trim left routing violations, see $report"
  }
  extract_routes
  file delete $::env(RESULTS_DIR)/5_4_clock_trim.spef
}

# a buffer or delay cell taken out of a clock net: its loads go to the net that feeds it
proc bypass_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] ne $inst ? $iterm : [continue]}}]
  set held [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [[$iterm getInst] getName] : [continue]}}]
  unset_dont_touch [get_cells [concat [list $name] $held]]
  foreach net [list $input $output] {
    $net setDoNotTouch false
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[llength $held] > 0} {
    set_dont_touch [get_cells $held]
  }
}

proc mean_arrival {clock} {
  set times [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# insertion
# the routed clock check holds the registers of both trees to 2.10 ns at the slow corner. A buffer in the single chain at
# the head of the core tree that only drives the next buffer of the chain adds its own delay to every register, so where
# the latest register is over the bound, the chain's inner buffers are taken out, and the port's buffer, a 16x one, drives
# the chain's last. The control tree follows the core tree within 0.12 ns ahead of its mean (hook after the tree), so its
# root delay cells are then taken out, the smallest first, while its mean stays behind that point
set insertion_limit 2.10
extract_routes
lassign [clock_range $root] earliest latest
puts [format "Clock trim: routed, core registers at %.4f to %.4f ns, control registers' mean %.4f ns" $earliest $latest \
  [mean_arrival ctrl_clk]]
if {$latest > $insertion_limit} {
  set chain {}
  set net $root
  while {1} {
    lassign [clock_loads $net] sinks nets
    if {[llength $sinks] != 0 || [llength $nets] != 1} {
      break
    }
    set net [lindex $nets 0]
    set driver [branch_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend chain [$driver getName]
  }
  # an inner buffer is the only load of the net that feeds it
  set inner [lmap name [lrange $chain 1 end-1] {
    expr {[llength [[[[$block findInst $name] findITerm A] getNet] getITerms]] == 2 ? $name : [continue]}
  }]
  puts "Clock trim: chain at the head of the core tree: [join $chain { }]; taken out: [join $inner { }]"
  if {[llength $inner] > 0} {
    global_route -start_incremental
    foreach name $inner {
      bypass_cell $name
    }
    route_edit
    lassign [clock_range $root] earliest latest
    set core_mean [mean_arrival clk]
    set control_mean [mean_arrival ctrl_clk]
    puts [format "Clock trim: chain taken out, core registers at %.4f to %.4f ns, mean %.4f ns, control registers' mean %.4f ns" \
      $earliest $latest $core_mean $control_mean]
    set delays {}
    foreach cell [get_cells control_clock_delay_*] {
      set name [get_full_name $cell]
      lappend delays [list $name [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]]
    }
    set removed {}
    foreach delay [lsort -real -index 1 $delays] {
      lassign $delay name value
      if {$control_mean - $value < $core_mean - 0.12} {
        break
      }
      lappend removed $name
      set control_mean [expr {$control_mean - $value}]
    }
    puts "Clock trim: control delay cells taken out: [join $removed { }]"
    if {[llength $removed] > 0} {
      global_route -start_incremental
      foreach name $removed {
        bypass_cell $name
      }
      route_edit
    }
    check_antennas
    orfs_write_db $output
  }
}

set before [report_spread "routed"]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set changes [plan_clock_trim $target]
  puts "Clock trim: pass $pass, [llength $changes] drivers to change"
  foreach change $changes {
    puts "  [join $change { }]"
  }
  if {[llength $changes] == 0} {
    puts "Clock trim: taken back at pass $pass, no driver to change"
    break
  }
  global_route -start_incremental
  set buffers [lmap change $changes {get_cells [lindex $change 0]}]
  unset_dont_touch $buffers
  foreach change $changes {
    replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
  }
  set_dont_touch $buffers
  route_edit
  set after [report_spread "trimmed and routed at pass $pass"]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  if {$after >= $before} {
    puts [format "Clock trim: taken back at pass %d, the routed spread of %.4f ns is no smaller than %.4f ns" $pass $after $before]
    break
  }
  check_antennas
  orfs_write_db $output
  set before $after
  if {$after <= $target} {
    break
  }
}
