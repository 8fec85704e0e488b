# Routing stage, global then detailed

source flow/common.tcl
source flow/scan.tcl

# Route every net on gcells with a fresh congestion report. The router writes the report only where
# it finds congestion, so an empty one means none.
proc route_all_nets {congestion_file} {
  file delete -force $congestion_file
  global_route -verbose -congestion_report_file $congestion_file
  if {![file exists $congestion_file]} {
    close [open $congestion_file w]
  }
}

# Gcell edges over capacity in a congestion report, each as {x0 y0 x1 y1} in microns. Every entry
# must give its box, or the report is not read as one.
proc congested_edges {congestion_file} {
  set in [open $congestion_file]
  set text [read $in]
  close $in
  set entries [regexp -all {violation type:} $text]
  set edges {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend edges [list $x0 $y0 $x1 $y1]
  }
  if {[llength $edges] != $entries} {
    error "grt: $congestion_file has $entries entries but [llength $edges] boxes"
  }
  return $edges
}

# Rail pieces and rail feed stacks of both nets, keyed {net y} and {net x y}, in database units. The
# stacks' M3 and M4 pads take tracks from the routes that cross the strap column. A stack without a via
# from M2, as at the SRAMs' pins, is left out.
proc rail_feeds {} {
  set pieces {}
  set stacks {}
  foreach net_name {VDD VSS} {
    lassign [rail_feed_shapes $net_name] rails shapes
    dict for {y spans} $rails {
      dict set pieces [list $net_name $y] $spans
    }
    dict for {center boxes} $shapes {
      foreach box $boxes {
        if {[$box isVia] && [string match VIA23_* [[box_via $box] getName]]} {
          dict set stacks [list $net_name {*}$center] $boxes
          break
        }
      }
    }
  }
  return [list $pieces $stacks]
}

# Strap columns of one net's M5 straps: the x of each strap's centre, with its extent in y
proc strap_columns {net_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $columns
}

# Move the shapes of one stack sideways by dx database units, and return the new shapes
proc shift_stack {boxes dx} {
  set shifted {}
  foreach box $boxes {
    set swire [$box getSWire]
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      lappend shifted [odb::dbSBox_create $swire [box_via $box] [expr {$x + $dx}] $y [$box getWireShapeType]]
    } else {
      lappend shifted [odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] \
        [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]]
    }
    odb::dbSBox_destroy $box
  }
  return $shifted
}

# Move the rail feed stacks under gcell edges that the route leaves over capacity one strap column
# aside, away from the edge, and route again, for a few rounds. A stack moves once at most, only on a
# long rail piece, only onto its net's strap in the next column and only where that column holds no
# stack on the rail; its rail then stands one strap pitch further from one feed and nearer to the next.
# Each full route spreads the last tracks of the band anew, so the count of edges does not fall in every
# round: the design of the round with the fewest edges, its routes and its report are kept. The stacks
# moved up to that round are listed in the report.
proc relieve_rail_feeds {congestion_file report_file} {
  set out [open $report_file w]
  puts $out "# Rail feed stacks moved one strap column aside from gcell edges over capacity after global routing"
  lassign [rail_feeds] pieces stacks
  set min_length [dbu $::rail_feed_min_length]
  set pitch [dbu [dict get $::m5_strap pitch]]
  set margin [dbu $::feed_relief_margin]
  set columns [dict create VDD [strap_columns VDD] VSS [strap_columns VSS]]
  set moved {}
  set best_round 0
  set best_count [llength [congested_edges $congestion_file]]
  set best_file $congestion_file.best
  file copy -force $congestion_file $best_file
  keep_design feed_relief_best
  puts $out "round 0: $best_count edges over"
  for {set round 1} {$round <= $::feed_relief_rounds && $best_count > 0} {incr round} {
    set moves 0
    foreach edge [congested_edges $congestion_file] {
      lassign $edge x0 y0 x1 y1
      set edge_x [expr {([dbu $x0] + [dbu $x1]) / 2}]
      dict for {key boxes} $stacks {
        lassign $key net_name x y
        if {$x < [dbu $x0] - $margin || $x > [dbu $x1] + $margin || $y < [dbu $y0] - $margin ||
            $y > [dbu $y1] + $margin || [dict exists $moved $key]} {
          continue
        }
        # A long rail piece under the stack that reaches the next column
        set dx [expr {$x >= $edge_x ? $pitch : -$pitch}]
        set target_x [expr {$x + $dx}]
        set on_piece 0
        if {[dict exists $pieces [list $net_name $y]]} {
          foreach span [dict get $pieces [list $net_name $y]] {
            lassign $span x_min x_max
            if {$x >= $x_min && $x <= $x_max && $target_x >= $x_min && $target_x <= $x_max &&
                $x_max - $x_min >= $min_length} {
              set on_piece 1
              break
            }
          }
        }
        # The net's strap in the next column over the rail, with no stack there yet
        set on_strap 0
        dict for {column spans} [dict get $columns $net_name] {
          if {abs($column - $target_x) > 1} {
            continue
          }
          foreach span $spans {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
              set on_strap 1
            }
          }
        }
        set target [list $net_name $target_x $y]
        if {!$on_piece || !$on_strap || [dict exists $stacks $target]} {
          continue
        }
        set stacks [dict remove $stacks $key]
        dict set stacks $target [shift_stack $boxes $dx]
        dict set moved $target [list $round $key]
        incr moves
      }
    }
    if {$moves == 0} {
      break
    }
    route_all_nets $congestion_file
    set count [llength [congested_edges $congestion_file]]
    puts $out "round $round: $moves stacks moved, $count edges over"
    if {$count < $best_count} {
      set best_count $count
      set best_round $round
      file copy -force $congestion_file $best_file
      keep_design feed_relief_best
    }
  }

  # Go back to the best round, with its routes and report
  restore_design feed_relief_best
  file rename -force $best_file $congestion_file
  set left [llength [congested_edges $congestion_file]]
  set kept {}
  dict for {target item} $moved {
    lassign $item round key
    if {$round <= $best_round} {
      lappend kept [format "  %s from %.3f to %.3f at %.3f" [lindex $key 0] [microns [lindex $key 1]] \
        [microns [lindex $target 1]] [microns [lindex $target 2]]]
    }
  }
  puts $out "kept round $best_round: [llength $kept] stacks moved, $left edges over"
  puts $out [join $kept \n]
  close $out
  puts "grt: [llength $kept] rail feed stacks moved a strap column aside from crowded edges, $left edges over"
}

set step [expr {[info exists ::env(PFL_ROUTE_STEP)] ? $::env(PFL_ROUTE_STEP) : "global"}]

if {$step eq "global"} {
  open_stage 4_cts $repair_corners
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use

  # Block the layer above each macro's pins over the macro, where settings name one. The SRAMs'
  # M4 pins are tiny and lie between the macro's own M4 supply and obstruction shapes, so a via
  # dropped onto one shorts them; the router then reaches the pins from the side on M4.
  set block [ord::get_db_block]
  dict for {master layer_name} $macro_access_blocks {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach inst [find_instances $master] {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "grt: $layer_name blocked over [llength [find_instances $master]] $master"
  }

  # Route on gcells, with capacity held back on each layer for pin access and vias
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # Route every net
  set congestion_file [file join $report_dir 5_1_grt.congestion.rpt]
  route_all_nets $congestion_file

  # Judge the routes by timing on their wires, then mend what they broke and update the routes
  estimate_parasitics -global_routing
  read_constraints
  puts [format "grt: before repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental
  repair_design_with_scan
  repair_timing -setup -setup_margin $setup_margin
  buffer_bare_inputs
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental

  # Route every net again on the repaired netlist. The incremental update reroutes only what repair
  # touched and keeps the overflow of the first routes; on the top a full route left 35 gcell edges
  # over capacity where the incremental one left 58.
  route_all_nets $congestion_file
  if {[info exists feed_relief_rounds]} {
    relieve_rail_feeds $congestion_file [file join $report_dir 5_1_grt.rail_feeds.txt]
  }

  # Check the antenna rules on the routes, and repair where a diode is given
  set antenna_count [check_antennas -report_file [file join $report_dir 5_1_grt.antenna.txt]]
  if {$antenna_count > 0 && $antenna_diode ne ""} {
    repair_antennas $antenna_diode
    set antenna_count [check_antennas -report_file [file join $report_dir 5_1_grt.antenna.txt]]
  }
  puts "grt: $antenna_count antenna violations"

  estimate_parasitics -global_routing
  read_constraints
  report_timing 5_1_grt 10
  report_wire_length -summary -global_route > [file join $report_dir 5_1_grt.wire_length.txt]
  report_cells 5_1_grt
  save_stage 5_1_grt
  report_run 5_1_grt
  exit
}

open_stage 5_1_grt $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every row before the wires: decap cells have M1 shapes that could break spacing to wires
# laid before them, and fill cells take the gaps too narrow for a decap cell
filler_placement $fill_cells
global_connect

# Route on the tracks from the saved global routes, then count what is left
set drc_file [file join $report_dir 5_2_route.drc.rpt]
detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
report_route 5_2_route $drc_file
save_stage 5_2_route
report_wire_length -summary -detailed_route > [file join $report_dir 5_2_route.wire_length.txt]
report_run 5_2_route
