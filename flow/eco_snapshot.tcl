# Snapshot hold ECO on the routed top

source flow/common.tcl

set step [expr {[info exists ::env(PFL_ECO_STEP)] ? $::env(PFL_ECO_STEP) : "place"}]
set state_dir [file join $build_dir eco]
file mkdir $state_dir
set eco_prefix eco_snapshot_

# Master, place, status and pin nets of every cell but fill
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $states
}

# Length and checksum of each routed net's wire
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set count [$wire length]
    set data {}
    for {set index 0} {$index < $count} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] [list $count [zlib crc32 $data]]
  }
  return $signatures
}

# Pins of each net, from cell states
proc net_pins {states} {
  set nets {}
  dict for {name state} $states {
    foreach {pin net} [lindex $state 4] {
      dict lappend nets $net $name/$pin
    }
  }
  return $nets
}

# Nets that gained or lost a pin, or hold a cell that changed master or place
proc touched_nets {before after} {
  set touched {}
  set pins_before [net_pins $before]
  set pins_after [net_pins $after]
  dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] || [lsort [dict get $pins_before $net]] ne [lsort $pins]} {
      dict set touched $net 1
    }
  }
  dict for {net pins} $pins_before {
    if {![dict exists $pins_after $net]} {
      dict set touched $net 1
    }
  }
  dict for {name state} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      foreach {pin net} [lindex $state 4] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

proc save_value {name value} {
  set out [open [file join $::state_dir $name.tcl] w]
  puts $out $value
  close $out
}

proc load_value {name} {
  set in [open [file join $::state_dir $name.tcl]]
  set value [string trimright [read $in] \n]
  close $in
  return $value
}

proc write_report {name lines} {
  set out [open [file join $::report_dir $name] w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "eco: $line"
  }
}

# A logic cell that the sweep may take out: no register, clock gate, tie cell, block or physical cell
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch] &&
                [$inst getFirstOutput] ne "NULL"}]
}

proc has_loads {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Worst setup and hold slack of the changed registers' data pins, and of the design, at each corner
proc slack_lines {registers} {
  set pins [get_pins [lmap register $registers {string cat [$register getName] /D}]]
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set lines [list [format "changed registers: setup %.1f ps, hold %.1f ps" $setup $hold]]
  foreach corner $::loaded_corners {
    lappend lines [format "design at %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $lines
}

# Read a stage of this ECO, or the start, with the flow's libraries, constraints and routing settings
proc open_eco_stage {path} {
  set ::clock_tree_built 1
  read_libraries $::repair_corners
  read_db $path
  apply_tool_settings
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
  foreach {layers adjustment} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# Note the origin of the cells that a repair added
proc mark_new_cells {origin} {
  upvar #0 new_cells new_cells start_status start_status
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name] && ![dict exists $new_cells $name]} {
      dict set new_cells $name $origin
    }
  }
}

# Gcell edges over capacity that the last global route marked
proc congested_edges {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  return [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}

proc changed_registers {} {
  set registers {}
  foreach name [load_value changed_registers] {
    lappend registers [[ord::get_db_block] findInst $name]
  }
  return $registers
}

# Net on a pin of a start cell
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "eco: no net on $inst_name/$pin in the start"
  }
  return [[$inst findITerm $pin] getNet]
}

# Cells whose inputs include each of the nets
proc common_loads {nets} {
  set counts {}
  foreach net $nets {
    set seen {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        dict incr counts [$inst getName]
      }
    }
  }
  set cells {}
  dict for {name count} $counts {
    if {$count == [llength $nets]} {
      lappend cells [[ord::get_db_block] findInst $name]
    }
  }
  return $cells
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

if {$step eq "place"} {
  open_eco_stage $::env(PFL_ECO_START)
  set block [ord::get_db_block]

  # Keep the start's cells, wires and global route markers for the later checks
  set start [cell_states]
  save_value start_cells $start
  save_value start_wires [wire_signatures]
  set start_nets {}
  foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
  }
  save_value start_overflow [congested_edges]

  # Core side: the snapshot registers, their clock gate, and the flops that the new enable reads. Each
  # flop's QN is the inverse of its register.
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core_counters\.snapshot\\?\[\d+\\?\]\$_DFF_P_$} [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 112} {
    error "eco: [llength $registers] snapshot registers in the start, expected 112"
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  save_value changed_registers [lmap register $registers {$register getName}]
  set core_reset [pin_net {core_rst_n_pipe$_DFF_P_} QN]
  set snapshot_request_n [pin_net {u_core_counters.u_req_sync.stage2_reg$_DFF_P_} QN]
  set snapshot_ack_n [pin_net {u_core_counters.snapshot_ack$_DFF_P_} QN]
  set apply_request_n [pin_net {u_core_config.u_req_sync.stage2_reg$_DFF_P_} QN]
  set apply_ack_n [pin_net {u_core_config.apply_ack$_DFF_P_} QN]
  set reset_values_n [pin_net {u_core_config.reset_values$_DFFE_PP_} QN]
  set gate [$block findInst u_core_counters.u_snapshot_gate.u_icg]
  if {$gate eq "NULL"} {
    error "eco: no snapshot clock gate in the start"
  }
  set old_enable [[$gate findITerm ENA] getNet]

  # APB side: the cell that ANDs the inverted reset-configuration and core-reset levels with the
  # inverted snapshot-busy term drives the inverted counters_hidden of the start
  set reset_values_sync_n [pin_net {u_apb.u_reset_values_sync.stage2_reg$_DFF_P_} QN]
  set core_reset_sync_n [pin_net {u_apb.u_core_reset_sync.stage2_reg$_DFF_P_} QN]
  set apb_apply_request_n [pin_net {u_apb.apply_req$_DFFE_PP_} QN]
  set apb_apply_ack_n [pin_net {u_apb.u_apply_ack_sync.stage2_reg$_DFF_P_} QN]
  set snapshot_busy_n [lsort [list [[pin_net {u_apb.snapshot_req$_DFFE_PP_} QN] getName] \
    [[pin_net {u_apb.u_snapshot_ack_sync.stage2_reg$_DFF_P_} QN] getName]]]
  set hidden_cells {}
  foreach inst [common_loads [list $reset_values_sync_n $core_reset_sync_n]] {
    if {[llength [input_nets $inst]] != 3 || ![string match AND3* [[$inst getMaster] getName]]} {
      continue
    }
    foreach net_name [input_nets $inst] {
      set net [$block findNet $net_name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]] &&
            [input_nets [$iterm getInst]] eq $snapshot_busy_n} {
          lappend hidden_cells $inst
        }
      }
    }
  }
  if {[llength $hidden_cells] != 1} {
    error "eco: [llength $hidden_cells] cells match the start's counters_hidden term, expected 1"
  }
  set old_visible [[[lindex $hidden_cells 0] getFirstOutput] getNet]
  puts "eco: counter reads are allowed on [$old_visible getName], driven by [[lindex $hidden_cells 0] getName]"

  # Time the start on its extracted wires, then on its global routes
  read_spef $::env(PFL_ECO_START_SPEF)
  read_constraints
  set start_lines [concat {"extracted wires:"} [slack_lines $registers]]
  set new_path_margin [expr {max($setup_margin, [sta::worst_slack -max -corner SS])}]
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_constraints
  lappend start_lines "global routes:" {*}[slack_lines $registers]
  write_report 7_0_start.slack.txt $start_lines
  save_value start_grt_slack [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

  # Take the fill out and lock every cell, so that only new cells move
  remove_fillers
  set start_status {}
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
  }

  # Add a cell at the mean of the pins it joins, with its pins on the given nets. A cell and the net it drives
  # must not share a name, or the netlist does not read back.
  set new_cells {}
  proc add_cell {name master_name connections near} {
    upvar #0 block block eco_prefix eco_prefix new_cells new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${eco_prefix}u_$name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    lassign [mean_point [lmap other $near {center $other}]] x y
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set new_cells [$inst getName] edit
    return $inst
  }
  proc new_net {name} {
    upvar #0 block block eco_prefix eco_prefix
    return [odb::dbNet_create $block ${eco_prefix}$name]
  }
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "eco: net [$net getName] has no driving cell"
  }
  set changed_pins {}

  # The take: snapshot request synchronized, no acknowledge yet, core out of reset
  set take_request [new_net take_request]
  set take [new_net take]
  set near_take [list $gate [driver_of $snapshot_request_n] [driver_of $snapshot_ack_n]]
  add_cell take_request NOR2x1_ASAP7_75t_R [list A $snapshot_request_n B $core_reset Y $take_request] $near_take
  add_cell take AND2x2_ASAP7_75t_R [list A $take_request B $snapshot_ack_n Y $take] $near_take

  # The restore: an apply loads while the reset configuration is in place
  set restore_load [new_net restore_load]
  set restore [new_net restore]
  set near_restore [list $gate [driver_of $apply_request_n] [driver_of $apply_ack_n] [driver_of $reset_values_n]]
  add_cell restore_load NOR3x1_ASAP7_75t_R \
    [list A $apply_request_n B $core_reset C $reset_values_n Y $restore_load] $near_restore
  add_cell restore AND2x2_ASAP7_75t_R [list A $restore_load B $apply_ack_n Y $restore] $near_restore

  # The snapshot clock gate opens for either
  set enable [new_net enable]
  add_cell enable OR2x2_ASAP7_75t_R [list A $take B $restore Y $enable] [list $gate]
  [$gate findITerm ENA] disconnect
  [$gate findITerm ENA] connect $enable
  lappend changed_pins [$gate getName] ENA

  # Each snapshot register loads the old data, which is 0 in reset, only on a take
  set index 0
  foreach register $registers {
    set old_data [[$register findITerm D] getNet]
    set data [new_net data_$index]
    add_cell data_$index AND2x2_ASAP7_75t_R [list A $old_data B $take Y $data] \
      [list $register $register [driver_of $old_data]]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $data
    lappend changed_pins [$register getName] D
    incr index
  }

  # Counter reads also wait while an apply is busy
  set visible [new_net counters_visible]
  set visible_loads {}
  foreach iterm [$old_visible getITerms] {
    if {[$iterm isInputSignal]} {
      lappend visible_loads $iterm
    }
  }
  add_cell counters_visible AND3x1_ASAP7_75t_R \
    [list A $old_visible B $apb_apply_request_n C $apb_apply_ack_n Y $visible] \
    [concat [lmap iterm $visible_loads {$iterm getInst}] [list [driver_of $old_visible]]]
  foreach iterm $visible_loads {
    $iterm disconnect
    $iterm connect $visible
    lappend changed_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  save_value changed_pins $changed_pins

  # Take out the old enable logic, which drives nothing now
  set removed {}
  set pending [list $old_enable]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[catch {$net getName}] || [has_loads $net]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![removable $driver]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    dict set removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
    lappend pending {*}$inputs
  }
  save_value removed_cells $removed
  puts "eco: [dict size $new_cells] cells added, [dict size $removed] taken out"
  # Legalize the new cells in free sites near their estimates, every start cell locked
  set estimates {}
  dict for {name origin} $new_cells {
    dict set estimates $name [center [$block findInst $name]]
  }
  global_connect
  detailed_placement

  # Repair the new nets alone: every start cell and net is left as it is, but for the changed registers,
  # whose data pins new hold cells must reach
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [lsearch -exact $registers $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }

  # Route the new and changed nets on gcells, and time them there
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_constraints
  write_report 7_1_eco_place.before_repair.txt [concat [slack_lines $registers] \
    [list [format "setup margin of the repair: %.1f ps" $new_path_margin]]]
  repair_design
  mark_new_cells design_repair
  repair_timing -setup -setup_margin $new_path_margin
  mark_new_cells setup_repair
  repair_hold $hold_margin
  mark_new_cells hold_repair
  detailed_placement

  # Give the start cells and nets their status back
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      lassign [dict get $start_status [$inst getName]] status dont_touch
      $inst setPlacementStatus $status
      $inst setDoNotTouch $dont_touch
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch [dict get $start_nets [$net getName]]
    }
  }
  global_connect
  global_route -end_incremental

  # Report the cells added and removed, and where the new ones stand
  set new_kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
      dict set new_kept [$inst getName] [dict get $new_cells [$inst getName]]
    }
  }
  save_value new_cells $new_kept
  set by_master {}
  set distances {}
  set moves {}
  dict for {name origin} $new_kept {
    set inst [$block findInst $name]
    dict incr by_master [list $origin [[$inst getMaster] getName]]
    set nearest 1e9
    foreach register $registers {
      set nearest [expr {min($nearest, [distance [center $inst] [center $register]])}]
    }
    lappend distances $nearest
    if {[dict exists $estimates $name]} {
      lappend moves [distance [center $inst] [dict get $estimates $name]]
    }
  }
  set lines [list "cells added: [dict size $new_kept]"]
  foreach key [lsort [dict keys $by_master]] {
    lappend lines "  added [lindex $key 0] [lindex $key 1]: [dict get $by_master $key]"
  }
  lappend lines "cells removed: [dict size $removed]"
  dict for {name master} $removed {
    lappend lines "  removed $name $master"
  }
  lappend lines [format "distance of new cells from the nearest changed register: mean %.1f um, max %.1f um" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
  lappend lines [format "legalization moved the new cells from their estimates: mean %.1f um, max %.1f um" \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
  write_report 7_1_eco_place.cells.txt $lines

  estimate_parasitics -global_routing
  read_constraints
  write_report 7_1_eco_place.slack.txt [slack_lines $registers]
  save_stage 7_1_eco_place
  report_run 7_1_eco_place
  exit
}

if {$step eq "global"} {
  open_eco_stage [stage_file 7_1_eco_place odb]
  set block [ord::get_db_block]
  set registers [changed_registers]

  # Route the nets that gained or lost a pin anew on gcells. On a routed design the router routes only
  # the nets without wires, with its rounds against congestion. The incremental update of the same nets
  # runs no such rounds, and left their routes 4 tracks over capacity where this route left none.
  set touched [touched_nets [load_value start_cells] [cell_states]]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }

  # Drop the start's congestion markers first, so that those left are this route's own
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  set congestion_file [file join $report_dir 7_2_eco_grt.congestion.rpt]
  global_route -verbose -congestion_report_file $congestion_file
  if {![file exists $congestion_file]} {
    close [open $congestion_file w]
  }
  set overflow [congested_edges]
  save_value touched_nets $touched
  save_value overflow $overflow

  # Judge the routes by timing on their wires against the start's
  estimate_parasitics -global_routing
  read_constraints
  report_timing 7_2_eco_grt 10
  set lines [concat [list "nets routed again: [llength $touched]" \
    "gcell edges over capacity: $overflow, start [load_value start_overflow]"] [slack_lines $registers]]
  write_report 7_2_eco_grt.slack.txt $lines
  save_stage 7_2_eco_grt
  report_run 7_2_eco_grt

  # Stop before detailed routing where the ECO adds overflow or loses slack against the start. Where
  # either misses, up to this much slack (ps) may be lost: the start's worst path, which the ECO leaves
  # alone, read 0.4 ps worse on the ECO's global routes.
  set eco_slack_loss 2.0
  lassign [load_value start_grt_slack] start_setup start_hold
  set setup [sta::worst_slack -max -corner SS]
  set hold [sta::worst_slack -min -corner FF]
  if {$overflow > [load_value start_overflow]} {
    error "eco: $overflow gcell edges over capacity, the start had [load_value start_overflow]"
  }
  if {$setup < min(0.0, $start_setup) - $eco_slack_loss || $hold < min(0.0, $start_hold) - $eco_slack_loss} {
    error [format "eco: setup %.1f ps and hold %.1f ps at global route, the start had %.1f ps and %.1f ps" \
      $setup $hold $start_setup $start_hold]
  }
  exit
}

open_eco_stage [stage_file 7_2_eco_grt odb]
set block [ord::get_db_block]
set registers [changed_registers]

# Fill before the wires, then route what has no wire
filler_placement $fill_cells
global_connect
set drc_file [file join $report_dir 7_3_eco_route.drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
report_route 7_3_eco_route $drc_file
save_stage 7_3_eco_route

# Fill what is left open, and save the final layout before extraction
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final
write_sdc [stage_file 6_final sdc]

# Extract the wires and time them at each corner
extract_parasitics -ext_model_file [platform_file rcx_patterns.rules]
write_spef [stage_file 6_final spef]
read_spef [stage_file 6_final spef]
read_constraints
report_parasitic_annotation
report_timing 6_final 20
report_cells 6_final
report_wire_length -summary -detailed_route > [file join $report_dir 6_final.wire_length.txt]

# Compare with the start: start cells moved, changed or gone other than by the sweep
set start [load_value start_cells]
set final [cell_states]
set new_cells [load_value new_cells]
set removed [load_value removed_cells]
set changed_pins {}
foreach {name pin} [load_value changed_pins] {
  dict lappend changed_pins $name $pin
}
set moved {}
set changed {}
set gone {}
dict for {name state} $start {
  if {![dict exists $final $name]} {
    if {![dict exists $removed $name]} {
      lappend gone $name
    }
    continue
  }
  set now [dict get $final $name]
  if {[lrange $now 1 3] ne [lrange $state 1 3]} {
    lappend moved $name
  }
  set pins_now [lindex $now 4]
  set pins_start [lindex $state 4]
  if {[dict exists $changed_pins $name]} {
    set pins_now [dict remove $pins_now {*}[dict get $changed_pins $name]]
    set pins_start [dict remove $pins_start {*}[dict get $changed_pins $name]]
  }
  if {[lindex $now 0] ne [lindex $state 0] || $pins_now ne $pins_start} {
    lappend changed $name
  }
}

# Check that each added cell is one of the stage's own and drives only new nets
set start_nets {}
dict for {name state} $start {
  foreach {pin net} [lindex $state 4] {
    dict set start_nets $net 1
  }
}
set stray {}
dict for {name state} $final {
  if {[dict exists $start $name]} {
    continue
  }
  if {![dict exists $new_cells $name]} {
    lappend stray $name
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $start_nets [[$iterm getNet] getName]]} {
      lappend stray $name
    }
  }
}

# Check that each new net loads only new cells and the edited pins
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![dict exists $new_cells $name] &&
        !([dict exists $changed_pins $name] && [[$iterm getMTerm] getName] in [dict get $changed_pins $name])} {
      lappend stray "[$net getName]>$name"
    }
  }
}

# Count the flops before and after
set flops_start 0
set flops_final 0
foreach states [list $start $final] counter {flops_start flops_final} {
  dict for {name state} $states {
    if {[[[ord::get_db] findMaster [lindex $state 0]] isSequential]} {
      incr $counter
    }
  }
}

# Count the nets whose wires differ from the start's, and those among them that the ECO did not touch
set start_wires [load_value start_wires]
set final_wires [wire_signatures]
set touched {}
foreach name [load_value touched_nets] {
  dict set touched $name 1
}
set rerouted 0
set rerouted_aside 0
set new_routed 0
dict for {name signature} $final_wires {
  if {![dict exists $start_wires $name]} {
    incr new_routed
  } elseif {[dict get $start_wires $name] ne $signature} {
    incr rerouted
    if {![dict exists $touched $name]} {
      incr rerouted_aside
    }
  }
}
set dropped 0
foreach name [dict keys $start_wires] {
  if {![dict exists $final_wires $name]} {
    incr dropped
  }
}

# Write the figures
set route_report [file join $report_dir 7_3_eco_route.route.txt]
set in [open $route_report]
regexp -line {^router_violations (\d+)} [read $in] -> router_violations
close $in
set figures [list \
  cells_added [dict size $new_cells] \
  cells_removed [dict size $removed] \
  cells_moved [llength $moved] \
  cells_changed_outside_edits [llength [concat $changed $gone $stray]] \
  flops_start $flops_start \
  flops_final $flops_final \
  nets_rerouted $rerouted \
  nets_rerouted_untouched $rerouted_aside \
  nets_new_routed $new_routed \
  nets_wire_removed $dropped \
  grt_congested_edges [load_value overflow] \
  grt_congested_edges_start [load_value start_overflow] \
  router_violations $router_violations \
  unrouted_nets [llength [unrouted_nets]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max -corner SS]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min -corner FF]]]
foreach corner $loaded_corners {
  lappend figures setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
  lappend figures hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]
}
set lines {}
foreach {name value} $figures {
  lappend lines "$name $value"
}
foreach name [concat $moved $changed $gone $stray] {
  lappend lines "# outside the ECO: $name"
}
lappend lines {*}[lmap line [slack_lines $registers] {string cat "# " $line}]
write_report 6_final.figures.txt $lines
set out [open [file join $report_dir 6_final.new_cells.txt] w]
puts $out [join [dict keys $new_cells] \n]
close $out
report_run 6_final

# Stop where the ECO reached outside its edits or the route is not clean
set outside [llength [concat $changed $gone $stray]]
if {[llength $moved] > 0 || $outside > 0 || $flops_final != $flops_start} {
  error "eco: [llength $moved] start cells moved, $outside changes outside the edits, $flops_start flops before and $flops_final after"
}
if {$router_violations > 0 || [llength [unrouted_nets]] > 0} {
  error "eco: $router_violations router violations, [llength [unrouted_nets]] unrouted nets"
}
