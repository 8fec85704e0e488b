# Repairs on the routed layout

source flow/common.tcl
source flow/scan.tcl

# Master and place of every cell but fill, with the nets on its pins
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Nets of every cell that was added, removed, resized, moved or joined to other nets
proc touched_nets {before after} {
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
      if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] {
          dict set touched $net 1
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

open_stage 5_2_route $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Time the routed wires
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef [stage_file 5_2_route spef]
read_spef [stage_file 5_2_route spef]
read_constraints
puts [format "eco: before repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Take the fill out, so that new and larger cells find room
remove_fillers
set before [cell_states]

# Mend setup, then hold, in the functional mode on the routed wires
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
buffer_bare_inputs
repair_hold $eco_hold_margin
detailed_placement

# Drop the wires of every touched net, so that the router lays them again
set touched [touched_nets $before [cell_states]]
set block [ord::get_db_block]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental

# Fill again before the wires, then route what was dropped
filler_placement $fill_cells
global_connect
set drc_file [file join $report_dir 5_3_eco.drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
report_route 5_3_eco $drc_file
save_stage 5_3_eco
report_run 5_3_eco
