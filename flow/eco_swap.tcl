set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_corners {slow typical fast}
source $flow_dir/setup.tcl

# Stepping B's last session: signal slew on the routed wires, mended by threshold flavour alone.
# B's route draws every net on a new or resized cell afresh, and a new route read up to 32 ps more than the old
# wires that the slew session judged (net13390: 84.0 ps on A's wires after sizing, 116.0 ps routed, run signoff-6).
# This session reads the routed layout with its extracted parasitics and the slew at every corner, and swaps the
# driver of each net over the target to a faster threshold flavour of the same cell (RVT, LVT, SLVT). The flavours
# of a cell share one layout and differ only in their implant layers, so the wires stay as they are and nothing is
# routed again.
# The routed layout is extracted in a session of its own (flow/extract.tcl, run by flow/eco_route.sh), since
# extract_parasitics takes the router's patches off the wires in memory, and this session writes the database:
# in run signoff-8, where this session extracted and then wrote it, B's routing check found 38,885 violations on
# the wires (31,356 minimum area, 7,503 corner spacing), and no patch at all.
read_db $build_dir/$::env(SWAP_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) { read_constraints $file }
foreach corner $flow_corners { read_spef -corner $corner $build_dir/swap_input.spef }
# Both modes' slew is read: scan enable and scan mode are left free, so that their nets are timed too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_dont_use $dont_use_cells

set limit 110.0
set target 105.0
# A faster driver moves data earlier, so a swap is kept only while hold stays at this slack or at the slack
# before the session, whichever is less.
set hold_floor 2.0
set summary [open $report_dir/eco_summary_swap.txt w]

# worst slew over the loads of a net, over every corner (slew_max is the worst of the loaded corners)
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc nets_over {level} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set slew [worst_load_slew $net]
    if {$slew > $level} { lappend nets [list $net $slew] }
  }
  return [lsort -real -decreasing -index 1 $nets]
}

# the same cell in the faster flavours, slowest first
proc faster_flavours {master_name} {
  global dont_use_cells
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} { return {} }
  set order {R L SL}
  set cells {}
  foreach other [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set name ${base}_ASAP7_75t_$other
    if {[get_lib_cells -quiet */$name] eq ""} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} { lappend cells $name }
  }
  return $cells
}

proc hold_wns {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }
proc setup_wns {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }

set hold_before [hold_wns]
set setup_before [setup_wns]
set floor [expr {min($hold_before, $hold_floor)}]
set before [nets_over $target]
puts $summary [format "signal nets over %.0f ps at any corner on the routed wires: %d (over %.0f ps: %d)" \
  $target [llength $before] $limit [llength [nets_over $limit]]]
puts $summary [format "before: setup wns %.1f ps, hold wns %.1f ps; a swap is kept while hold stays at %.1f ps or more" \
  $setup_before $hold_before $floor]
puts $summary [format "  %-48s %8s %8s  %s" net before after driver]

set swapped 0
foreach entry $before {
  lassign $entry net slew
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    puts $summary [format "  %-48s %8.1f %8s  %s" [$net getName] $slew - "no cell driver"]
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set now $slew
  set kept $original
  foreach cell [faster_flavours $original] {
    replace_cell [$inst getName] $cell
    set trial [worst_load_slew $net]
    if {[hold_wns] < $floor} {
      replace_cell [$inst getName] $kept
      break
    }
    set kept $cell
    set now $trial
    if {$now <= $target} break
  }
  if {$kept ne $original} { incr swapped }
  puts $summary [format "  %-48s %8.1f %8.1f  %s %s -> %s" [$net getName] $slew $now [$inst getName] $original $kept]
}

set after_target [nets_over $target]
set after_limit [nets_over $limit]
puts $summary "drivers swapped $swapped"
puts $summary [format "after: setup wns %.1f ps, hold wns %.1f ps" [setup_wns] [hold_wns]]
puts $summary "signal nets over $target ps at any corner after the swaps: [llength $after_target]"
puts $summary "signal nets over $limit ps at any corner after the swaps: [llength $after_limit]"
foreach entry $after_limit { puts $summary [format "  left %-48s %8.1f" [[lindex $entry 0] getName] [lindex $entry 1]] }
close $summary
write_db $build_dir/$::env(SWAP_DB)
