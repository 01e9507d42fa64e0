set scan_chains 16
# the ring_clk flip-flops take the last chain, so scan_in[15] and scan_out[15] belong to ring_clk
set ring_chain 15
set scan_gate_master AND2x2_ASAP7_75t_L

proc escaped {path} {
  return [string map {[ \\[ ] \\]} $path]
}

proc synchronizer_paths {file kind} {
  set paths {}
  set handle [open $file r]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq $kind} { lappend paths [escaped [lindex $line 1]]. }
  }
  close $handle
  return $paths
}

proc inside_any {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} { return 1 }
  }
  return 0
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Every DFFHQN flop becomes the SDFH of the same drive and threshold, keeping its name and nets. The reset
# synchronizers stay plain, because scan_mode bypasses them.
proc insert_scan_flops {synchronizer_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unscanned [synchronizer_paths $synchronizer_file wde_reset_sync]
  set enable [port_net $block scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
    set name [$inst getName]
    if {[inside_any $name $unscanned]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master" }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  if {$kept == 0} { error "scan: no reset synchronizer flop found" }
  utl::report "scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops kept"
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return {}
}

# The clock port behind a flop, followed back through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} { return $object }
    if {$kind ne "inst"} break
    set master [$object getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set iterm [$object findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  error "scan: no clock port found behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain climbs the west half of its area and returns down the east half, so both ends lie near the south
# edge with the scan ports.
proc chain_order {flops} {
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[centre $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] { lappend order [lindex $entry 0] }
  return $order
}

# A chain never ends on a synchronizer flop, so its last stage drives nothing but the next one in
# functional mode.
proc end_away_from {order avoided} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![inside_any [[lindex $order $index] getName] $avoided]} break
  }
  if {$index < 0} { error "scan: a chain holds only synchronizer flops" }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

proc stitch_scan_chains {synchronizer_file} {
  global scan_chains ring_chain scan_gate_master
  set block [ord::get_db_block]
  set synchronizers [synchronizer_paths $synchronizer_file wde_sync_bit]
  set enable [port_net $block scan_en]

  # flops by clock
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_root $inst] {
      core_clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { error "scan: [$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
  }

  # core chains of equal length in vertical stripes, west to east
  set core_count [expr {$scan_chains - 1}]
  set by_x {}
  foreach inst $core_flops { lappend by_x [list $inst [lindex [centre $inst] 0]] }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set start 0
  set chains {}
  for {set chain 0} {$chain < $core_count} {incr chain} {
    set size [expr {$total / $core_count + ($chain < $total % $core_count)}]
    set members {}
    foreach entry [lrange $by_x $start [expr {$start + $size - 1}]] { lappend members [lindex $entry 0] }
    lappend chains $members
    incr start $size
  }
  set chains [linsert $chains $ring_chain $ring_flops]

  # stitching
  set gate_master [[ord::get_db] findMaster $scan_gate_master]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set order [end_away_from [chain_order $members] $synchronizers]
    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # The output is gated by scan_en, so scan_out stays low outside shift.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} { remove_dangling_drivers $old }
    set out [odb::dbNet_create $block scan_out\[$chain\]]
    $bterm connect $out
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $out
    $gate setLocation {*}[centre [lindex $order end]]
    $gate setPlacementStatus PLACED
    utl::report "scan: chain $chain has [llength $order] flops"
  }
}

# Drivers left with no load, such as the tie cells behind the unstitched scan outputs, are removed.
proc remove_dangling_drivers {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr outputs }
    }
    if {$outputs} continue
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling_drivers $input }
  }
}
