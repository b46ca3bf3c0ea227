# worst setup and hold path through each new net of the ECO, at one corner with its parasitics, in both modes
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)
read_spef $::env(ROUTED_SPEF)
set ::clock_tree_built 1
set corner $::env(CORNERS)
set mode $::env(ECO_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# new nets, longest first, from the ECO stage's listing
set names {}
set listing [open $::env(ECO_NETS)]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name length
  lappend names [list $name $length]
}
close $listing
if {[llength $names] == 0} {
  error "no new net in $::env(ECO_NETS)"
}

set worst_setup ""
set worst_hold ""
foreach entry $names {
  lassign $entry name length
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "new net $name is not in the timing graph"
  }
  set line [format "%-48s %8s um" $name $length]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format "  %s unconstrained" $kind]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    append line [format "  %s %7.3f ns" $kind $slack]
    set worst worst_$kind
    if {[set $worst] eq "" || $slack < [lindex [set $worst] 1]} {
      set $worst [list $name $slack]
    }
  }
  puts $line
}
puts [format "worst %s setup slack through a new net at %s: %.3f ns (%s)" $mode $corner [lindex $worst_setup 1] [lindex $worst_setup 0]]
puts [format "worst %s hold slack through a new net at %s: %.3f ns (%s)" $mode $corner [lindex $worst_hold 1] [lindex $worst_hold 0]]
if {[lindex $worst_setup 1] < 0 || [lindex $worst_hold 1] < 0} {
  puts "FAIL  a path through a new net misses its constraint"
  exit 1
}
