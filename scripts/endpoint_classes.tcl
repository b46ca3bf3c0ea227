# setup endpoints below a slack (0 for the failing ones) of a placed or globally routed database, by class, by pair of
# units and by register group
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ENDPOINT_DB)
# clocks are ideal until the tree is built
set built [regexp {^[456]_} $::env(ENDPOINT_DB)]
set ::clock_tree_built $built
read_sdc $::env(FLOW_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics $::env(ENDPOINT_PARASITICS)

proc unit_of {name} {
  if {[regexp {^(u_[a-z_0-9]+(\[[0-9]+\])?)[./]} $name -> unit]} {
    return [regsub {\[[0-9]+\]} $unit {[*]}]
  }
  return "(top)"
}

proc group_of {name} {
  regsub -all {\[[0-9]+\]} [regsub {/[A-Z_0-9]+$} $name ""] {[*]}
}

proc add {table key slack} {
  upvar $table rows
  if {![info exists rows($key)]} {
    set rows($key) [list 0 0.0 0.0]
  }
  lassign $rows($key) count worst total
  set rows($key) [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

proc write_table {out title table limit} {
  upvar $table rows
  puts $out "\n$title"
  puts $out [format "%-64s %7s %9s %11s" "" endpoints "worst ns" "total ns"]
  set keys [lmap entry [lsort -real -index 1 [lmap key [array names rows] {list $key [lindex $rows($key) 2]}]] {lindex $entry 0}]
  foreach key [lrange $keys 0 [expr {$limit - 1}]] {
    lassign $rows($key) count worst total
    puts $out [format "%-64s %7d %9.3f %11.3f" $key $count $worst $total]
  }
  if {[llength $keys] > $limit} {
    puts $out "([expr {[llength $keys] - $limit}] more)"
  }
}

set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}

# the worst path to each failing endpoint at the slow corner
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK_MAX)]
set wire_share $::env(ENDPOINT_WIRE_SHARE)
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]

  # cell and net delays along the data path
  set cell_delay 0.0
  set net_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        set net_delay [expr {$net_delay + $arrival - $previous}]
      } else {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set wired [expr {$net_delay > $wire_share * ($cell_delay + $net_delay)}]

  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  if {$start_clock ne $end_clock} {
    set class "crossing"
  } elseif {$start_cell eq "" || $end_cell eq ""} {
    set class "port"
  } elseif {$start_cell in $memories} {
    set class "SRAM read"
  } elseif {$end_cell in $memories} {
    set class "macro input"
  } elseif {[string match "*lgcp*" [get_property [get_cells $end_cell] ref_name]]} {
    set class "clock gate enable"
  } elseif {$wired} {
    set class "register to register, wire"
  } else {
    set class "register to register, logic"
  }
  add classes $class $slack
  add units "[unit_of $start_name] -> [unit_of $end_name] ($class)" $slack
  add groups "[group_of $end_name] from [group_of $start_name]" $slack
}

set out [open $::env(ENDPOINT_REPORT) w]
puts $out [format "%d endpoints below %.3f ns at the slow corner in %s, wire class where nets carry more than %.0f%% of the data path" \
  [llength $paths] $::env(ENDPOINT_SLACK_MAX) $::env(ENDPOINT_DB) [expr {100 * $wire_share}]]
if {[llength $paths] > 0} {
  write_table $out "By class" classes 20
  write_table $out "By launching and capturing unit" units 40
  write_table $out "By capturing register group and launching group" groups 40
}
close $out
puts "Endpoint classes: [llength $paths] endpoints below $::env(ENDPOINT_SLACK_MAX) ns written to $::env(ENDPOINT_REPORT)"
