# Abstract and timing view of a hardened block

source flow/common.tcl

set views_dir [file join $build_dir views]
file mkdir $views_dir

# The shapes of both supply nets' straps on one layer
proc supply_strap_boxes {layer} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes $box
        }
      }
    }
  }
  return $boxes
}

# Write the plain abstract of the layout and return its lines, for a level that rewrites some of them
proc plain_abstract_lines {lef_file} {
  write_abstract_lef -bloat_factor 0 $lef_file
  set lef_in [open $lef_file]
  set lines [split [read $lef_in] \n]
  close $lef_in
  return $lines
}

proc write_lines {path lines} {
  set out [open $path w]
  puts -nonewline $out [join $lines \n]
  close $out
}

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

# A level fed from above (the top): its supply pins are the whole straps on the supply layer, where
# the bumps or the chip's grid land. Every layer under that one is closed over the die but for a band
# along each edge where the layer has ports; the supply layer itself carries nothing but the straps.
if {[info exists abstract_supply_layer]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set band [dbu $abstract_edge_band]
  set supply_layer [$tech findLayer $abstract_supply_layer]

  # The edges that each layer's signal ports touch
  set port_edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {dict set port_edges $name west 1}
        if {[$box xMax] == [$die xMax]} {dict set port_edges $name east 1}
        if {[$box yMin] == [$die yMin]} {dict set port_edges $name south 1}
        if {[$box yMax] == [$die yMax]} {dict set port_edges $name north 1}
      }
    }
  }

  # One closing rectangle for each routing layer under the supply layer
  set obs_lines [list "  OBS"]
  for {set number 1} {$number < [$supply_layer getRoutingLevel]} {incr number} {
    set name [[$tech findRoutingLayer $number] getName]
    set x1 [$die xMin]
    set y1 [$die yMin]
    set x2 [$die xMax]
    set y2 [$die yMax]
    if {[dict exists $port_edges $name west]} {set x1 [expr {$x1 + $band}]}
    if {[dict exists $port_edges $name east]} {set x2 [expr {$x2 - $band}]}
    if {[dict exists $port_edges $name south]} {set y1 [expr {$y1 + $band}]}
    if {[dict exists $port_edges $name north]} {set y2 [expr {$y2 - $band}]}
    lappend obs_lines "    LAYER $name ;" \
      [format "      RECT  %.3f %.3f %.3f %.3f ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  }
  lappend obs_lines "  END"

  # The supply straps on the supply layer, net by net
  set supply_ports {}
  foreach net_name {VDD VSS} {
    dict set supply_ports $net_name [list "      LAYER $abstract_supply_layer ;"]
  }
  foreach box [supply_strap_boxes $supply_layer] {
    dict lappend supply_ports [[[$box getSWire] getNet] getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  dict for {net_name port_lines} $supply_ports {
    if {[llength $port_lines] < 2} {
      error "abstract: $net_name has no strap on $abstract_supply_layer"
    }
  }

  # Write the plain abstract, then put those in place of its supply pin shapes and obstructions
  set lef_file [file join $views_dir $level.lef]
  set lines [plain_abstract_lines $lef_file]
  set kept {}
  set pin ""
  set skip ""
  set replaced {}
  foreach line $lines {
    if {$skip ne ""} {
      if {[regexp {^\s*END\s*$} $line]} {
        lappend kept $line
        set skip ""
      }
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    } elseif {[regexp {^\s*PORT\s*$} $line] && [dict exists $supply_ports $pin]} {
      lappend kept $line {*}[dict get $supply_ports $pin]
      lappend replaced $pin
      set skip port
      continue
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      lappend kept {*}[lrange $obs_lines 0 end-1]
      lappend replaced OBS
      set skip obs
      continue
    }
    lappend kept $line
  }
  if {[lsort $replaced] ne {OBS VDD VSS}} {
    error "abstract: expected one OBS section and one PORT of VDD and VSS in $lef_file, replaced: $replaced"
  }
  write_lines $lef_file $kept
  puts "abstract: supply pins on $abstract_supply_layer, [dict size $port_edges] layers open along their port edges"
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
foreach box [supply_strap_boxes $top_layer] {
  lappend strap_edges [list [$box yMin] [$box yMax]]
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
set lines [plain_abstract_lines $lef_file]

# Take the supply pins' own shapes out of the obstructions, where the top lands its vias.
# Keep only the wiring layers' obstructions, and of a layer closed over the whole block
# only the one shape that closes it.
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
write_lines $lef_file $kept
puts "abstract: $dropped shapes taken out of the obstructions"
report_run abstract_$corner
