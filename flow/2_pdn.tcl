# Power grid stage

source flow/common.tcl

open_stage 1_floorplan
source [file join flow pdn $level.tcl]
pdngen

# Level's own edits of the generated grid
if {[llength [info procs edit_grid]]} {
  edit_grid
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Feed points under each bump, for the drop analysis at sign-off
if {[info exists bump_pitch]} {
  write_bump_sources [file join $build_dir bumps.toml]
}

save_stage 2_pdn
report_run 2_pdn
