set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_corners {slow fast}
source $flow_dir/setup.tcl

# Stepping A's last session: setup on the routed wires, mended by threshold flavour alone.
# The detailed route ends 25 to 30 ps above the setup slack of the global route that it follows, and no repair
# runs after it. This session reads the routed layout with its extracted parasitics and swaps cells on each path
# under the target to a faster flavour of the same cell, so the wires stay as they are and nothing is routed
# again. The layout is extracted in a session of its own (flow/extract.tcl), as for B's swap session.
read_db $build_dir/$::env(SETUP_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) { read_constraints $file }
foreach corner $flow_corners { read_spef -corner $corner $build_dir/$::env(SETUP_SPEF) }
# scan enable free, so that the hold of the shift paths guards the swaps too
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

set target 30.0
set rounds 6
set endpoints_a_round 400
# A faster cell moves data earlier, so a swap is kept only while the hold slack through the cell stays at this
# floor, and a cell with less hold slack than the floor plus a margin is left alone.
set hold_floor 3.0
set hold_margin 5.0
set summary [open $report_dir/eco_setup_summary.txt w]

# the same cell in the next faster flavour
proc faster_flavour {master_name} {
  global dont_use_cells
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} { return "" }
  set order {R L SL}
  foreach other [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set name ${base}_ASAP7_75t_$other
    if {[get_lib_cells -quiet */$name] eq ""} continue
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} { return $name }
  }
  return ""
}

# After replace_cell the worst slack that the timer keeps can be stale (-1,150.4 ps where no path had under
# +23.2 ps, on signoff-11's routed layout), so the worst path is searched for each time.
proc worst_path_slack {delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc setup_wns {} { return [worst_path_slack max] }
proc hold_wns {} { return [worst_path_slack min] }

# worst hold slack over the output pins of an instance
proc instance_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_min]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# cells of a path's data part, one per output pin passed, clock network left out
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend cells $inst
  }
  return $cells
}

set setup_before [setup_wns]
set hold_before [hold_wns]
set floor [expr {min($hold_before, $hold_floor)}]
puts $summary [format "before: setup wns %.1f ps, hold wns %.1f ps; target setup %.1f ps, hold floor %.1f ps" \
  $setup_before $hold_before $target $floor]

set swapped 0
set blocked [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $endpoints_a_round -endpoint_path_count 1 \
    -slack_max $target]
  if {[llength $ends] == 0} break
  # a swap edits the timing graph, so the paths are read in full before the first one
  set paths {}
  foreach path_end $ends {
    set names {}
    foreach inst [path_cells $path_end] { lappend names [$inst getName] }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $names]
  }
  set round_swaps 0
  set tried [dict create]
  foreach path $paths {
    lassign $path end slack names
    foreach name $names {
      set inst [$block findInst $name]
      if {[dict exists $tried $name] || [dict exists $blocked $name]} continue
      dict set tried $name 1
      set original [[$inst getMaster] getName]
      set cell [faster_flavour $original]
      if {$cell eq ""} continue
      if {[instance_hold $inst] < $floor + $hold_margin} {
        dict set blocked $name 1
        continue
      }
      replace_cell $name $cell
      if {[instance_hold $inst] < $floor} {
        replace_cell $name $original
        dict set blocked $name 1
        continue
      }
      incr round_swaps
      puts $summary [format "  round %d  %-56s %7.1f  %s %s -> %s" $round $end $slack $name $original $cell]
    }
  }
  incr swapped $round_swaps
  puts $summary [format "round %d: %d endpoints under %.1f ps, %d swaps, setup wns %.1f ps, hold wns %.1f ps" \
    $round [llength $ends] $target $round_swaps [setup_wns] [hold_wns]]
  if {$round_swaps == 0} break
}

# hold over every endpoint, as the floor is kept per cell
set hold_after [hold_wns]
if {$hold_after < $floor} {
  utl::error FLW 80 [format "hold wns %.1f ps after the swaps, under the floor %.1f ps" $hold_after $floor]
}
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
puts $summary "cells swapped $swapped"
puts $summary [format "after: setup wns %.1f ps, hold wns %.1f ps" [setup_wns] $hold_after]
puts $summary "instances by flavour after, fill and taps included: RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"
close $summary
write_db $build_dir/$::env(SETUP_OUTPUT)
