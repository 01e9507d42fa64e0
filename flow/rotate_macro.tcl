# A copy of the placed design with the first activation bank turned to R180, for make check-floorplan-bad.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getName] }
}
set bank [$block findInst [lindex [lsort $banks] 0]]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM
write_db $::env(BAD_DB)
