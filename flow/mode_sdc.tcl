# Constraints of a finished level in one mode

source flow/common.tcl

set mode $::env(PFL_MODE)
set stage 6_final
set ::clock_tree_built 1

# Read the layout and its extracted wires, so that the port delays count from the routed tree
read_libraries
read_db [stage_file $stage odb]
read_spef [stage_file $stage spef]
read_constraints $mode

set views_dir [file join $build_dir views]
file mkdir $views_dir
write_sdc -no_timestamp [file join $views_dir ${level}_$mode.sdc]
report_run sdc_$mode
