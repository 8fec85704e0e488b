# Physical flow set-up

set level $::env(LEVEL)
set build_dir $::env(PFL_BUILD)
set report_dir [file join $build_dir reports]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner [expr {[info exists ::env(PFL_CORNER)] ? $::env(PFL_CORNER) : "SS"}]
set stage_start [clock milliseconds]
file mkdir $report_dir

source [file join flow settings $level.tcl]

# Options that only the team's router takes stand with the tools, and are added where they are named
if {[info exists ::env(PFL_TOOL_HOOKS)] && $::env(PFL_TOOL_HOOKS) ne ""} {
  source $::env(PFL_TOOL_HOOKS)
}
proc tool_options {command} {
  if {[llength [info commands ::tool_options_$command]] == 0} {
    return {}
  }
  return [::tool_options_$command]
}

# Keep the design in memory under a name, and go back to it, with the router's own commands
proc keep_design {name} {
  if {[llength [info commands ::tool_keep_design]] == 0} {
    error "flow: the router's hooks give no way to keep a design"
  }
  ::tool_keep_design $name
}

proc restore_design {name} {
  if {[llength [info commands ::tool_restore_design]] == 0} {
    error "flow: the router's hooks give no way to go back to a kept design"
  }
  ::tool_restore_design $name
}

# Design settings that only the team's router takes, given where a stage reads or makes its design
proc apply_tool_settings {} {
  if {[llength [info commands ::tool_design_settings]] > 0} {
    ::tool_design_settings
  }
}

proc platform_file {args} {
  return [file join $::platform_dir {*}$args]
}

# Read the technology, every cell flavour at each corner, and the macros of this level.
# With several corners each gets its own libraries, so that repair sees setup and hold together.
proc read_libraries {{corners {}}} {
  read_lef [platform_file lef asap7_tech_1x_201209.lef]
  foreach flavor $::cell_flavors {
    read_lef [platform_file lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  if {[llength $corners] == 0} {
    set corners [list $::corner]
  }
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach flavor $::cell_flavors {
      set vt [dict get {L LVT R RVT SL SLVT} $flavor]
      foreach lib [glob [platform_file lib NLDM asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty {*}$corner_option $lib
      }
    }
    foreach lib [macro_libs $corner] {
      read_liberty {*}$corner_option $lib
    }
  }
  set ::loaded_corners $corners
}

# Read the constraints, in the functional mode unless another is named. Behind the tree the clocks
# are propagated, and the port delays count from the mean clock arrival, so read them again once
# wires are estimated.
proc read_constraints {{mode func}} {
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(PFL_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source [platform_file setRC.tcl]

  # Estimate clock wires on the layer that the tree is routed on, not at the platform's mean
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
}

# Repair slew and load with the scan enable free. The functional constraints hold it constant, and
# the repair would else leave its net with all its loads.
proc repair_design_with_scan {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design
  read_constraints
}

# Put a buffer back on each input port whose net reaches logic directly. Setup repair can take out
# the buffers that placement put on the ports, and the sign-off wants one at every switching port.
proc buffer_bare_inputs {} {
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [$load_master getName]]} {
      continue
    }
    insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    lappend buffered [$bterm getName]
  }
  if {[llength $buffered] > 0} {
    puts "ports: buffers put back on [llength $buffered] inputs: [lrange $buffered 0 9]"
  }
}

# Repair hold. The platform bars the delay cells for their weak drive, but for hold one of them
# takes the place of several buffers.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Stages saved with a clock tree
set tree_stages {4_cts 5_1_grt 5_2_route 5_3_eco 6_final}

proc stage_file {stage ext} {
  return [file join $::build_dir $stage.$ext]
}

# Open a saved stage with its constraints, at this session's corner or at those given
proc open_stage {stage {corners {}} {mode func}} {
  if {[lsearch -exact $::tree_stages $stage] >= 0} {
    set ::clock_tree_built 1
  }
  read_libraries $corners
  read_db [stage_file $stage odb]
  apply_tool_settings
  read_constraints $mode
}

# Save the stage for the next one, and as DEF for the open tools
proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_verilog [stage_file $stage v]
}

# Report elapsed time and peak memory of this run
proc report_run {stage} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set peak_kb 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} break
  }
  close $status
  set summary [format "%s %s: %.1f s, peak memory %.2f GB" \
    $::level $stage $seconds [expr {$peak_kb / 1048576.0}]]
  puts $summary
  set out [open [file join $::report_dir $stage.run.txt] w]
  puts $out $summary
  close $out
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instance_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The via of a special wire's via shape: a technology via, or else one of the block's own
proc box_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  return $via
}

# One supply net's shapes of the rail feeds, in database units: its M2 rail pieces by height, each a
# list of {x_min x_max}, and by centre {x y} the shapes of each via stack up to an M5 strap, the V2 to
# V4 cuts and the small M3 and M4 pads between them
proc rail_feed_shapes {net_name} {
  set rails {}
  set stacks {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![$box isVia]} {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name eq "M2"} {
          dict lappend rails [lindex $center 1] [list [$box xMin] [$box xMax]]
        } elseif {$layer_name in {M3 M4} && [$box getDX] < [dbu 0.2] && [$box getDY] < [dbu 0.2]} {
          dict lappend stacks $center $box
        }
        continue
      }
      if {[regexp {^VIA(23|34|45)_} [[box_via $box] getName]]} {
        dict lappend stacks $center $box
      }
    }
  }
  return [list $rails $stacks]
}

# Instances whose master name matches a glob pattern
proc find_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Ports named by a list of ports and buses, each bus lowest bit first
proc expand_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[regsub -all {\W} $name {\\&}]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Places along an edge, at least a pitch apart on each layer and outside blocked spans,
# alternating between the layers given
proc edge_slots {edge layers pitch blocked} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set along_x [expr {$edge in {south north}}]
  set low [expr {$along_x ? [$die xMin] : [$die yMin]}]
  set high [expr {$along_x ? [$die xMax] : [$die yMax]}]
  set step [dbu [expr {$pitch * [llength $layers]}]]

  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
    set last ""
    foreach position [lsort -integer $positions] {
      if {$position < $low + $step || $position > $high - $step} {
        continue
      }
      if {$last ne "" && $position - $last < $step} {
        continue
      }
      set free 1
      foreach span $blocked {
        lassign $span from to
        if {$position >= [dbu $from] && $position <= [dbu $to]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $position $layer]
        set last $position
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Place port groups along one edge, in list order, each near its centre (um)
proc place_edge_pins {edge layers pitch groups {blocked {}}} {
  set slots [edge_slots $edge $layers $pitch $blocked]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set depth [expr {4 * $pitch * [llength $layers]}]

  set next 0
  foreach {name center ports} $groups {
    set ports [expand_ports $ports]
    set count [llength $ports]

    # First slot at or after the next free one that centres the group
    set first $next
    while {$first + $count < [llength $slots]} {
      set middle [lindex $slots [expr {$first + $count / 2}] 0]
      if {$middle >= [dbu $center]} {
        break
      }
      incr first
    }
    if {$first + $count > [llength $slots]} {
      error "pins: group $name does not fit on the $edge edge"
    }

    foreach port $ports slot [lrange $slots $first [expr {$first + $count - 1}]] {
      lassign $slot position layer
      set along [microns $position]
      set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
      switch $edge {
        south {set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]]}
        north {set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]]}
        west {set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along]}
        east {set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along]}
      }
      set size [expr {$edge in {south north} ? [list $width $depth] : [list $depth $width]}]
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    }
    puts [format "pins: %-10s %3d on %s from %.3f to %.3f um" $name $count $edge \
      [microns [lindex $slots $first 0]] [microns [lindex $slots [expr {$first + $count - 1}] 0]]]
    set next [expr {$first + $count + 2}]
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# add_pdn_stripe options from a settings dict
proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# Cell counts and utilization of the core
proc report_cells {stage} {
  set block [ord::get_db_block]
  set all 0
  set physical 0
  set area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    incr all
    set master [$inst getMaster]
    set inst_area [instance_area $inst]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
      if {[regexp {^TAPCELL} [$master getName]]} {
        set tap_area [expr {$tap_area + $inst_area}]
      } else {
        set fill_area [expr {$fill_area + $inst_area}]
      }
    } else {
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set lines [list \
    "cells: $all in all, [expr {$all - $physical}] without taps and fill" \
    [format "cell area: %.1f um2 logic, %.1f um2 taps, %.1f um2 fill and decap, %.1f um2 macros" \
      $area $tap_area $fill_area $macro_area] \
    [format "core: %.1f um2, utilization %.1f%% (logic, taps and macros over the core)" \
      $core_area [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]]
  set out [open [file join $::report_dir $stage.cells.txt] w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Setup timing: totals at each loaded corner, the worst paths as text and as JSON
proc report_timing {stage count} {
  set prefix [file join $::report_dir $stage]
  set out [open $prefix.timing.txt w]
  puts $out "wns [format %.1f [sta::worst_slack -max]] ps"
  puts $out "tns [format %.1f [sta::total_negative_slack -max]] ps"
  puts $out "hold wns [format %.1f [sta::worst_slack -min]] ps"
  if {[llength $::loaded_corners] > 1} {
    foreach corner $::loaded_corners {
      set line [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
      puts $out $line
      puts "timing: $line"
    }
  }
  close $out
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins slew cap fanout} -digits 1 >> $prefix.timing.txt
  report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins slew cap fanout} -digits 1 >> $prefix.timing.txt
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format json > $prefix.paths.json
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
  puts "timing: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# Violations in a router report, counted by type
proc count_violations {path} {
  set counts {}
  if {![file exists $path]} {
    return $counts
  }
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      dict incr counts $type
    }
  }
  close $in
  return $counts
}

# Router violations and unrouted nets of a routed stage, for the finishing stage's figures
proc report_route {stage drc_file} {
  set violations [count_violations $drc_file]
  set violation_count 0
  dict for {type count} $violations {
    incr violation_count $count
  }
  set unrouted [unrouted_nets]
  set out [open [file join $::report_dir $stage.route.txt] w]
  puts $out "router_violations $violation_count"
  puts $out "unrouted_nets [llength $unrouted]"
  dict for {type count} $violations {
    puts $out "# $count $type"
  }
  foreach name [lrange $unrouted 0 99] {
    puts $out "# unrouted $name"
  }
  close $out
  puts "route: $violation_count router violations, [llength $unrouted] unrouted nets"
}

# Bumps on the M9 straps: VDD on rows of the bump pitch, VSS on rows halfway between.
# Each bump feeds its strap at points spread over the pad.
proc write_bump_sources {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M9]
  set pitch [dbu $::bump_pitch]
  set first_row [expr {([$die dy] % $pitch) / 2 + $pitch / 4}]
  set out [open $path w]
  puts $out "# Bump feed points of the supply mesh on M9, from the power grid stage of the flow"
  puts $out "\[power\]"
  set count 0
  foreach net_name {VDD VSS} row_offset [list 0 [expr {$pitch / 2}]] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set y [expr {[$die yMin] + $first_row + $row_offset}]} {$y < [$die yMax]} {incr y $pitch} {
          incr count
          for {set step -2} {$step <= 2} {incr step} {
            set point_y [expr {$y + $step * [dbu $::bump_pad] / 4}]
            if {$point_y > [$box yMin] && $point_y < [$box yMax]} {
              lappend points [format {["M9", %.3f, %.3f]} [microns $x] [microns $point_y]]
            }
          }
        }
      }
    }
    puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  }
  close $out
  puts "bumps: $count bumps at a pitch of $::bump_pitch um, written to $path"
}
