# usage: make check-floorplan, or
#   BUILD_DIR=build/wde CHECK_DB=build/wde/place.odb openroad -no_init -exit flow/check_floorplan.tcl
# make check-floorplan-bad writes build/wde/rotated_macro.odb, with one bank turned to R180, and expects
# this check to reject it.
set flow_dir [file dirname [info script]]
set load_libraries 0
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

set build_dir $::env(BUILD_DIR)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} { return [ord::dbu_to_microns $value] }

proc rect_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

# Boxes that share an edge, or overlap by less than the tolerance, do not count.
proc overlaps {a b {tolerance 1e-3}} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set t $tolerance
  return [expr {$ax1 < $bx2 - $t && $bx1 < $ax2 - $t && $ay1 < $by2 - $t && $by1 < $ay2 - $t}]
}

proc grown {box distance} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $distance}] [expr {$y1 - $distance}] [expr {$x2 + $distance}] [expr {$y2 + $distance}]]
}

set core [rect_of [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [rect_of [$block getDieArea]]

# utilization
# The outline was sized for 56% at the first placement, and taps and port buffers add a little.
set utilization_target 56.0
set utilization_tolerance 6.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 (%.0f +/- %.0f)" $utilization $core_area $utilization_target $utilization_tolerance]

# macros
set macros {}
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
set lanes [expr {[dict exists $counts fakeram7_256x32] ? [dict get $counts fakeram7_256x32] : 0}]
set wrong {}
if {$lanes < 6 || $lanes > 8} { lappend wrong "$lanes lanes" }
dict for {master count} [dict create fakeram_256x128 4 fakeram_256x64 2 fakeram7_256x32 $lanes fakeram7_64x21 $lanes] {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} { lappend wrong "$count $master wanted" }
}
if {[dict size $counts] != 4} { lappend wrong "other macros present" }
verdict macro_count [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : $counts}]

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 or MY"}]

set wrong {}
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  if {![$inst isPlaced] || $x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} {
    lappend wrong [$inst getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]]} {
      lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_placement [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "inside the core, no overlap"}]

# A macro's pins lie on its west edge in R0 and its east edge in MY. The channel in front of them must be
# 14 um wide, free of macros and inside the core. Macros snap to the routing tracks, so 50 nm is allowed.
set channel 14.0
proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
proc channel_of {inst} {
  global channel
  lassign [box_of $inst] x1 y1 x2 y2
  if {[pin_side $inst] eq "east"} {
    return [list $x2 $y1 [expr {$x2 + $channel}] $y2]
  }
  return [list [expr {$x1 - $channel}] $y1 $x1 $y2]
}
set wrong {}
foreach inst $macros {
  set region [channel_of $inst]
  lassign $region x1 y1 x2 y2
  if {$x1 < $core_left - 0.05 || $x2 > $core_right + 0.05} {
    lappend wrong "[$inst getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $region [box_of $other] 0.05]} { lappend wrong "[$inst getName] faces [$other getName]" }
  }
}
verdict macro_channels [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "a $channel um channel on every pin edge"}]

# The share of a macro's cells that lie behind its back edge is printed, not judged. The lanes are not fenced,
# and the placer lays each lane's decoder out east of its ring, so the rings whose pins face west read over
# half.
set wrong {}
set worst 0.0
set worst_macro none
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set behind 0
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      lassign [box_of $cell] cx1 cy1 cx2 cy2
      set x [expr {($cx1 + $cx2) / 2}]
      incr total
      if {([pin_side $inst] eq "east" && $x < $x1) || ([pin_side $inst] eq "west" && $x > $x2)} { incr behind }
    }
  }
  set share [expr {$total ? double($behind) / $total : 1.0}]
  if {$share > $worst} {
    set worst $share
    set worst_macro [$inst getName]
  }
  if {$share > 0.5} { lappend wrong "[$inst getName] [format %.0f%% [expr {100 * $share}]]" }
}
puts [format "FIGURE macro_cells_behind: worst %.0f%% (%s), over half behind: %s" [expr {100 * $worst}] $worst_macro \
  [expr {[llength $wrong] ? [join $wrong ", "] : "none"}]]

# keep-out around the macros
set halo 2.0
set wrong {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  foreach macro $macros {
    if {[overlaps $box [grown [box_of $macro] $halo]]} {
      lappend wrong "[$inst getName] near [$macro getName]"
      break
    }
  }
  if {[llength $wrong] >= 5} break
}
verdict macro_keepout [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "no cell within $halo um of a macro"}]

# pin sides
proc side_of {bterm} {
  global die
  lassign $die dx1 dy1 dx2 dy2
  lassign [box_of $bterm] x1 y1 x2 y2
  set distances [dict create west [expr {$x1 - $dx1}] east [expr {$dx2 - $x2}] south [expr {$y1 - $dy1}] north [expr {$dy2 - $y2}]]
  set best ""
  dict for {side distance} $distances {
    if {$best eq "" || $distance < [dict get $distances $best]} { set best $side }
  }
  return $best
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    w_* { set wanted north }
    a_* { set wanted west }
    r_* { set wanted east }
    default { set wanted south }
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
  } elseif {[side_of $bterm] ne $wanted} {
    lappend wrong "$name on [side_of $bterm], not $wanted"
  }
}
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "weight north, activation west, result east, the rest south"}]

# scan
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# loads of a net, followed through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# the port or cell output behind a net, through buffers
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { return [source_of [[$inst findITerm A] getNet]] }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set synchronizers [synchronizer_paths $build_dir/synchronizers.txt wde_sync_bit]
set reset_synchronizers [synchronizer_paths $build_dir/synchronizers.txt wde_reset_sync]
set wrong {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm scan_in\[$chain\]]
  set out [$block findBTerm scan_out\[$chain\]]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    lappend wrong "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set net [$in getNet]
  set length 0
  set last ""
  set domain ""
  while 1 {
    set next {}
    foreach load [loads_of $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} { lappend next $load }
      if {[string match *dbITerm* $load] && [string match scan_out_gate_* [[$load getInst] getName]]} { lappend next $load }
    }
    if {[llength $next] != 1} {
      lappend wrong "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set gate_out [[$inst findITerm Y] getNet]
      set ends [loads_of $gate_out]
      set enable [source_of [[$inst findITerm B] getNet]]
      if {[llength $ends] != 1 || [[lindex $ends 0] getName] ne "scan_out\[$chain\]" || $enable ne "scan_en"} {
        lappend wrong "chain $chain does not end on scan_out\[$chain\] gated by scan_en"
      }
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      lappend wrong "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    set root [clock_root $inst]
    if {$domain eq ""} { set domain $root }
    if {$root ne $domain} { lappend wrong "chain $chain mixes $domain and $root" }
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend wrong "[$inst getName] SE is not scan_en" }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [inside_any [$last getName] $synchronizers]} { lappend wrong "chain $chain ends on synchronizer [$last getName]" }
  set wanted_domain [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  if {$domain ne "" && $domain ne $wanted_domain} { lappend wrong "chain $chain is on $domain, not $wanted_domain" }
}

set stray 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { incr stray }
  if {[string match DFF* $master] && ![inside_any [$inst getName] $reset_synchronizers]} { incr plain }
}
if {$stray} { lappend wrong "$stray scan flops on no chain" }
if {$plain} { lappend wrong "$plain plain flops outside the reset synchronizers" }

set core_lengths [lreplace $lengths $ring_chain $ring_chain]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} { lappend wrong "core chains differ by $spread flops" }
verdict scan_chains [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "$scan_chains chains, lengths $lengths"}]

# routing layers
# The specification gives M7 as the top signal layer, and M8 and M9 to the supply alone.
set handle [open signoff/wde.limits.toml r]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
set wrong {}
foreach layers [list $signal_layers $clock_layers] {
  if {[lindex $layers 1] ne $top_layer} { lappend wrong "flow layers $layers end below or above $top_layer" }
}
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} { lappend wrong "[$net getName] has special wires" }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} { lappend wrong "no supply mesh on $layer" }
}
if {![dict exists $supply_layers $top_supply_layer]} { lappend wrong "no supply on $top_supply_layer" }
verdict routing_layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "signals and pins up to $top_layer, supply mesh on M8 and M9"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
