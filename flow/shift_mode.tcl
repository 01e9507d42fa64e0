# scan enable in the shift mode
# An ICG whose SE pin is held at 1 passes no clock edge in the timer, so the shift mode's case value on scan_en
# would leave every register behind a lane clock gate unclocked. The value is moved to the flip-flops' SE pins,
# and the clock gates' test enable is left free, which times the gated lanes as the tester clocks them.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  if {[llength $pins] == 0} { utl::error FLW 60 "no scan flip-flops found for the shift mode" }
  set_case_analysis 1 $pins
  return [llength $pins]
}
