# Hold of the scan chains

source flow/common.tcl
source flow/scan.tcl

# Open the stage with the shift constraints alone, which time the resets and scan inputs at the ports.
# The functional constraints leave the resets without a hold check, so these get their own session.
set stage $::env(PFL_STAGE)
open_stage $stage $repair_corners shift
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_constraints shift

# Hold the scan flops on their scan inputs at their own enable pins. The clock gates' enables stay
# free, since a clock gate whose enable is held at 1 passes no edge in the timer and would leave
# its registers untimed.
unset_case_analysis [get_ports $scan_enable_port]
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend enables [get_pins "[$inst getName]/SE"]
  }
}
set_case_analysis 1 $enables
puts [format "scan: before repair hold %.1f ps" [sta::worst_slack -min]]

# Repair hold, and update the routes of a routed stage. Nothing else is repaired here, since at the
# shift period every path has slack that the functional mode lacks.
if {$stage eq "5_1_grt"} {
  global_route -start_incremental
}
repair_hold $scan_hold_margin
detailed_placement
if {$stage eq "5_1_grt"} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_placement -verbose

foreach corner $loaded_corners {
  puts [format "scan: %s hold %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
report_cells ${stage}_scan
save_stage $stage
report_run ${stage}_scan
