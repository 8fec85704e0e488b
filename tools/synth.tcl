# PFL synthesis

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

lassign $argv level out filelist tile_lib
if {$level ni {pfl_tile pfl_top}} {
  error "usage: tools/synth.tcl pfl_tile|pfl_top OUT_FOLDER FILE_LIST \[TILE_SLOW_LIB\]"
}
file mkdir $out
set reports $out/reports
file mkdir $reports
puts "synth: $level into $out"

set_thread_count [setting THREADS 8]

# Read the slow libraries
# LVT comes first, since the first library sets the units. RVT saves leakage and SLVT gives speed. The SRAM comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "pfl_top"} {
  if {$tile_lib ne ""} {
    lappend libs $tile_lib
  }
  lappend libs $nldm/fakeregfile_128x64.lib
}
read_liberty {*}$libs

# Bar cells
# The platform bars the smallest drives and the scan flops, which the flow swaps in itself.
# Flops without a scan twin of the same pins, and latches, are barred too, so that the flow can swap every flop.
# Flops come in LVT alone, the base flavour, and logic takes any of the three.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
lappend barred DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
set_dont_use $barred

# Read the cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "pfl_top"} {
  read_lef $platform/lef/fakeregfile_128x64.lef
}
flow_source $platform/setRC.tcl

# Read the RTL
set in [open $filelist]
set files [split [string trim [read $in]] "\n"]
close $in
set options [list -top $level -ignore_assertions -define PFL_NUM_TRACKS=[setting NUM_TRACKS 14]]
if {$level eq "pfl_top"} {
  lappend options -blackbox pfl_tile
}
read_rtl {*}$options {*}$files

# Keep registers as written
# Equivalence and the sign-off's register comparison pair registers by name, so none is merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Flat by default: registers keep their module path in their names, which placement guides can use.
set_flatten_separator .
switch [setting SYNTH_HIERARCHY flat] {
  flat {}
  across { set_keep_hierarchy -all -across }
  kept { set_keep_hierarchy -all -in_place }
  default { error "SYNTH_HIERARCHY is flat, across or kept" }
}

# Tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Constraints in functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Time the resets as plain inputs
# The sign-off bounds rst_n and presetn as untimed inputs. Synthesis would then build each test-mode bypass
# with a consensus term that keeps rst_n wired to the core reset registers, though case analysis holds test mode off.
if {$level eq "pfl_top"} {
  unset_path_exceptions -from [get_ports {rst_n presetn}]
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
}

# Count port budgets from the registers' clock edge
# The sign-off times ports from the mean clock arrival at the registers, so the tree's depth must not count here.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates
set gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesize, keeping the inner stages that guide the equivalence proof
file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Reports
report_results > $reports/synth_results.txt
report_results
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_check_types > $reports/synth_checks.txt
report_self_check > $reports/synth_self_check.txt

# Threshold mix
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set mix [open $reports/synth_vt.txt w]
foreach vt {L R SL} {
  set share [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}]
  puts $mix [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] $share]
  puts [format "synth: %-3s cells %7d (%4.1f%%)" $vt [dict get $counts $vt] $share]
}
puts $mix [format "%-3s %7d" other [dict get $counts other]]
close $mix

# Netlist and register record
write_netlist -flat $out/1_synth.v
write_register_record $reports/synth_registers.tsv
puts "synth: wrote $out/1_synth.v"
