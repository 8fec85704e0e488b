# Physical flow set-up

set level $::env(LEVEL)
set build_dir $::env(PFL_BUILD)
set report_dir [file join $build_dir reports]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner [expr {[info exists ::env(PFL_CORNER)] ? $::env(PFL_CORNER) : "SS"}]
set stage_start [clock milliseconds]
file mkdir $report_dir

source [file join flow settings $level.tcl]

proc platform_file {args} {
  return [file join $::platform_dir {*}$args]
}

# Read the technology, every cell flavour at the corner, and the macros of this level
proc read_libraries {} {
  read_lef [platform_file lef asap7_tech_1x_201209.lef]
  foreach flavor $::cell_flavors {
    read_lef [platform_file lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  foreach flavor $::cell_flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach lib [glob [platform_file lib NLDM asap7sc7p5t_*_${vt}_${::corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# Read the constraints in the functional mode
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  set ::SIGNOFF_MODE func
  read_sdc $::env(PFL_SDC)
  source [platform_file setRC.tcl]
}

proc stage_file {stage ext} {
  return [file join $::build_dir $stage.$ext]
}

# Open a saved stage with its constraints
proc open_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_constraints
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
  set physical_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    incr all
    set master [$inst getMaster]
    set inst_area [instance_area $inst]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
      set physical_area [expr {$physical_area + $inst_area}]
    } else {
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set lines [list \
    "cells: $all in all, [expr {$all - $physical}] without taps and fill" \
    [format "cell area: %.1f um2 logic, %.1f um2 taps and fill, %.1f um2 macros" $area $physical_area $macro_area] \
    [format "core: %.1f um2, utilization %.1f%% (logic, taps and macros over the core)" \
      $core_area [expr {100.0 * ($area + $physical_area + $macro_area) / $core_area}]]]
  set out [open [file join $::report_dir $stage.cells.txt] w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Setup timing: totals, the worst paths as text and as JSON
proc report_timing {stage count} {
  set prefix [file join $::report_dir $stage]
  set out [open $prefix.timing.txt w]
  puts $out "wns [format %.1f [sta::worst_slack -max]] ps"
  puts $out "tns [format %.1f [sta::total_negative_slack -max]] ps"
  puts $out "hold wns [format %.1f [sta::worst_slack -min]] ps"
  close $out
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins slew cap fanout} -digits 1 >> $prefix.timing.txt
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format json > $prefix.paths.json
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
  puts "timing: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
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
