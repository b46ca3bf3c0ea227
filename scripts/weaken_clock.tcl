# a bad input for routed_clock.tcl: one leaf buffer of the core clock tree takes the weakest buffer, which delays its
# registers well past the skew bound, and one memory is clocked straight from the clock pin, far ahead of its lead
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

# the first memory on the clock pin's own net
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
set root [[$block findBTerm clk] getNet]
[$clock getNet] setDoNotTouch 0
$root setDoNotTouch 0
$clock disconnect
$clock connect $root
puts "[$memory getName]: clock pin moved to [$root getName]"

write_db $::env(WEAK_DB)
