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

source $flow_dir/global_route.tcl

# global route
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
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

# slew ahead of the wires
# Only the first round follows a slew repair, so a later round's route can leave a net over the limit: in run
# signoff-5 a placement buffer with 81 loads read 174.9 ps here and 195.2 ps extracted, against 160 ps. The nets
# over 135 ps on global-route parasitics are mended here, since extraction added about 11% to that net. The
# hold sessions and the detailed route that follow route the block afresh. On signoff-5's layout this touched
# 7 nets (2 resized drivers, 10 buffers), and a fresh global route then read no net over 160 ps and setup
# -6.9 ps against -12.4 ps without it.
unset_case_analysis $test_ports
repair_design -slew_margin 15.6 -cap_margin 0
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
puts $summary "slew repair: signal pins over the limit [sta::max_slew_violation_count]"

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

close $summary
write_db $build_dir/route_global.odb
