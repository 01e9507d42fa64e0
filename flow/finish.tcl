set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/setup.tcl

set input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco.odb"}]
read_db $build_dir/$input
set block [ord::get_db_block]

# layout checks
check_placement -verbose
if {![design_is_routed -verbose]} { utl::error FLW 30 "$input has unrouted nets" }

# Extraction drops the router's patches from the database, so every view of the layout is written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build_dir/final.v

# parasitics
# The constraints go in before the parasitics, since a load set after them is timed wrongly. The kit has one
# set of extraction rules, so both corners read the same file, each on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) { read_constraints $file }
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/final.spef
}

# timing
set summary [open $report_dir/final_summary.txt w]
foreach {label side} {setup max hold min} {
  puts $summary [format "%s wns %.1f ps, tns %.1f ps, violating endpoints %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
foreach corner $flow_corners {
  puts $summary [format "%s corner: setup wns %.1f ps, hold wns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# clock slew at every pin of the trees
set clock_slew 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set worst_pin [$iterm getName]
    }
  }
}
puts $summary [format "worst clock slew %.1f ps at %s" $clock_slew $worst_pin]
# sta::max_fanout_violation_count is left out: it stops OpenROAD with signal 11 in CheckFanouts on this layout,
# which sets no fanout limit.
puts $summary "slew and capacitance misses [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
close $summary

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew > $report_dir/final_clock.txt
report_clock_latency >> $report_dir/final_clock.txt
report_design_area
