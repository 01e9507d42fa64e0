set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# One corner a session, because with several loaded the fast view takes the slow clock-to-output times.
set flow_corners [list $corner]
source $flow_dir/setup.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1

# The port driving cells are left out, since the timing model would otherwise count the clock port's driver
# into every arc.
set handle [open $::env(SDC_FILE) r]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $handle] {}]
close $handle
set handle [open $view_dir/model_$corner.sdc w]
puts $handle $constraints
close $handle
read_constraints $view_dir/model_$corner.sdc
read_spef $build_dir/final.spef
write_timing_model -library_name wde_$corner $view_dir/wde_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/wde.lef
  write_verilog $view_dir/wde.v
  file copy -force $build_dir/final.spef $view_dir/wde.spef
  file copy -force $build_dir/final.gds $view_dir/wde.gds
  file copy -force $::env(SDC_FILE) $view_dir/wde_func.sdc
}
