# STATUS bit 4 (HEAD_MISS) on the routed release 1.1 database, with spare cells and new metal only
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_lines {}

# queries
# registers (cells with a clock pin) and ports are found by name, never by the name of a buffer or net that a
# rebuild can rename
proc plain {name} {
  string map {\\ ""} $name
}

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [plain [$inst getName]]
    if {($inst_name eq $name || [string first "$name\$" $inst_name] == 0) && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {double($value) / $::micron}]
}

# the net behind an input port's buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    error "port $name drives [llength $buffers] buffers"
  }
  list [pin_net [lindex $buffers 0] X] [center [lindex $buffers 0]]
}

# spares
# a spare is free while every input sits on its cluster's tie net; the nearest free one of a cell is taken
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(inv|nand|nor|mux|flop)_[0-9]+$} [$inst getName] -> cluster kind] && [is_free $inst]} {
    dict lappend spare_cells $kind $inst
  }
}
set taken {}

proc take {kind point role} {
  set best ""
  foreach inst [dict get $::spare_cells $kind] {
    if {[dict exists $::taken [$inst getName]]} {
      continue
    }
    set cost [distance [center $inst] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for $role"
  }
  take_named $best $role $point
}

proc take_named {inst role point} {
  if {[dict exists $::taken [$inst getName]]} {
    error "spare [$inst getName] taken twice, for [dict get $::taken [$inst getName]] and $role"
  }
  dict set ::taken [$inst getName] $role
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      touch $net
      detach $iterm
    }
  }
  lappend ::report_lines [format "%-28s %-16s %-44s %7s um" [$inst getName] [[$inst getMaster] getName] $role \
    [microns [distance [center $inst] $point]]]
  return $inst
}

# touched nets, whose wires are destroyed and routed again
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# a connection to a net that the flow marked dont_touch (reset and tie nets) lifts the mark for that edit only
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# new nets carry the names of the RTL signals that they implement
set sources {}
set new_nets {}
proc new_net {name driver pin} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  attach [$driver findITerm $pin] $net
  touch $net
  dict set ::sources $name [list $net [center $driver]]
  lappend ::new_nets $net
  return $net
}

proc source_net {name} {
  if {![dict exists $::sources $name]} {
    error "no source $name"
  }
  lindex [dict get $::sources $name] 0
}

proc source_point {name} {
  lindex [dict get $::sources $name] 1
}

proc connect {inst pin name} {
  set net [source_net $name]
  attach [$inst findITerm $pin] $net
  touch $net
}

# 1.1 nets that are read: a register pin, or the buffered net of an input port
proc tapped {name net point} {
  dict set ::sources $name [list $net $point]
}

proc register_pin {name register pin} {
  set inst [register $register]
  tapped $name [pin_net $inst $pin] [center $inst]
}

proc mean_point {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [source_point $name] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# a gate of spare cells: the cell, its output net and its inputs by pin, placed near the mean of its inputs
set pins_of {inv {A} nand {A B} nor {A B} mux {A0 A1 S}}
set output_of {inv Y nand Y nor Y mux X}
proc gate {kind output args} {
  set inputs [dict values $args]
  set inst [take $kind [mean_point $inputs] $output]
  foreach {pin name} $args {
    connect $inst $pin $name
  }
  new_net $output $inst [dict get $::output_of $kind]
}

# leaf nets of a clock, reset or scan enable tree, found from the root above a 1.1 register's pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers and inverters of a tree, with the output pin and whether it inverts
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return {X 0}
  }
  if {[string match sg13g2_inv_* $master]} {
    return {Y 1}
  }
  return {}
}

# the leaves of the same polarity as a given net, below the root of its tree
proc tree_leaves {net pin} {
  set polarity 0
  while {[set driver [driver_of $net]] ne "" && [tree_cell $driver] ne ""} {
    set polarity [expr {$polarity ^ [lindex [tree_cell $driver] 1]}]
    set net [pin_net $driver A]
  }
  set leaves {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net level]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [tree_cell $inst]
      if {$cell ne "" && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [pin_net $inst [lindex $cell 0]] [expr {$level ^ [lindex $cell 1]}]
      } elseif {[[$iterm getMTerm] getName] eq $pin && $level == $polarity} {
        dict set leaves [$net getName] $net
      }
    }
  }
  dict values $leaves
}

# a pin stays on its net where that is a leaf of the right tree; otherwise it takes the nearest leaf
# with room for one more load under the kit's fanout limit of 8
proc leaf_net {like pin inst} {
  set leaves [tree_leaves $like $pin]
  set own [$inst findITerm $pin]
  if {$own ne "NULL" && [$own getNet] ne "NULL" && [$own getNet] in $leaves} {
    return [$own getNet]
  }
  set best ""
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 8} {
      continue
    }
    set cost [distance [center $driver] [center $inst]]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree of [$like getName] has room for [$inst getName]"
  }
  return $best
}

proc clock_of {inst} {
  expr {[string match *ctrl_clk* [[pin_net $inst CLK] getName]] ? "ctrl_clk" : "clk"}
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    touch $old
    detach $iterm
  }
  attach $iterm $net
  touch $net
  lappend ::report_lines [format "    %s %s: %s to %s" [$inst getName] $pin [expr {$old eq "NULL" ? "none" : [$old getName]}] [$net getName]]
}

# start
# the placement must be that of release 1.1 exactly, which the digest in eco/ records
set digest_lines {}
foreach inst [$block getInsts] {
  lappend digest_lines [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] " "]
}
set listing [open $::env(REPORTS_DIR)/eco_start_listing.txt w]
puts $listing [join [lsort $digest_lines] \n]
close $listing
set start_instances [llength $digest_lines]
set digest [lindex [exec sha256sum $::env(REPORTS_DIR)/eco_start_listing.txt] 0]
set recorded [open $::env(ECO_DIGEST)]
set expected [lindex [regexp -inline -line {^digest (\S+)$} [read $recorded]] 1]
close $recorded
if {$digest ne $expected} {
  error "the start database is not the placement of release 1.1: digest $digest, recorded $expected"
}
puts "start placement: $start_instances instances, digest $digest as recorded"

global_route -start_incremental

lappend report_lines "spare cells taken" [format "%-28s %-16s %-44s %10s" cell master "role (output net)" distance]

# flops
# each new register takes the nearest free spare flop to the 1.1 register of the same kind, and a flop
# of the other clock only where its own is 0.15 mm further off, since a moved clock pin loads the other tree
set clock_penalty [expr {150 * $micron}]
proc flop_cost {inst point clock} {
  set cost [distance [center $inst] $point]
  if {[clock_of $inst] ne $clock} {
    set cost [expr {$cost + $::clock_penalty}]
  }
  return $cost
}

proc free_flops {} {
  lmap inst [dict get $::spare_cells flop] {expr {[dict exists $::taken [$inst getName]] ? [continue] : $inst}}
}

proc new_flop {inst name point} {
  take_named $inst $name $point
  new_net $name $inst Q
  new_net ${name}_n $inst Q_N
  return $inst
}

proc flop {name sibling clock} {
  set point [center [register $sibling]]
  set best ""
  foreach inst [free_flops] {
    set cost [flop_cost $inst $point $clock]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare flop for $name"
  }
  new_flop $best $name $point
}

# the two synchronizer stages are taken together, the second as near to the first as the spares allow
proc synchronizer {first second sibling clock} {
  set point [center [register $sibling]]
  set best ""
  foreach one [free_flops] {
    foreach two [free_flops] {
      if {$one eq $two} {
        continue
      }
      set cost [expr {[flop_cost $one $point $clock] + [flop_cost $two [center $one] $clock]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $one $two]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no two free spare flops for $first"
  }
  lassign $best one two
  list [new_flop $one $first $point] [new_flop $two $second [center $one]]
}

set status_flop [flop {u_reg_port.status_core\[4\]} {u_reg_port.status_core[3]} clk]
set mask_flop [flop {u_reg_port.clear_mask\[4\]} {u_reg_port.clear_mask[3]} ctrl_clk]
set transfer_flop [flop {u_reg_port.transfer_clear\[4\]} {u_reg_port.transfer_clear[3]} ctrl_clk]
lassign [synchronizer u_reg_port.u_head_miss_sync.first_stage u_reg_port.u_head_miss_sync.second_stage \
  u_reg_port.u_pair_sync.first_stage ctrl_clk] first_flop second_flop

# clocks and resets
# a flop takes a leaf of its own clock and reset next to it; the synchronizer and the transfer flop have no reset
lappend report_lines "clock and reset pins"
set core_leaf [pin_net [register {u_reg_port.status_core[3]}] CLK]
set control_leaf [pin_net [register {u_reg_port.clear_mask[3]}] CLK]
move_pin $status_flop CLK [leaf_net $core_leaf CLK $status_flop]
foreach inst [list $mask_flop $transfer_flop $first_flop $second_flop] {
  move_pin $inst CLK [leaf_net $control_leaf CLK $inst]
}
move_pin $status_flop RESET_B [leaf_net [pin_net [register {u_reg_port.status_core[3]}] RESET_B] RESET_B $status_flop]
move_pin $mask_flop RESET_B [leaf_net [pin_net [register {u_reg_port.clear_mask[3]}] RESET_B] RESET_B $mask_flop]
foreach inst [list $transfer_flop $first_flop $second_flop] {
  regexp {^spare_(.+)_flop_0$} [$inst getName] -> cluster
  set tie [$block findNet spare_${cluster}_low_2]
  tapped ${cluster}_low $tie [center $inst]
  set high [take inv [center $inst] "[$inst getName] RESET_B"]
  connect $high A ${cluster}_low
  set net [new_net "[$inst getName]_reset_b" $high Y]
  attach [$inst findITerm RESET_B] $net
}

# 1.1 nets that the change reads
# each goes into one input of the first spare gate, taken as near to the net's driver as the spares allow,
# so the 1.1 net carries only the wire to that gate and never the long wire behind it
register_pin reg_ack {u_reg_port.reg_ack} Q
register_pin pending {u_reg_port.pending} Q
# pending resets to 1, and the kit's scan flops reset to 0 only, so the layout holds it inverted:
# its Q is !pending and its D the complement of the next state
if {![string match sg13g2_sdfrbpq_* [[[register u_reg_port.pending] getMaster] getName]]} {
  error "u_reg_port.pending is not a flop that resets to 0"
}
register_pin stale_synced {u_reg_port.u_stale_sync.second_stage} Q
register_pin transfer_req {u_reg_port.transfer_req} Q
register_pin ack_synced {u_reg_port.u_ack_sync.second_stage} Q
register_pin req_synced {u_reg_port.u_req_sync.second_stage} Q
register_pin transfer_ack {u_reg_port.transfer_ack} Q
register_pin pending_next {u_reg_port.pending} D
register_pin read_next {u_reg_port.reg_rdata[4]} D
foreach port {reg_req reg_we reg_addr[0] reg_addr[1] reg_addr[2] reg_addr[3] reg_wdata[4]} {
  tapped $port {*}[port_net $port]
}
foreach name {mode[0] mode[1] mode[2] eq_pass issue_shift issue_shift_source[0] issue_shift_source[1]
              issue_shift_source[2] issue_shift_index[0] issue_shift_index[1]} {
  register_pin $name u_sequencer.$name Q
}
foreach name {head_state[0] head_state[1]} {
  register_pin $name u_sample_writer.$name Q
}

# head miss event
# mode IM_PASS (2), pass 1, a shift from the head (source 4) of chip 512 (index 0), head absent (3)
gate nand u_sample_writer.head_absent_n A {head_state[1]} B {head_state[0]}
gate nor u_sequencer.head_miss_mode A {mode[2]} B {mode[0]}
gate nor u_sequencer.head_miss_index A {issue_shift_index[1]} B {issue_shift_index[0]}
gate nor u_sequencer.head_miss_source A {issue_shift_source[1]} B {issue_shift_source[0]}
gate nand u_sequencer.head_miss_shift_n A {mode[1]} B issue_shift
gate inv u_sequencer.eq_pass_n A eq_pass
gate nand u_sequencer.head_miss_pass1_n A u_sequencer.eq_pass_n B {issue_shift_source[2]}
gate nor u_sequencer.head_miss_issue A u_sequencer.head_miss_shift_n B u_sequencer.head_miss_pass1_n
gate nand u_sequencer.head_miss_state_n A u_sequencer.head_miss_mode B u_sequencer.head_miss_index
gate nand u_sequencer.head_miss_chip_n A u_sequencer.head_miss_source B u_sequencer.head_miss_issue
gate nor u_sequencer.head_miss_sequencer A u_sequencer.head_miss_state_n B u_sequencer.head_miss_chip_n
gate inv u_sample_writer.head_absent A u_sample_writer.head_absent_n
gate nand status_head_miss_n A u_sequencer.head_miss_sequencer B u_sample_writer.head_absent

# repeaters
# the event crosses about 1.5 mm to the register port: four inverters spaced evenly towards the status flop
set from [source_point status_head_miss_n]
set to [center $status_flop]
set stages 4
set previous status_head_miss_n
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / ($stages + 1)}]
  set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
                  [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
  set name [expr {$stage % 2 ? "status_head_miss_$stage" : "status_head_miss_n_$stage"}]
  set inst [take inv $point $name]
  connect $inst A $previous
  new_net $name $inst Y
  set previous $name
}

# core side
# status_core[4] = head miss | (status_core[4] & !(capture & transfer_clear[4])), the set winning
gate nand u_reg_port.capture_clear_n A req_synced B {u_reg_port.transfer_clear\[4\]}
gate nor {u_reg_port.status_clear\[4\]} A u_reg_port.capture_clear_n B transfer_ack
gate inv {u_reg_port.status_clear_n\[4\]} A {u_reg_port.status_clear\[4\]}
gate nand {u_reg_port.status_kept_n\[4\]} A {u_reg_port.status_core\[4\]} B {u_reg_port.status_clear_n\[4\]}
gate nand {u_reg_port.status_next\[4\]} A $previous B {u_reg_port.status_kept_n\[4\]}

# control side
# write_status now takes bit 4 in: pending sets on a write of bit 4 alone, and clear_mask[4] loads it
# the stored !pending is cleared by that write, and pending | stale_synced is !(Q & !stale_synced)
gate nand u_reg_port.access_addr1_n A reg_req B {reg_addr[1]}
gate nor u_reg_port.addr3_addr2 A {reg_addr[3]} B {reg_addr[2]}
gate nor u_reg_port.addr0_ack A {reg_addr[0]} B reg_ack
gate nand u_reg_port.addr_low_n A u_reg_port.addr3_addr2 B u_reg_port.addr0_ack
gate nor u_reg_port.status_access A u_reg_port.access_addr1_n B u_reg_port.addr_low_n
gate nand {u_reg_port.write_data_n\[4\]} A reg_we B {reg_wdata[4]}
gate inv {u_reg_port.write_data\[4\]} A {u_reg_port.write_data_n\[4\]}
gate nand {u_reg_port.write_status_n\[4\]} A u_reg_port.status_access B {u_reg_port.write_data\[4\]}
gate nand u_reg_port.pending_next_eco_n A pending_next B {u_reg_port.write_status_n\[4\]}
gate inv u_reg_port.pending_next_eco A u_reg_port.pending_next_eco_n

gate inv u_reg_port.stale_synced_n A stale_synced
gate nand u_reg_port.pending_stale A pending B u_reg_port.stale_synced_n
gate nor u_reg_port.transfer_idle A transfer_req B ack_synced
gate nand u_reg_port.send_n A u_reg_port.pending_stale B u_reg_port.transfer_idle
gate nand {u_reg_port.clear_kept_n\[4\]} A u_reg_port.send_n B {u_reg_port.clear_mask\[4\]}
gate nand {u_reg_port.clear_next\[4\]} A {u_reg_port.write_status_n\[4\]} B {u_reg_port.clear_kept_n\[4\]}
gate mux {u_reg_port.transfer_next\[4\]} A0 {u_reg_port.clear_mask\[4\]} A1 {u_reg_port.transfer_clear\[4\]} S u_reg_port.send_n

# read of bit 4
gate nor {u_reg_port.read_synced\[4\]} A reg_we B {u_reg_port.u_head_miss_sync.second_stage_n}
gate nand {u_reg_port.read_value_n\[4\]} A u_reg_port.status_access B {u_reg_port.read_synced\[4\]}
gate inv u_reg_port.read_next_n A read_next
gate nand u_reg_port.read_next_eco A u_reg_port.read_next_n B {u_reg_port.read_value_n\[4\]}

# 1.1 registers whose next state changes
move_pin [register u_reg_port.pending] D [source_net u_reg_port.pending_next_eco]
move_pin [register {u_reg_port.reg_rdata[4]}] D [source_net u_reg_port.read_next_eco]

# scan
# each new flop joins the chain between two adjacent registers of its clock through a spare mux on its D input;
# the two synchronizer stages go in together, so that the first stage drives only the second
proc chain_pairs {clock} {
  set pairs {}
  foreach inst [$::block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [clock_of $inst] ne $clock} {
      continue
    }
    foreach iterm [[$scan_in getNet] getITerms] {
      set previous [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "Q" && [$previous findITerm SCD] ne "NULL"
          && [clock_of $previous] eq $clock
          && ![string match *.first_stage* [$previous getName]]} {
        lappend pairs [list $previous $inst]
      }
    }
  }
  return $pairs
}

proc join_chain {flops clock} {
  set point [center [lindex $flops 0]]
  set best ""
  foreach pair [chain_pairs $clock] {
    set cost [distance [center [lindex $pair 1]] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $pair
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no chain of $clock beside [[lindex $flops 0] getName]"
  }
  lassign $best previous next
  set scan_in [pin_net $previous Q]
  lappend ::report_lines "scan: [join [lmap inst $flops {$inst getName}] {, }] between [$previous getName] and [$next getName]"
  foreach inst $flops {
    dict set ::sources scan_in_[$inst getName] [list $scan_in [center $previous]]
    set enable [leaf_net [pin_net $next SCE] SCE $inst]
    dict set ::sources scan_enable_[$inst getName] [list $enable [center $inst]]
    set mux [take mux [center $inst] "[$inst getName] scan input"]
    connect $mux A1 scan_in_[$inst getName]
    connect $mux S scan_enable_[$inst getName]
    dict set ::scan_mux [$inst getName] $mux
    set scan_in [pin_net $inst Q]
    dict set ::sources scan_out_[$inst getName] [list $scan_in [center $inst]]
  }
  move_pin $next SCD $scan_in
}

set scan_mux {}
join_chain [list $status_flop] clk
join_chain [list $mask_flop] ctrl_clk
join_chain [list $transfer_flop] ctrl_clk
join_chain [list $first_flop $second_flop] ctrl_clk

# functional inputs of the new flops, behind their scan muxes
foreach {inst next name} [list \
    $status_flop {u_reg_port.status_next\[4\]} {u_reg_port.status_core_d\[4\]} \
    $mask_flop {u_reg_port.clear_next\[4\]} {u_reg_port.clear_mask_d\[4\]} \
    $transfer_flop {u_reg_port.transfer_next\[4\]} {u_reg_port.transfer_clear_d\[4\]} \
    $first_flop {u_reg_port.status_core\[4\]} u_reg_port.u_head_miss_sync.first_stage_d \
    $second_flop u_reg_port.u_head_miss_sync.first_stage u_reg_port.u_head_miss_sync.second_stage_d] {
  set mux [dict get $scan_mux [$inst getName]]
  connect $mux A0 $next
  set net [new_net $name $mux X]
  attach [$inst findITerm D] $net
}

# a flop's inverted output that nothing reads keeps no net
set kept {}
foreach net $new_nets {
  set driver [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] == 1 && [[$driver getMTerm] getName] eq "Q_N"} {
    $driver disconnect
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set new_nets $kept

# tie nets whose every load was taken keep their tie cell and no load
foreach {name net} $touched {
  if {[string match spare_*_low_* $name] && [llength [$net getITerms]] <= 1} {
    lappend report_lines "tie net $name keeps no load"
  }
}

# routing
# the wires of every touched net are destroyed and routed again; nothing else moves
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {[llength [$block getInsts]] != $start_instances} {
  error "the ECO changed the instance count from $start_instances to [llength [$block getInsts]]"
}

# new nets by routed length
set lengths {}
foreach net $new_nets {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  lappend lengths [list [$net getName] [microns $length] [expr {[llength [$net getITerms]] - 1}]]
}
set listing [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach line [lsort -real -decreasing -index 1 $lengths] {
  puts $listing [format "%-48s %8s um %3d loads" {*}$line]
}
close $listing

# report
lappend report_lines "" "[dict size $taken] spare cells taken, [dict size $touched] nets touched, [llength $new_nets] new nets"
set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report [join $report_lines \n]
close $report
puts [join [lrange $report_lines end-1 end] \n]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
