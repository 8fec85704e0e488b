# Counter saturation ECO on the routed top

source flow/common.tcl

set step [expr {[info exists ::env(PFL_ECO_STEP)] ? $::env(PFL_ECO_STEP) : "place"}]
set state_dir [file join $build_dir eco]
file mkdir $state_dir
set eco_prefix eco_counters_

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

# Logic cells in the fan-in of some nets, back to registers, blocks, tie cells and ports
proc fanin_cells {nets} {
  set cells {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![removable $inst] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] [[$inst getMaster] getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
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

# Move each new cell to the mean of the pins that it shares a net with, the leaves and registers fixed
proc settle_positions {rounds} {
  upvar #0 cells cells positions positions fixed fixed drivers drivers loads loads
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {local cell} $cells {
      set points {}
      foreach {pin net} [lindex $cell 2] {
        set ends [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}]
        lappend ends [expr {[dict exists $drivers $net] ? [dict get $drivers $net] : $net}]
        foreach end $ends {
          if {$end eq $local} {
            continue
          }
          lappend points [expr {[dict exists $positions $end] ? [dict get $positions $end] : [dict get $fixed $end]}]
        }
      }
      if {[llength $points] > 0} {
        dict set positions $local [mean_point $points]
      }
    }
  }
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

  # Read the cones of the patched netlist
  set sources {}
  set cells {}
  set drives {}
  set in [open $::env(PFL_ECO_CONES)]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch [lindex $line 0] {
      source {
        lassign $line - local kind owner pin
        dict set sources $local [list $kind $owner $pin]
      }
      cell {
        lassign $line - local master kind original pins
        dict set cells $local [list $master $kind $pins]
      }
      drive {
        lassign $line - register pin local
        lappend drives [list $register $pin $local]
      }
      default {
        error "eco: unknown record in $::env(PFL_ECO_CONES): $line"
      }
    }
  }
  close $in
  puts "eco: [dict size $cells] cells, [dict size $sources] leaves, [llength $drives] registers to drive"

  # Find the changed registers and their data pins
  set registers {}
  set old_nets {}
  foreach drive $drives {
    lassign $drive name pin local
    set register [$block findInst $name]
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      error "eco: no register $name in the start"
    }
    lappend registers $register
    lappend old_nets [[$register findITerm $pin] getNet]
  }
  save_value changed_registers [lmap register $registers {$register getName}]
  set old_cone [fanin_cells $old_nets]
  save_value old_cone $old_cone
  set register_center [mean_point [lmap register $registers {center $register}]]

  # Time the start on its extracted wires, then on its global routes
  read_spef $::env(PFL_ECO_START_SPEF)
  read_constraints
  set start_lines [concat {"extracted wires:"} [slack_lines $registers]]

  # Aim the new paths at the start's worst setup slack, so that they don't become the design's worst.
  # At the flow's margin of 5 ps they came out 17 ps under the start's +40.6 ps once extracted.
  set new_path_margin [expr {max($setup_margin, [sta::worst_slack -max -corner SS])}]
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_constraints
  lappend start_lines "global routes:" {*}[slack_lines $registers]
  write_report 7_0_start.slack.txt $start_lines
  save_value start_grt_slack [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

  # Find the start pin of each leaf
  set leaf_pins {}
  dict for {local source} $sources {
    lassign $source kind owner pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $owner]
      if {$bterm eq "NULL"} {
        error "eco: no port $owner in the start"
      }
      dict set leaf_pins $local [list $bterm $kind $owner]
      continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: no pin $owner/$pin in the start"
    }
    dict set leaf_pins $local [list [$inst findITerm $pin] $kind "[$inst getName]/$pin"]
  }

  # Nets of the cones: the driving cell or leaf of each, and its loads
  set drivers {}
  set loads {}
  dict for {local cell} $cells {
    lassign $cell master_name kind pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    foreach {pin net} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict set drivers $net $local
      } else {
        dict lappend loads $net $local
      }
    }
  }
  foreach drive $drives register $registers {
    dict lappend loads [lindex $drive 2] $register
  }

  # Estimate where each new cell goes, in a few rounds. The estimate then picks the leaves' nets.
  set fixed {}
  dict for {local leaf} $leaf_pins {
    lassign $leaf pin kind
    if {$kind eq "port"} {
      set box [$pin getBBox]
      dict set fixed $local [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
      dict set fixed $local [center [$pin getInst]]
    }
  }
  foreach register $registers {
    dict set fixed $register [center $register]
  }
  set positions {}
  dict for {local cell} $cells {
    dict set positions $local $register_center
  }
  settle_positions 30

  # Connect each leaf where its value is nearest: at the start pin's own net, or behind buffers or pairs of
  # inverters of its fanout tree, whichever driver stands nearest the new loads. A port's own net is taken
  # only where it has no buffer, which the sign-off wants at every port.
  set carrier_cells {^(BUF|INV)x}
  set carrier_depth 8
  set leaf_nets {}
  set leaf_lines {}
  dict for {local leaf} $leaf_pins {
    lassign $leaf pin kind label
    set load_points [lmap end [dict get $loads $local] {
      expr {[dict exists $positions $end] ? [dict get $positions $end] : [dict get $fixed $end]}
    }]
    set target [mean_point $load_points]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${eco_prefix}$local]
      $pin connect $net
    }
    set gap [distance [dict get $fixed $local] $target]
    set best [list $net [dict get $fixed $local] [expr {$kind eq "port" ? 1e9 : $gap}] $gap]
    set queue [list [list $net 0 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item carrier polarity depth
      if {$depth >= $carrier_depth} {
        continue
      }
      foreach iterm [$carrier getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp $carrier_cells $master_name]} {
          continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set next [expr {[string match INV* $master_name] ? 1 - $polarity : $polarity}]
        lappend queue [list $output $next [expr {$depth + 1}]]
        set gap [distance [center $inst] $target]
        if {$next == 0 && $gap < [lindex $best 2]} {
          set best [list $output [center $inst] $gap $gap]
        }
      }
    }
    lassign $best net point - gap
    dict set leaf_nets $local $net
    dict set fixed $local $point
    lappend leaf_lines [format "%s %s: net %s, driver %.1f um from its loads" $local $label [$net getName] $gap]
  }
  settle_positions 30
  write_report 7_1_eco_place.leaves.txt $leaf_lines

  # Take the fill out and lock every cell, so that only new cells move
  remove_fillers
  set start_status {}
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
  }

  # Create the new cells and nets
  set nets $leaf_nets
  dict for {net driver} $drivers {
    dict set nets $net [odb::dbNet_create $block ${eco_prefix}$net]
  }
  set new_cells {}
  dict for {local cell} $cells {
    lassign $cell master_name kind pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${eco_prefix}$local]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lassign [dict get $positions $local] x y
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set new_cells [$inst getName] $kind
  }

  # Drive the changed registers from the new cones
  foreach drive $drives register $registers {
    lassign $drive name pin local
    set iterm [$register findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $nets $local]
  }

  # Take out the logic that drives nothing now, as far back as it goes
  set removed {}
  set pending $old_nets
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
    set dead 1
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {[has_loads $pin_net]} {
          set dead 0
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {!$dead} {
      continue
    }
    dict set removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [$output getBTermCount] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend pending {*}$inputs
  }
  set outside {}
  foreach name [dict keys $removed] {
    if {![dict exists $old_cone $name]} {
      lappend outside $name
    }
  }
  if {[llength $outside] > 0} {
    error "eco: the sweep took out cells outside the old cones: $outside"
  }
  save_value removed_cells $removed
  puts "eco: [dict size $removed] cells taken out of [dict size $old_cone] in the old cones"

  # Legalize the new cells in free sites near their estimates, every start cell locked
  global_connect
  detailed_placement
  set estimates $positions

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
    set local [string range $name [string length $eco_prefix] end]
    if {[dict exists $estimates $local]} {
      lappend moves [distance [center $inst] [dict get $estimates $local]]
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
  lappend lines [format "changed registers' centre: %.1f %.1f um" {*}$register_center]
  lappend lines [format "legalization moved the cone cells from their estimates: mean %.1f um, max %.1f um" \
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
set register_names [lmap register $registers {$register getName}]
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
  if {[lsearch -exact $register_names $name] >= 0} {
    set pins_now [dict remove $pins_now D]
    set pins_start [dict remove $pins_start D]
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

# Check that each new net loads only new cells and the changed registers' data pins
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![dict exists $new_cells $name] &&
        !([lsearch -exact $register_names $name] >= 0 && [[$iterm getMTerm] getName] eq "D")} {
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
  cells_changed_outside_cones [llength [concat $changed $gone $stray]] \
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

# Stop where the ECO reached outside its cones or the route is not clean
set outside [llength [concat $changed $gone $stray]]
if {[llength $moved] > 0 || $outside > 0 || $flops_final != $flops_start} {
  error "eco: [llength $moved] start cells moved, $outside changes outside the cones, $flops_start flops before and $flops_final after"
}
if {$router_violations > 0 || [llength [unrouted_nets]] > 0} {
  error "eco: $router_violations router violations, [llength [unrouted_nets]] unrouted nets"
}
