# core clock on the global routes
# the routes spread the tree's arrivals further than the placement estimate did, so its early branches are trimmed again,
# and the cells that this moves are routed incrementally
source $::env(CLOCK_BALANCE_TCL)
balance_clock_tree -global_routing $::env(CLOCK_BALANCE_WINDOW)
global_route -start_incremental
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
