# every instance of a database with its master, place, orientation and status, sorted by name
read_db $::env(LISTING_DB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  lappend lines [join [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient] [$inst getPlacementStatus]] " "]
}
set lines [lsort $lines]

set listing [open $::env(LISTING_FILE) w]
puts $listing [join $lines \n]
close $listing
puts "placement listing: [llength $lines] instances"
