set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set design wde
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# threshold flavours
# LVT comes first, so flops, ties and clock buffers take it.
set vt_flavours {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}

# corners
# The slow corner times setup, the fast one hold, the typical one power.
set corner_names {slow typical fast}
array set corner_kit {slow SS typical TT fast FF}

set macro_masters {fakeram7_256x32 fakeram7_64x21 fakeram_256x64 fakeram_256x128}

foreach corner $corner_names {
  set kit $corner_kit($corner)
  set libs {}
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  set cell_libs($corner) $libs
}

# the kit ships the macros with a typical view only
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set small_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, and the asynchronous, low-phase and latch cells have no place in this design.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# openroad sessions
if {![info exists load_libraries]} { set load_libraries 1 }
if {$load_libraries && [namespace exists ::sta] && [info commands define_corners] ne ""} {
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl
  if {![info exists flow_corners]} { set flow_corners {slow fast} }
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that names a missing object stops the flow, since the timer only warns.
proc read_constraints {file} {
  utl::redirectStringBegin
  read_sdc $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    utl::error FLW 1 "$file names objects that the design lacks"
  }
}

# Unclocked registers, unconstrained endpoints, loops and inputs without delays stop the flow too. The scan
# inputs of the chain heads are left out, because the functional mode cuts the scan ports and the shift mode
# times them.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
  set messages [utl::redirectStringEnd]
  set problems {}
  foreach line [split $messages \n] {
    if {[string match {*/SI} $line] || [regexp {There are \d+ unconstrained endpoints} $line] || [string trim $line] eq ""} continue
    lappend problems $line
  }
  puts -nonewline $messages
  if {[llength $problems]} {
    utl::error FLW 2 "check_setup found unconstrained logic"
  }
}
