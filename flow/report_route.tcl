# core clock on the global routes
# the routes spread the tree's arrivals further than the placement estimate did, so its early branches are trimmed again,
# and the cells that this moves are routed incrementally
source $::env(CLOCK_BALANCE_TCL)
balance_clock_tree -global_routing $::env(CLOCK_BALANCE_WINDOW)

# memory clocks led again from the balanced tree, which the registers now reach later
# only the memories' own buffers change, so that their wires keep the routes that the estimate reads, and the hold of
# the memories' inputs, which a smaller lead takes from, is repaired again
set memory_buffers [get_cells memory_clock_*]
unset_dont_touch $memory_buffers
set memory_changes [plan_memory_leads $::env(MEMORY_CLOCK_LEAD)]
set_dont_touch $memory_buffers
puts "Memory clocks: [llength $memory_changes] buffers changed on the global routes"
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# timing on global routes, both corners
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format summary
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set out $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $out/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $out/5_1_grt_hold.txt
