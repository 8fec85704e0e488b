# Register loop report

source flow/common.tcl

open_stage 6_final SS
read_spef [stage_file 6_final spef]
read_constraints

# Worst setup path of each half of each named loop
if {![info exists register_loops]} {
  error "loops: $level has no register_loops setting"
}
foreach {loop from_pattern to_pattern} $register_loops {
  set from [get_cells $from_pattern]
  set to [get_cells $to_pattern]
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "loops: $loop matches [llength $from] start and [llength $to] end registers"
  }
  puts "loops: $loop from [llength $from] to [llength $to] registers"
  report_checks -path_delay max -from $from -to $to -group_path_count 1 -format json \
    > [file join $report_dir 6_final.loop_$loop.json]
  report_checks -path_delay max -from $from -to $to -fields {input_pins slew cap fanout} -digits 1 \
    > [file join $report_dir 6_final.loop_$loop.txt]
}
report_run loops
