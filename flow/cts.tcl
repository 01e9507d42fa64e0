set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/setup.tcl

read_db $build_dir/place.odb
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um. The trees run mostly on M5, which has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set summary [open $report_dir/cts_summary.txt w]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc slew {iterm} {
  return [get_property [get_pins [$iterm getName]] slew_max]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro clock pins off the tree
# The builder would put the macros on a tree of their own, clocked well ahead of the registers, so their pins
# are left out and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable

# The builder sizes its segments for the buffers' own 320 ps slew limit, and its top levels come out near
# 150 ps. Clock wires over 50 um get repeaters, which brings every clock pin under 60 ps at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# clock ports
# The port model is a small buffer, too weak for the wire to the root buffer, so each clock gets a strong one
# beside its pin.
foreach port {core_clk ring_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[um [$box yMax]] + 2.0}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}
estimate_parasitics -placement

# tree nets below a root, through buffers other than the macro taps
proc tree_nets {root} {
  global tap_buffers
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $tap_buffers $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}

# macro clock taps
# Every macro input needs 50 ps of hold. Each macro clock pin is fed from the tree net that brings it about
# 60 ps before the registers that launch into the macro, so those inputs meet hold without delay cells. The
# read paths gain the same 60 ps. The early nets lie near the middle of each tree, so a tap is a short chain
# of buffers with one stage for every 80 um, the last one within 10 um of the 25 fF macro clock pin.
set macro_lead 60.0
set tap_buffer BUFx8_ASAP7_75t_L
set tap_master [[ord::get_db] findMaster $tap_buffer]
set tap_reach 80.0
set tap_buffers [dict create]

proc distance {pin net} {
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre [net_driver $net]] x y
  return [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

# first guess of a chain's delay, corrected from the measured one in later rounds
proc tap_delay {length} {
  return [expr {30.0 + 0.3 * $length}]
}

# The tree net whose estimated arrival at the macro lies closest to the target. The search widens until a net
# within 10 ps is found. Only nets driven by tree buffers qualify, because the wire to a tap on the clock
# gate's own output slows every register behind the gate.
proc nearest_tap {root pin target correction} {
  set best {}
  foreach radius {25 50 100 200 400} {
    foreach net [tree_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set length [distance $pin $net]
      if {$length > $radius} continue
      set miss [expr {abs([arrival $driver] + [tap_delay $length] + $correction - $target)}]
      if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net] }
    }
    if {[llength $best] && [lindex $best 0] < 10.0} break
  }
  return [lindex $best 1]
}

proc build_tap {inst source} {
  global block tap_master tap_reach tap_buffers
  set pin [$inst findITerm clk]
  set stem [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
  set length [distance $pin $source]
  set stages [expr {max(1, int(ceil($length / $tap_reach)))}]
  lassign [iterm_centre $pin] pin_x pin_y
  lassign [iterm_centre [net_driver $source]] source_x source_y
  set last [expr {$length > 0 ? min(10.0, $length / (2.0 * $stages)) / $length : 0.0}]
  set net $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {1.0 - (1.0 - $last) * $stage / double($stages)}]
    set buffer [odb::dbInst_create $block $tap_master ${stem}_clock_tap_$stage]
    dict set tap_buffers $buffer 1
    $buffer setLocation [expr {round($pin_x + ($source_x - $pin_x) * $share)}] \
      [expr {round($pin_y + ($source_y - $pin_y) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${stem}_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
}

proc tap_source {inst} {
  global tap_buffers
  set net [[$inst findITerm clk] getNet]
  set stages 0
  while {[dict exists $tap_buffers [[net_driver $net] getInst]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
    incr stages
  }
  return [list $net $stages]
}

proc remove_tap {inst} {
  global tap_buffers
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set buffer [[net_driver $net] getInst]
    if {![dict exists $tap_buffers $buffer]} break
    set source [[$buffer findITerm A] getNet]
    dict unset tap_buffers $buffer
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $source
  }
}

set taps {}
foreach entry $macro_clocks {
  lassign $entry inst root
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} { lappend launch [get_property $start arrival_max_rise] }
  }
  if {![llength $launch]} { utl::error FLW 10 "no launching register found for $name" }
  lappend taps [list $inst $root [expr {[mean $launch] - $macro_lead}] 0.0]
}

# Chains are built only once every one has been chosen, because the timer can't be read while nets are half
# edited. Each round moves the chains that miss their time by more than 10 ps, with the miss added to their
# estimate.
set sources {}
foreach tap $taps {
  lassign $tap inst root target correction
  lappend sources [nearest_tap $root [$inst findITerm clk] $target $correction]
}
for {set round 0} {$round < 4} {incr round} {
  foreach tap $taps source $sources {
    if {$source ne ""} { build_tap [lindex $tap 0] $source }
  }
  detailed_placement
  estimate_parasitics -placement
  if {$round == 3} break

  set sources {}
  set moved 0
  set corrected {}
  foreach tap $taps {
    lassign $tap inst root target correction
    set pin [$inst findITerm clk]
    set miss [expr {[arrival $pin] - $target}]
    set source ""
    if {abs($miss) > 10.0} {
      set current [lindex [tap_source $inst] 0]
      set correction [expr {[arrival $pin] - [arrival [net_driver $current]] - [tap_delay [distance $pin $current]]}]
      set source [nearest_tap $root $pin $target $correction]
      if {$source ne $current} { incr moved } else { set source "" }
    }
    lappend sources $source
    lappend corrected [list $inst $root $target $correction]
  }
  set taps $corrected
  if {!$moved} break
  foreach tap $taps source $sources {
    if {$source ne ""} { remove_tap [lindex $tap 0] }
  }
}

global_connect

# timing with the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

proc record {label} {
  global summary
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set line [format "%-14s setup wns %7.1f ps, tns %10.1f ps, hold wns %7.1f ps, tns %8.1f ps" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary $line
  puts $line
}

# clock figures
# Latency and slew are read at the slow corner, where both are largest.
set groups [dict create]
set register_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set clock [lindex [get_property $pin clocks] 0]
  set group [get_name $clock]
  set driver [net_driver $net]
  for {set depth 0} {$depth < 40 && $driver ne "NULL"} {incr depth} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      regexp {^([^.]+)} [[$driver getInst] getName] -> unit
      set group "$unit gated"
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [net_driver [$input getNet]]
  }
  dict lappend groups $group [get_property $pin arrival_max_rise]
  set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
}
puts $summary "clock latency at the slow corner (ps)"
puts $summary [format "  %-22s %6s %7s %7s %7s" group sinks min mean max]
dict for {group values} $groups {
  puts $summary [format "  %-22s %6d %7.1f %7.1f %7.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

set clock_slew 0.0
set slew_pin ""
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [slew $iterm] > $clock_slew} {
      set clock_slew [slew $iterm]
      set slew_pin [$iterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { incr clock_cells }
}
puts $summary [format "clock buffers %d" $clock_cells]
puts $summary [format "worst clock slew %.1f ps (%s), at register clock pins %.1f ps" $clock_slew $slew_pin $register_slew]

puts $summary "macro clocks at the slow corner (ps)"
puts $summary [format "  %-40s %7s %7s %5s %6s %s" macro target arrival slew stages source]
foreach tap $taps {
  lassign $tap inst root target
  set pin [$inst findITerm clk]
  lassign [tap_source $inst] source stages
  puts $summary [format "  %-40s %7.1f %7.1f %5.1f %6d %s" [$inst getName] $target [arrival $pin] [slew $pin] \
    $stages [$source getName]]
}
report_clock_skew > $report_dir/cts_clock.txt
report_clock_latency >> $report_dir/cts_clock.txt

record "tree"

# electrical repair
# Signal slew is repaired to about 100 ps against the 160 ps limit, so that a later tightening to 110 ps finds
# few nets to change. The scan enable is lifted as in placement, since the resizer passes over held nets.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 38 -cap_margin 10
set_case_analysis 0 $test_ports
estimate_parasitics -placement

# setup repair
repair_timing -setup
record "setup repair"

# hold repair
# The scan enable is left free, so the shift paths into the scan inputs are repaired with the capture paths.
# Hold is repaired to 10 ps past the constraint, which leaves little for a later 10 ps hold uncertainty.
set hold_before [sta::endpoint_violation_count min]
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
record "hold repair"

# hold buffers by the unit and pin that they delay
# A chain of hold buffers is followed to the cell behind it, and only registers and macros keep their unit's
# name in the flat netlist.
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    dict set hold_buffers $inst 1
  }
}
set added_area 0.0
set by_unit [dict create]
set by_pin [dict create]
dict for {inst unused} $hold_buffers {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set input_net [[$inst findITerm A] getNet]
  set source [expr {$input_net eq "NULL" ? "NULL" : [net_driver $input_net]}]
  if {$source ne "NULL" && [dict exists $hold_buffers [$source getInst]]} continue
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $hold_buffers $load]} {
        lappend pending $load
        continue
      }
      set load_master [[$load getMaster] getName]
      if {[[$load getMaster] isBlock]} {
        set pin "macro input"
      } elseif {[string match SDF* $load_master] || [string match DFF* $load_master]} {
        set pin "register [[$iterm getMTerm] getName]"
      } else {
        set pin logic
      }
      set unit logic
      if {$pin ne "logic"} { regexp {^([^.]+)} [$load getName] -> unit }
      dict incr by_unit [string map {\\ {}} $unit]
      dict incr by_pin $pin
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $summary [format "hold buffers %d, %.1f um2 (%.2f%% of cell area), hold endpoints before repair %d" \
  [dict size $hold_buffers] $added_area [expr {100.0 * $added_area / $cell_area}] $hold_before]
puts $summary "hold buffer chains by the unit of their load"
dict for {unit count} [lsort -stride 2 -index 0 $by_unit] { puts $summary [format "  %-20s %6d" $unit $count] }
puts $summary "hold buffer chains by the pin they delay"
dict for {pin count} $by_pin { puts $summary [format "  %-20s %6d" $pin $count] }
close $summary

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area

write_db $build_dir/cts.odb
