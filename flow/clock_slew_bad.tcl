# A copy of the design in which the clock buffer with the most loads drives them as a small buffer, for make
# clock-slew-bad.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set weak_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set chosen NULL
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {$loads > $most} {
    set chosen $driver
    set most $loads
  }
}
if {$chosen eq "NULL"} { utl::error FLW 43 "no clock buffer found" }

puts "[$chosen getName]: [[$chosen getMaster] getName] swapped to [$weak_master getName], $most loads"
if {![$chosen swapMaster $weak_master]} { utl::error FLW 44 "swapMaster failed on [$chosen getName]" }
write_db $::env(BAD_DB)
