# Routing stage, global then detailed

source flow/common.tcl
source flow/scan.tcl

# Route every net on gcells with a fresh congestion report. The router writes the report only where
# it finds congestion, so an empty one means none.
proc route_all_nets {congestion_file} {
  file delete -force $congestion_file
  global_route -verbose -congestion_report_file $congestion_file
  if {![file exists $congestion_file]} {
    close [open $congestion_file w]
  }
}

set step [expr {[info exists ::env(PFL_ROUTE_STEP)] ? $::env(PFL_ROUTE_STEP) : "global"}]

if {$step eq "global"} {
  open_stage 4_cts $repair_corners
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use

  # Block the layer above each macro's pins over the macro, where settings name one. The SRAMs'
  # M4 pins are tiny and lie between the macro's own M4 supply and obstruction shapes, so a via
  # dropped onto one shorts them; the router then reaches the pins from the side on M4.
  set block [ord::get_db_block]
  dict for {master layer_name} $macro_access_blocks {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach inst [find_instances $master] {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "grt: $layer_name blocked over [llength [find_instances $master]] $master"
  }

  # Route on gcells, with capacity held back on each layer for pin access and vias
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # Route every net
  set congestion_file [file join $report_dir 5_1_grt.congestion.rpt]
  route_all_nets $congestion_file

  # Judge the routes by timing on their wires, then mend what they broke and update the routes
  estimate_parasitics -global_routing
  read_constraints
  puts [format "grt: before repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental
  repair_design_with_scan
  repair_timing -setup -setup_margin $setup_margin
  buffer_bare_inputs
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental

  # Route every net again on the repaired netlist. The incremental update reroutes only what repair
  # touched and keeps the overflow of the first routes; on the top a full route left 35 gcell edges
  # over capacity where the incremental one left 58.
  route_all_nets $congestion_file

  # Check the antenna rules on the routes, and repair where a diode is given
  set antenna_count [check_antennas -report_file [file join $report_dir 5_1_grt.antenna.txt]]
  if {$antenna_count > 0 && $antenna_diode ne ""} {
    repair_antennas $antenna_diode
    set antenna_count [check_antennas -report_file [file join $report_dir 5_1_grt.antenna.txt]]
  }
  puts "grt: $antenna_count antenna violations"

  estimate_parasitics -global_routing
  read_constraints
  report_timing 5_1_grt 10
  report_wire_length -summary -global_route > [file join $report_dir 5_1_grt.wire_length.txt]
  report_cells 5_1_grt
  save_stage 5_1_grt
  report_run 5_1_grt
  exit
}

open_stage 5_1_grt $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every row before the wires: decap cells have M1 shapes that could break spacing to wires
# laid before them, and fill cells take the gaps too narrow for a decap cell
filler_placement $fill_cells
global_connect

# Route on the tracks from the saved global routes, then count what is left
set drc_file [file join $report_dir 5_2_route.drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
report_route 5_2_route $drc_file
save_stage 5_2_route
report_wire_length -summary -detailed_route > [file join $report_dir 5_2_route.wire_length.txt]
report_run 5_2_route
