# Power grid stage

source flow/common.tcl

open_stage 1_floorplan
source [file join flow pdn $level.tcl]
pdngen

# Where settings ask for it, keep the via stacks from the rails up to the M5 straps only in every
# n-th strap column. Each stack lands on M3 and M4, and in the logic bands the M4 landings of a strap
# column take the horizontal tracks that the buses along the bands need. A rail piece that no kept
# column reaches keeps all of its stacks. The SRAMs' own M4-to-M5 vias lie off the rails and stay.
if {[info exists rail_feed_every] && $rail_feed_every > 1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [dbu [dict get $m5_strap pitch]]
  set first [expr {[$core xMin] + [dbu [dict get $m5_strap offset]]}]
  set min_length [expr {[info exists rail_feed_min_length] ? $rail_feed_min_length : 0}]
  set removed 0
  set kept 0
  foreach net_name {VDD VSS} {
    # The net's rail pieces on M2, by height
    set rails {}
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![$box isVia]} {
          set layer_name [[$box getTechLayer] getName]
          if {$layer_name eq "M2"} {
            dict lappend rails [lindex $center 1] [list [$box xMin] [$box xMax]]
          } elseif {$layer_name in {M3 M4} && [$box getDX] < [dbu 0.2] && [$box getDY] < [dbu 0.2]} {
            # The stack's own landing patch
            dict lappend stacks $center $box
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        if {[regexp {^VIA(23|34|45)_} [$via getName]]} {
          dict lappend stacks $center $box
        }
      }
    }
    # Stacks by the rail piece they stand on
    set pieces {}
    dict for {place boxes} $stacks {
      lassign $place x y
      if {![dict exists $rails $y]} continue
      foreach span [dict get $rails $y] {
        lassign $span x_min x_max
        if {$x >= $x_min && $x <= $x_max} {
          dict lappend pieces [list $y $x_min $x_max] $place
          break
        }
      }
    }
    dict for {piece places} $pieces {
      set keep {}
      foreach place $places {
        set column [expr {int(floor(double([lindex $place 0] - $first) / $pitch + 0.5))}]
        if {$column % $rail_feed_every == 0} {
          lappend keep $place
        }
      }
      # Pieces shorter than rail_feed_min_length (in the channels between macros) keep all of their
      # stacks: a clock buffer there drew 29 mV of drop with one feed left
      lassign [lrange $piece 1 2] piece_x_min piece_x_max
      if {[llength $keep] == 0 || $piece_x_max - $piece_x_min < [dbu $min_length]} {
        set keep $places
      }
      foreach place $places {
        if {$place in $keep} {
          incr kept [llength [dict get $stacks $place]]
        } else {
          foreach box [dict get $stacks $place] {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
      }
    }
  }
  puts "pdn: rail via stacks kept in every $rail_feed_every. M5 strap column: $kept shapes kept, $removed removed"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Feed points under each bump, for the drop analysis at sign-off
if {[info exists bump_pitch]} {
  write_bump_sources [file join $build_dir bumps.toml]
}

save_stage 2_pdn
report_run 2_pdn
