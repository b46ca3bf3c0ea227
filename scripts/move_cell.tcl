# a bad start for the ECO stage: one filler cell of the routed database moved by one site
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set fillers [lsort [lmap inst [$block getInsts] {expr {[string match FILLER_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {[llength $fillers] == 0} {
  error "no filler cell in $::env(ROUTED_DB)"
}
set victim [$block findInst [lindex $fillers 0]]
lassign [$victim getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$victim setLocation [expr {$x + $site}] $y
puts "[$victim getName] moved from $x $y by $site"
write_db $::env(MOVED_DB)
