set flow_dir [file dirname [info script]]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set flow_corners [list $corner]
source $flow_dir/setup.tcl

# The specification's clock slew limit, in ps like the kit's Liberty.
set slew_limit 80.0
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { utl::error FLW 40 "Liberty time unit is not 1 ps" }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints, then parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "ESTIMATED FROM PLACEMENT, no SPEF given, not a sign-off figure"
  utl::warn FLW 41 "no SPEF given: clock slew is read with parasitics estimated from placement"
} else {
  utl::error FLW 42 "no SPEF given (set CHECK_SPEF, or CHECK_PARASITICS=placement for a trial database)"
}

# clock network
# The pins are those of every net in the timer's clock network, which it traces from the clock sources through
# buffers, inverters, gates and muxes, together with any other pin that it marks as clock. The nets marked
# CLOCK in the database are only compared with them.
set pins [dict create]
set network_nets [sta::find_all_clk_nets]
foreach net $network_nets {
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    dict set pins [get_full_name $pin] $pin
  }
  foreach bterm [$net getBTerms] {
    dict set pins [$bterm getName] [sta::get_port_pin [get_ports [$bterm getName]]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set pins [get_full_name $pin] $pin }
}

set marked_outside 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ni $network_nets} { incr marked_outside }
}
set unmarked 0
foreach net $network_nets {
  if {[$net getSigType] ne "CLOCK"} { incr unmarked }
}

# Clock nets without parasitics would read the slew of a bare pin, so each one with a load stops the check.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend bare "[string trim $line] (unknown pin)"
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $pins $name]} continue
  set db_pin [sta::sta_to_db_pin $pin]
  set net [expr {$db_pin eq "NULL" ? [[$block findBTerm $name] getNet] : [$db_pin getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bare [$net getName] }
}

# slew at every pin
set kinds [dict create]
set readings {}
dict for {name pin} $pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    set kind port
  } else {
    set master [[$db_pin getInst] getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      set kind "macro clock pin"
    } elseif {[get_property $pin is_register_clock]} {
      set kind "register clock pin"
    } elseif {[string match ICG* $cell]} {
      set kind "clock gate"
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set kind "buffer or inverter"
    } else {
      set kind "other ($cell)"
    }
  }
  dict incr kinds $kind
  lappend readings [list $name [expr {max($rise, $fall)}] $rise $fall $kind]
}
set readings [lsort -real -decreasing -index 1 $readings]
set over {}
foreach reading $readings {
  if {[lindex $reading 1] <= $slew_limit} break
  lappend over $reading
}
set registers [expr {[dict exists $kinds "register clock pin"] ? [dict get $kinds "register clock pin"] : 0}]

# A register clock pin that the network misses would go unread.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $pins [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
}

# report
set problems {}
if {![llength $readings]} { lappend problems "no clock pin was read" }
if {!$registers} { lappend problems "no register clock pin in the clock network" }
if {[llength $missed]} { lappend problems "[llength $missed] register clock pins outside the clock network" }
if {[llength $bare]} { lappend problems "[llength $bare] clock nets have no parasitics" }

set report [open $::env(CHECK_REPORT) w]
puts $report "clock slew, mode $mode, corner $corner"
puts $report "database $::env(CHECK_DB)"
puts $report "constraints $::env(SDC_FILE)"
puts $report "parasitics $parasitics"
puts $report "limit $slew_limit ps, slew_max rise and fall"
puts $report ""
puts $report [format "clock network nets %d (%d not marked CLOCK in the database, %d CLOCK nets outside it)" \
  [llength $network_nets] $unmarked $marked_outside]
puts $report "pins read [llength $readings]"
dict for {kind count} [lsort -stride 2 -index 0 $kinds] {
  puts $report [format "  %-28s %6d" $kind $count]
}
if {[llength $readings]} {
  lassign [lindex $readings 0] name slew rise fall kind
  puts $report [format "worst %.1f ps (rise %.1f, fall %.1f) at %s, %s" $slew $rise $fall $name $kind]
}
foreach name $missed {
  puts $report "register clock pin outside the clock network: $name"
}
foreach net $bare {
  puts $report "no parasitics on clock net $net"
}
puts $report ""
puts $report "pins over $slew_limit ps: [llength $over]"
if {[llength $over]} { puts $report [format "  %7s %7s %7s  %-20s %s" max rise fall kind pin] }
foreach reading $over {
  lassign $reading name slew rise fall kind
  puts $report [format "  %7.1f %7.1f %7.1f  %-20s %s" $slew $rise $fall $kind $name]
}
puts $report ""
set verdict [expr {[llength $problems] || [llength $over] ? "FAIL" : "PASS"}]
set worst [expr {[llength $readings] ? [format "%.1f ps at %s" [lindex $readings 0 1] [lindex $readings 0 0]] : "none"}]
set summary [format "clock_slew %s %s %s: %d pins, worst %s, %d over %.0f ps" \
  $verdict $mode $corner [llength $readings] $worst [llength $over] $slew_limit]
if {[llength $problems]} { append summary " ([join $problems {, }])" }
puts $report $summary
close $report
puts $summary

if {$verdict ne "PASS"} { exit 1 }
