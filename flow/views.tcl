# routed design at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)

# hand-off constraints of one mode
# written in a session of their own from the mode's sign-off files, since the timing views leave the input driver out
if {[info exists ::env(VIEWS_WRITE_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/$design.tmp.sdc
  exit
}

# parasitics
# the kit's calibrated rules are nominal, so each corner's file scales their resistance and capacitance by one factor.
# The kit's min and max rule sets are extracted beside them only to measure the spread that the factor must cover:
# their absolute capacitance is well above the calibrated rules' and is not used for timing.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set spread_rules [dict create nominal $kit_rules/ihp-sg13g2.nom.magic.rules \
  slow $kit_rules/ihp-sg13g2.max.magic.rules fast $kit_rules/ihp-sg13g2.min.magic.rules]
file mkdir $out/spread
foreach set_name [list nominal $corner] {
  define_process_corner -ext_model_index 0 $set_name
  extract_parasitics -ext_model_file [dict get $spread_rules $set_name]
  write_spef $out/spread/${set_name}_$corner.spef
}

define_process_corner -ext_model_index 0 calibrated
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.nominal.spef
set scale $::env(SPEF_SCALE)
set source [open $out/$design.nominal.spef]
set text [read $source]
close $source
if {[string first "*C_UNIT 1 PF\n" $text] < 0 || [string first "*R_UNIT 1 OHM\n" $text] < 0} {
  error "the nominal SPEF does not give its units as 1 PF and 1 OHM"
}
set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" "*R_UNIT 1 OHM" "*R_UNIT $scale OHM"] $text]
set target [open $out/${design}_$corner.spef w]
puts -nonewline $target $scaled
close $target
file delete $out/$design.nominal.spef
read_spef $out/${design}_$corner.spef

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# timing view
# the model includes the source latency, which the top sets itself
set_clock_latency -source 0 [all_clocks]
# the resets clear the stream and register outputs asynchronously, and the chip times those paths from its reset
# registers, so the model carries them as arcs from rst_n and ctrl_rst_n
set sta_preset_clear_arcs_enabled 1
# a synchronizer's clock edge only releases its reset, and a release passes no clear arc, so the synchronizers'
# clock-to-output arcs are disabled to keep that edge out of the outputs' clock-to-output arcs
set reset_stages [get_cells {u_core_reset.second_stage* u_ctrl_reset.second_stage*}]
if {[llength $reset_stages] != 2} {
  error "the two reset synchronizers' second stages are not found"
}
set_disable_timing -from CLK -to Q $reset_stages
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib

if {$corner ne "slow"} {
  exit
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# netlist that LVS compares
# supply pins included, and cells without a signal pin (fill, taps, decaps) left out, since they carry no net
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] { $pin getSigType }] {^(POWER|GROUND)$}]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "physical cells left out of the powered netlist: [lsort $physical]"
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v
