# last stage on the routed database: the core clock tree trimmed on its extracted routes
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

extract_routes
set before [report_spread "routed"]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the database is written only where the routed spread got smaller; without it the stage goes on from its input
set output $::env(RESULTS_DIR)/5_4_clock_trim.odb
file delete $output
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
  # a larger driver takes sites from the fill, which goes in again around it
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
