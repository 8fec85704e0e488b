# PFL top constraints

# Pick the mode
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "SIGNOFF_MODE is '$SIGNOFF_MODE', not func or shift"
}

# Load the clock arrival helper
# Port budgets follow the clock tree only through this helper. A timer that cannot read it
# would time the ports from the clock edge instead, so it stops here.
set helper [expr {[info exists ::env(SIGNOFF_SDC_HELPER)] ? $::env(SIGNOFF_SDC_HELPER) : "/opt/signoff/sdc.tcl"}]
if {![file readable $helper]} {
  puts "Error: clock arrival helper $helper is not readable, so the port budgets cannot follow the clock tree"
  error "clock arrival helper $helper is not readable"
}
source $helper
if {[llength [info commands at_mean_arrival]] == 0} {
  puts "Error: clock arrival helper $helper defines no at_mean_arrival"
  error "clock arrival helper $helper defines no at_mean_arrival"
}

# Core and APB clocks
set core_period [expr {$SIGNOFF_MODE eq "func" ? 680 : 10000}]
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test pins
if {$SIGNOFF_MODE eq "func"} {
  # Functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode holds every scan flop on its scan input, and test mode takes both resets from their pins
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Views for the level above are written with PFL_VIEWS set, because a driver on a clock port would be
# counted into every arc of the timing view.
if {[info exists ::env(PFL_VIEWS)] && $::env(PFL_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
if {$SIGNOFF_MODE eq "func"} {
  set stream_budget 270
  set cand_budget 310
} else {
  set stream_budget [expr {$core_period / 2}]
  set cand_budget [expr {$core_period / 2}]
}

# Element streams
set streams [get_ports {trk_valid trk_first trk_last trk_tag[*] trk_data[*] calo_valid calo_first calo_last calo_tag[*] calo_data[*]}]
set_input_delay {*}$core -max $stream_budget $streams
set_input_delay {*}$core -min 0 $streams

# Candidate stream
set cand [get_ports {cand_valid cand_first cand_last cand_error cand_region[*] cand_data[*]}]
set_output_delay {*}$core -max $cand_budget $cand
set_output_delay {*}$core -min 0 $cand

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -max [expr {$apb_period / 2}] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max [expr {$apb_period / 2}] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan chains 0 to 15 on clk
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Scan chain 16 on pclk
set_input_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Resets
if {$SIGNOFF_MODE eq "func"} {
  # Both resets arrive untimed and enter two-stage synchronizers, so they get a bound and no hold check
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
} else {
  # In test mode the pins are the resets, timed like any other port
  set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]

  # presetn also holds the core's request synchronizers clear, through their own reset synchronizer that test
  # mode bypasses. The tester drives it on pclk, and both clocks run at 10 ns in shift, so one shift period bounds
  # it into clk in place of the core-period bound on crossings below.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
}

# Crossings between clk and pclk
# Each path ends at a synchronizer's first stage or at data held while a synchronized level qualifies it: the
# applied configuration, held while the apply request is up, and the snapshot registers, which change only while
# the APB block refuses counter reads. One core period bounds every such path, so held data settles before its
# level leaves the first stage. In releases 1.2 and 1.3 a core reset also clears the snapshot registers, and
# the APB block learns of it only through its synchronizer. Hold between the unrelated clocks is not checked. In shift mode
# no chain crosses (chain 16 holds only pclk flops), so the same bound stands there.
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
