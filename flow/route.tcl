set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/setup.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set summary [open $report_dir/route_summary.txt w]

proc record {label} {
  global summary
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set line [format "%-14s setup wns %7.1f ps, tns %10.1f ps, hold wns %7.1f ps, tns %8.1f ps" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary $line
  flush $summary
  puts $line
}

# The router's last table gives the overflow of every layer, and any overflow stops the flow here.
proc route_globally {label args} {
  global summary report_dir
  utl::redirectStringBegin
  set failed [catch {global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion_$label.rpt {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} { utl::error FLW 20 "global route ($label) failed: $message" }
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { utl::error FLW 21 "global route ($label) printed no overflow figure" }
  puts $summary "global route ($label) overflow $overflow"
  flush $summary
  if {$overflow > 0} { utl::error FLW 22 "global route ($label) left $overflow overflow, see $report_dir/congestion_$label.rpt" }
}

# global route
# M8 and M9 carry the supply mesh only.
set_global_routing_layer_adjustment M2-M7 0.25
route_globally initial
estimate_parasitics -global_routing
record "global route"

# repair on global-route parasitics
# The same guard bands as after the tree: signal slew to about 100 ps, hold to 10 ps past the constraint, with
# the scan enable free so that the shift paths are repaired too. Each round is routed afresh, because the
# incremental router stopped on this block with a corrupt edge count (GRT-0229). A fresh route moves the slack
# by tens of ps, so a further round runs only where the one before left a miss.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 38 -cap_margin 10
set_case_analysis 0 $test_ports
foreach round {1 2 3} {
  repair_timing -setup -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose

  route_globally repair_$round
  estimate_parasitics -global_routing
  record "repair $round"
  if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} break
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

# fill
# Filler and decap cells go in before the wires, because decap cells placed beside finished wires can break
# their spacing. Each threshold flavour takes its own fillers.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt_tag($flavour)
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/global_route.odb

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log -verbose 1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt r]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $handle
}
puts $summary "detailed route violations $violations"
close $summary
report_design_area

# Violations left by the router are judged by sign-off's routing check, so the database is kept either way.
write_db $build_dir/route.odb
if {$violations > 0} { utl::warn FLW 23 "detailed route left $violations violations, see $report_dir/route_drc.rpt" }
