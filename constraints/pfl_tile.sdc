# PFL tile constraints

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

# Core clock
set period [expr {$SIGNOFF_MODE eq "func" ? 680 : 10000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins
if {$SIGNOFF_MODE eq "func"} {
  # Functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode holds every scan flop on its scan input, with test mode on
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Views for the top are written with PFL_VIEWS set, because a driver on clk would be counted into every arc.
if {[info exists ::env(PFL_VIEWS)] && $::env(PFL_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set half [expr {$period / 2}]

if {$SIGNOFF_MODE eq "shift"} {
  # Every port at half the shift period
  set_input_delay {*}$core -max $half [all_inputs -no_clocks]
  set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$core -max $half [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]
} else {
  # Scan and test ports at half the period
  set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
  set_input_delay {*}$core -max $half $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max $half [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

  # Port budgets at 680 ps
  # Every other port is a boundary flop, so the tile needs about 130 ps of a cycle at a port and the top gets the rest.
  # A budget is the time outside the tile, from the mean clock arrival, with 20 ps of setup uncertainty on top.
  #
  #   element and output buffer requests, tile flop to SRAM pin:
  #     top wire, at most 60 um with one repeater       40
  #     hold buffers ahead of the SRAM's 50 ps hold      60
  #     SRAM setup, 50 ps plus 10% derate               55
  #     skew between tile flops and SRAM clock pin      30
  #     output budget                                  185, taken as 200
  #   element read data, SRAM to tile flop:
  #     SRAM clock to output, 218 ps plus 10% derate   240
  #     top wire, at most 60 um                         30
  #     skew                                            30
  #     input budget                                   300
  #   handshakes, configuration and reset, a top flop at most one column (about 150 um) away:
  #     flop clock to output, derated                   60
  #     wire with three repeaters                      110
  #     skew                                            30
  #     input budget                                   200, taken as 250 (outputs alike)

  # Element buffer read data
  set read_data [get_ports {trk_rd_data[*] calo_rd_data[*]}]
  set_input_delay {*}$core -max 300 $read_data
  set_input_delay {*}$core -min 0 $read_data

  # Element and output buffer requests
  set requests [get_ports {trk_rd_en trk_rd_addr[*] calo_rd_en calo_rd_addr[*] out_wr_en out_wr_addr[*] out_wr_data[*]}]
  set_output_delay {*}$core -max 200 $requests
  set_output_delay {*}$core -min 0 $requests

  # Region handshake with the feeder
  set feeder_in [get_ports {region_valid region_slot[*] region_tag[*] region_trk_words[*] region_calo_words[*] region_truncated}]
  set_input_delay {*}$core -max 250 $feeder_in
  set_input_delay {*}$core -min 0 $feeder_in
  set feeder_out [get_ports {region_release region_release_slot[*]}]
  set_output_delay {*}$core -max 250 $feeder_out
  set_output_delay {*}$core -min 0 $feeder_out

  # Record handshake with the drain
  set_input_delay {*}$core -max 250 [get_ports record_release]
  set_input_delay {*}$core -min 0 [get_ports record_release]
  set drain_out [get_ports {record_valid record_slot[*] record_words[*] event_parity_error}]
  set_output_delay {*}$core -max 250 $drain_out
  set_output_delay {*}$core -min 0 $drain_out

  # Configuration and reset from the core
  set core_in [get_ports {cfg_* rst_n}]
  set_input_delay {*}$core -max 250 $core_in
  set_input_delay {*}$core -min 0 $core_in
}
