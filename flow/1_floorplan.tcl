# Floorplan stage

source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $::env(PFL_NETLIST)
link_design $level
apply_tool_settings
read_constraints

# Size the outline, place macros and pins
source [file join flow floorplan $level.tcl]

# Add taps, keeping rows clear of the macro halos
set tap_master TAPCELL_ASAP7_75t_[lindex $cell_flavors 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops, which are stitched into chains after the first placement
swap_scan_flops

report_design_area
save_stage 1_floorplan
report_run 1_floorplan
