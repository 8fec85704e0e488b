# Abstract and timing view of a hardened block

source flow/common.tcl

set views_dir [file join $build_dir views]
file mkdir $views_dir

# The constraints leave the clock port without a driving cell here (PFL_VIEWS),
# which the timing model would else count into every arc. Each corner's view is
# written in a session of its own, so that no corner's delays leak into another's.
open_stage $::env(PFL_ABSTRACT_STAGE)

# Timing view at this session's corner, from the extracted wires once the block is routed
set spef [stage_file $::env(PFL_ABSTRACT_STAGE) spef]
if {[file exists $spef]} {
  read_spef $spef
  read_constraints
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner [file join $views_dir ${level}_$corner.lib]
if {$corner ne "SS"} {
  report_run abstract_$corner
  exit
}

# A level without abstract settings gets the plain abstract of its layout
if {![info exists abstract_port_band]} {
  write_abstract_lef [file join $views_dir $level.lef]
  report_run abstract_$corner
  exit
}

# Reserve the block's layers over its outline for its own wires. The port layer
# stays open along the port edge, and the top layer between the supply straps
# that the top connects to.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set port_band [dbu $abstract_port_band]
lassign [split $signal_layers -] lowest highest
for {set number 1} {$number < [[$tech findLayer $highest] getRoutingLevel]} {incr number} {
  set layer [$tech findRoutingLayer $number]
  set bottom [expr {[$layer getName] eq $pin_layer ? [$die yMin] + $port_band : [$die yMin]}]
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [$die yMax]
}

set top_layer [$tech findLayer $highest]
set gap [expr {[$top_layer getSpacing]}]
set strap_edges {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_layer} {
        lappend strap_edges [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set y [$die yMin]
foreach edge [lsort -integer -index 0 $strap_edges] {
  lassign $edge strap_low strap_high
  if {$strap_low - $gap > $y} {
    odb::dbObstruction_create $block $top_layer [$die xMin] $y [$die xMax] [expr {$strap_low - $gap}]
  }
  set y [expr {max($y, $strap_high + $gap)}]
}
if {$y < [$die yMax]} {
  odb::dbObstruction_create $block $top_layer [$die xMin] $y [$die xMax] [$die yMax]
}
set lef_file [file join $views_dir $level.lef]
write_abstract_lef -bloat_factor 0 $lef_file

# Take the supply pins' own shapes out of the obstructions, where the top lands its vias.
# Keep only the wiring layers' obstructions, and of a layer closed over the whole block
# only the one shape that closes it.
set lef_in [open $lef_file]
set lines [split [read $lef_in] \n]
close $lef_in
set supply_rects {}
set section ""
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
    set section supply
  } elseif {[regexp {^\s*(PIN|OBS)\M} $line -> section]} {
  } elseif {$section eq "supply" && [regexp {^\s*RECT\s} $line]} {
    lappend supply_rects [string trim $line]
  }
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set covered_layers {}
set layer ""
foreach line $lines {
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]
      && $x1 == 0 && $x2 == $die_width && $y2 == $die_height && $y1 <= $abstract_port_band} {
    dict set covered_layers $layer [string trim $line]
  }
}
set kept {}
set in_obs 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obs && ![regexp {^[MV]\d+$} $layer] && [regexp {^\s*(LAYER|RECT)\s} $line]} {
    incr dropped
    continue
  }
  if {$in_obs && [regexp {^\s*RECT\s} $line]} {
    set rect [string trim $line]
    if {$rect in $supply_rects
        || ([dict exists $covered_layers $layer] && [dict get $covered_layers $layer] ne $rect)} {
      incr dropped
      continue
    }
  }
  lappend kept $line
}
set lef_out [open $lef_file w]
puts -nonewline $lef_out [join $kept \n]
close $lef_out
puts "abstract: $dropped shapes taken out of the obstructions"
report_run abstract_$corner
