set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# The functional mode's endpoints are mended first, and those of the shift mode in later sessions on its
# result, since the two modes' constraints can't be loaded together. The shift mode takes one corner a session
# (slow, then fast), as sign-off times it, and the last session routes every change.
set mode $::env(ECO_MODE)
set tag $mode
if {[info exists ::env(ECO_CORNER)]} {
  set flow_corners [list $::env(ECO_CORNER)]
  append tag _$::env(ECO_CORNER)
}
source $flow_dir/setup.tcl
source $flow_dir/shift_mode.tcl

read_db $build_dir/$::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) { read_constraints $file }
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# parasitics
# Ahead of detailed routing the sessions time on global-route parasitics, and after it on the extracted ones.
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "spef"}]
source $flow_dir/global_route.tcl
if {$parasitics eq "global"} {
  source $platform_dir/setRC.tcl
  foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/eco_input.spef
  }
}

# In the functional mode the scan enable is left free, so that the shift paths into the scan inputs are judged
# with the capture paths.
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
if {$mode eq "shift"} { puts "scan enable held at [hold_scan_enable_at_flops] flip-flops" }

set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_hold"}]
set summary [open $report_dir/${prefix}_summary_$tag.txt w]
proc record {label} {
  global summary
  set line [format "%-8s setup wns %7.1f ps, hold wns %7.1f ps, hold endpoints below 0 %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
  puts $summary $line
  flush $summary
  puts $line
}
record "$tag"

# hold endpoints under the threshold
# The shift mode's inputs (scan inputs and reset pins) meet a clock tree of about 300 ps with no input delay, so
# they need up to about 100 ps. Each endpoint under the threshold gets a chain of buffers in front of its pin,
# one buffer at a time, until its slack clears the margin. Ahead of detailed routing the macro inputs take a
# wider margin than the route stage's repair, because extraction lowers their hold slack by up to 11 ps against
# global-route parasitics (route-2: activation bank 0, 11.1 ps at global route, 0.1 ps extracted).
set hold_margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 5.0}]
set threshold [expr {[info exists ::env(ECO_THRESHOLD)] ? $::env(ECO_THRESHOLD) : $hold_margin}]
set only_macros [expr {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) eq "macro"}]
set setup_room 20.0
set endpoints {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack >= $threshold} continue
  if {$only_macros} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
  }
  lappend endpoints [list $pin $slack]
}
puts $summary "hold endpoints below $threshold ps: [llength $endpoints], mended to $hold_margin ps"
puts $summary [format "  %-60s %8s %8s %7s" endpoint before after buffers]

# The global router follows every edit of this session, and draws the changed nets again at its end.
set edited [expr {[llength $endpoints] > 0}]
# The legalizer is run once on the legal placement before the first buffer, because insert_buffer's own
# legalization stopped with a floating point exception in a session that had not run it (pointOffMacro).
if {$edited} {
  remove_fillers
  detailed_placement
  global_route -start_incremental
}

set new_cells {}
set changed_nets {}
set index 0
foreach endpoint [lsort -real -index 1 $endpoints] {
  lassign $endpoint pin before
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    puts $summary [format "  %-60s %8.1f skipped, not a signal input pin" $name $before]
    continue
  }
  lassign [$iterm getAvgXY] found x y

  set buffers 0
  set slack $before

  # A buffer costs its endpoint about 20 ps of setup at the slow corner, so an endpoint with less setup slack
  # than that is listed and left for the path's start.
  set setup [get_property $pin slack_max]
  if {$setup < $setup_room} {
    puts $summary [format "  %-60s %8.1f skipped, setup slack %.1f ps" $name $before $setup]
    continue
  }
  while {$slack < $hold_margin && $buffers < 16} {
    lappend changed_nets [$iterm getNet]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_${tag}_$index -net_name ${prefix}_net_${tag}_$index]]
    lappend new_cells $buffer
    lappend changed_nets [[$buffer findITerm Y] getNet]
    incr index
    incr buffers
    set slack [get_property $pin slack_min]
  }
  puts $summary [format "  %-60s %8.1f %8.1f %7d" $name $before $slack $buffers]
}
record "buffered"

# Only the new cells move in legalization, and the split nets lose their old wires, so that the router draws
# them afresh.
if {$edited} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}

# The last session routes what the stage changed. A stage that changed nothing leaves the routed layout as it
# was, since the flow's extraction is the one that sign-off reads (signoff-4: hold 4.009 ps in both).
set stage_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {![info exists ::env(ECO_ROUTE)] || !$::env(ECO_ROUTE) || ($stage_cells == 0 && $unrouted == 0)} {
  puts $summary "$prefix buffers $stage_cells in the stage so far"
  close $summary
  write_db $build_dir/$::env(ECO_OUTPUT)
  exit
}

# A net on which an earlier try or run of this route stopped (DRT-1231, a pin without an access point; see
# flow/eco_route.sh) loses its wires as well, so that the router draws it afresh.
set unroute_file $build_dir/${prefix}_unroute.txt
if {[file exists $unroute_file]} {
  set handle [open $unroute_file r]
  set unroute_pins [split [string trim [read $handle]] \n]
  close $handle
  foreach pin_name $unroute_pins {
    set slash [string last / $pin_name]
    # The router prints the database's names, in which Yosys's brackets keep their backslashes.
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} { utl::error FLW 51 "$unroute_file: no instance for $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 52 "$unroute_file: no connected pin $pin_name" }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $summary "unrouted after DRT-1231 at $pin_name: [$net getName]"
  }
}

# No net is routed globally afresh: each session's incremental global route has given the nets that it made or
# changed a guide, and every other net keeps the guide and the wires of the layout that the stage started from.
# A global route of every net drew new guides for all of them, and the detailed router then moved most nets off
# their wires: in run signoff-7, 75,086 of B's 105,349 nets changed length, and a 63 um net that A had carried on
# M6 and M7 came back on M2 to M4, 30 ps slower at its far load.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt_tag($flavour)
  }
}
filler_placement $fill_cells
global_connect

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set handle [open $report_dir/eco_drc.rpt r]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $handle
}
puts $summary "$prefix buffers $stage_cells in every session, detailed route violations $violations"
close $summary

write_db $build_dir/$::env(ECO_OUTPUT)
if {$violations > 0} { utl::warn FLW 50 "the ECO route left $violations violations, see $report_dir/eco_drc.rpt" }
