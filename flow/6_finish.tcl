# Finishing stage

source flow/common.tcl

set routed_stage [expr {[info exists ::env(PFL_ROUTED_STAGE)] ? $::env(PFL_ROUTED_STAGE) : "5_2_route"}]
open_stage $routed_stage $repair_corners

# Fill what the routing stage left open, and join every new supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the layout before extraction, which drops the router's patches
save_stage 6_final
write_sdc [stage_file 6_final sdc]

# Extract the wires and time them at each corner
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef [stage_file 6_final spef]
read_spef [stage_file 6_final spef]
read_constraints
report_parasitic_annotation

# Report timing, clocks, cells and wires
report_timing 6_final 20
report_clock_skew -digits 1 > [file join $report_dir 6_final.skew.txt]
foreach corner $loaded_corners {
  report_clock_latency -corner $corner -digits 1 >> [file join $report_dir 6_final.skew.txt]
  report_clock_skew -corner $corner -digits 1 >> [file join $report_dir 6_final.skew.txt]
}
report_cells 6_final
report_wire_length -summary -detailed_route > [file join $report_dir 6_final.wire_length.txt]

# Figures for the run record and the route check, one per line
set route_report [file join $report_dir $routed_stage.route.txt]
if {![file exists $route_report]} {
  error "finish: no route report $route_report"
}
set in [open $route_report]
regexp -line {^router_violations (\d+)} [read $in] -> router_violations
close $in
set figures [list \
  stage $routed_stage \
  router_violations $router_violations \
  unrouted_nets [llength [unrouted_nets]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max -corner SS]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max -corner SS]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min -corner FF]] \
  hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner FF]]]
foreach corner $loaded_corners {
  lappend figures setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
  lappend figures hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
}
set out [open [file join $report_dir 6_final.figures.txt] w]
foreach {name value} $figures {
  puts $out "$name $value"
}
close $out
puts "finish: [join $figures { }]"
report_run 6_final
