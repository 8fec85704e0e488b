# Flat timing of pfl_top with its tiles

set script_tag flat
source scripts/inputs.tcl

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set tile_netlist [need_file [setting FLAT_TILE_NETLIST]]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set tile_spef [need_file [setting FLAT_TILE_SPEF]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set sdc [need_file [setting FLAT_SDC]]
set tree_built [setting FLAT_TREE_BUILT]
file mkdir $out
set prefix [file join $out ${mode}_$corner]
set started [clock seconds]
puts "flat: $mode at $corner"

# Read the cells at this corner and the SRAM's only view
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavor {LVT RVT SLVT} {
  foreach lib [lsort [glob [file join $nldm asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]]] {
    read_liberty $lib
  }
}
read_liberty [need_file [file join $nldm fakeregfile_128x64.lib]]

# Link the top with the tile's own netlist under every tile instance
read_verilog $tile_netlist
read_verilog $top_netlist
link_design pfl_top
set tiles [get_cells * -filter "ref_name == pfl_tile"]
set srams [get_cells * -filter "ref_name == fakeregfile_128x64"]
puts "flat: [llength $tiles] tile instances and [llength $srams] SRAMs"
if {[llength $tiles] != 8} {
  puts "flat: ERROR expected 8 tile instances"
  exit 2
}

# Parasitics of the top, then of each tile at its instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Constraints of the top in this mode
# With the tiles flat, the port budgets count from the register nearest the mean arrival over all
# registers, the tiles' included, where the top's own sign-off counts only the top's registers.
set ::env(SIGNOFF_MODE) $mode
set SIGNOFF_MODE $mode
set ::clock_tree_built $tree_built
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Nets without parasitics
source scripts/annotation.tcl
if {[catch {unannotated_nets} result]} {
  puts "flat: ERROR $result"
  exit 2
}
lassign $result annotation listed missing
set annotation_file [open $prefix.annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
puts "flat: parasitics: $listed drivers listed as unannotated, [llength $missing] nets without wire parasitics"

# Slack between registers, SRAMs included, which is what the levels' own runs cannot see
# Port paths are timed too but only reported: with the tiles flat, their budgets count from another
# reference register than in the top's own sign-off, which judges them.
proc register_slack {delay} {
  set from [all_registers -clock_pins]
  set to [all_registers -data_pins]
  set worst ""
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  if {$worst eq ""} {
    puts "flat: ERROR no $delay path between registers"
    exit 2
  }
  return [list $worst $total]
}

lassign [register_slack max] setup_wns setup_tns
lassign [register_slack min] hold_wns hold_tns
set all_setup_wns [sta::worst_slack -max]
set all_hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup_registers.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min \
  -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold_registers.txt

# Clock arrival at the tiles' port registers, the SRAM clock pins and the top's own registers
proc arrival_line {out group owner pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $group $owner [get_full_name $pin] $early $late]
}

proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

if {$mode eq "func"} {
  set arrivals [open $prefix.arrivals.tsv w]
  puts $arrivals "# group\towner\tpin\tearly_ps\tlate_ps"
  set tile_ports {
    track     rclk {trk_rd_en trk_rd_addr* trk_rd_data*}
    calo      rclk {calo_rd_en calo_rd_addr* calo_rd_data*}
    output    wclk {out_wr_en out_wr_addr* out_wr_data*}
    handshake {}   {region_* record_* cfg_* rst_n event_parity_error}
  }
  set tile_registers 0
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    foreach {group sram_clock patterns} $tile_ports {
      set clock_pins {}
      set paired {}
      foreach pin [get_pins -of_objects $tile] {
        set port [get_name $pin]
        set wanted 0
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set wanted 1
          }
        }
        if {!$wanted} {
          continue
        }

        # Find the registers inside the tile behind the port, and the SRAMs outside it
        # A tile input can share its net with other tiles, so only this tile's registers are kept.
        if {[get_property $pin direction] eq "input"} {
          set inside [get_fanout -from $pin -endpoints_only -flat]
          set outside [get_fanin -to $pin -startpoints_only -flat]
        } else {
          set inside [get_fanin -to $pin -startpoints_only -flat]
          set outside [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $inside {
          set clock_pin [clock_pin_of $end]
          if {$clock_pin ne "" && [string first $tile_name/ [get_full_name $clock_pin]] == 0} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
          }
        }
        if {$sram_clock ne ""} {
          foreach end $outside {
            if {[$end is_top_level_port]} {
              continue
            }
            set cell [get_cells -of_objects $end]
            if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
              dict set paired [get_full_name $cell] $cell
            }
          }
        }
      }
      foreach clock_pin [dict values $clock_pins] {
        arrival_line $arrivals tile_$group $tile_name $clock_pin
        incr tile_registers
      }
      foreach sram [dict values $paired] {
        foreach pin [get_pins -of_objects $sram] {
          if {[get_name $pin] eq $sram_clock} {
            arrival_line $arrivals sram_$group $tile_name $pin
          }
        }
      }
    }
  }
  foreach clock_pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $clock_pin]
    if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    arrival_line $arrivals top_register top $clock_pin
  }
  close $arrivals
  puts "flat: clock arrivals at $tile_registers tile port registers written to $prefix.arrivals.tsv"
}

# Summary for the driver
set summary [open $prefix.summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.2f" $setup_wns]
puts $summary [format "setup_tns_ps %.2f" $setup_tns]
puts $summary [format "hold_wns_ps %.2f" $hold_wns]
puts $summary [format "hold_tns_ps %.2f" $hold_tns]
puts $summary [format "all_setup_wns_ps %.2f" $all_setup_wns]
puts $summary [format "all_hold_wns_ps %.2f" $all_hold_wns]
puts $summary "unannotated_nets [llength $missing]"
foreach net [lrange $missing 0 19] {
  puts $summary "unannotated $net"
}
puts $summary "seconds [expr {[clock seconds] - $started}]"
close $summary
puts [format "flat: %s %s between registers setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "flat: %s %s all paths with ports setup WNS %.1f ps, hold WNS %.1f ps" \
  $mode $corner $all_setup_wns $all_hold_wns]
