# A copy of the design with a third of its standard cells swapped to their SLVT twins, for make cell-mix-bad.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
}

set wanted [expr {[llength $cells] / 3}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
if {$swapped < $wanted} { utl::error FLW 45 "only $swapped of $wanted cells could be swapped to SLVT" }

puts "$swapped of [llength $cells] standard cells swapped to SLVT"
write_db $::env(BAD_DB)
