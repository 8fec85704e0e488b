# Placement stage

source flow/common.tcl
source flow/scan.tcl
source flow/guides.tcl

open_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Aim the placer a little above the utilization of the free rows after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [instance_area $inst]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    set dx [expr {min([$box xMax], [$keep_out xMax]) - max([$box xMin], [$keep_out xMin])}]
    set dy [expr {min([$box yMax], [$keep_out yMax]) - max([$box yMin], [$keep_out yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - [microns $dx] * [microns $dy]}]
    }
  }
}
set utilization [expr {$cell_area / $row_area}]
set density [expr {min(0.95, $utilization + $density_margin)}]
puts [format "place: utilization %.3f, target density %.3f" $utilization $density]

# Give every tied input its own tie cell beside it
repair_tie_fanout

# First placement, to order the scan chains by location
if {[seed_unit_guides $placement_guides] || ([info exists unit_seeds] && [seed_units_at_pairs $unit_seeds] > 0)} {
  global_placement -density $density -skip_initial_place
} else {
  global_placement -density $density
}
stitch_scan_chains

# Trunks of the test ports, on the first places of their loads
if {[info exists test_trunk_ports]} {
  foreach port $test_trunk_ports {
    build_test_trunk $port
  }
}

# Buffer the ports, then place again for timing
buffer_ports -inputs -outputs
global_placement -timing_driven -density $density -skip_initial_place {*}$placement_options

# Repair slew and load, the scan enable included, which the functional constraints
# hold constant and the repair would else leave with all its loads
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing 3_place 10
report_cells 3_place
report_design_area
save_stage 3_place
report_run 3_place
