# a bad input for routed_clock.tcl: one leaf buffer of the core clock tree takes the weakest buffer, which delays its
# registers well past the skew bound, and one memory is clocked from that leaf again, with no lead on its registers
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set weakest [[ord::get_db] findMaster sg13g2_buf_1]
set leaves [lsort [lmap inst [$block getInsts] {
  expr {[string match clkbuf_leaf_*_clk [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $leaves] == 0} {
  error "no leaf buffer of the core clock in $::env(ROUTED_DB)"
}
set victim [$block findInst [lindex $leaves 0]]
puts "[$victim getName]: [[$victim getMaster] getName] replaced by sg13g2_buf_1"

# the balance of the tree leaves its buffers dont_touch, which bars the swap
$victim setDoNotTouch 0
$victim swapMaster $weakest

# the first memory on the weakened leaf
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory $inst
    break
  }
}
if {$memory eq ""} {
  error "no memory in $::env(ROUTED_DB)"
}
set clock [$memory findITerm A_CLK]
set leaf [[$victim findITerm X] getNet]
[$clock getNet] setDoNotTouch 0
$leaf setDoNotTouch 0
$clock disconnect
$clock connect $leaf
puts "[$memory getName]: clock pin moved to [$leaf getName]"

write_db $::env(WEAK_DB)
