# pfl_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells: rails on M1 and M2, straps on M5 and M6 as in the tile
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]

# Mesh over the whole die: M7 across the tiles' M6 pins, M8, and M9 under the bumps.
# Each net's M9 straps stand one bump pitch apart, the other net's halfway between.
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
  -spacing [expr {$bump_pitch / 2 - $m9_width}] -offset [expr {$bump_pitch / 4}] -extend_to_boundary

# Vias between V6 and V8 cuts are spread to keep their spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 pins up to the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: their M6 strap pins up to the M7 straps
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Band rail feeds. The grid generator drops a via stack from each M5 strap to every rail of its net,
# and each stack lands on M4, where in the logic bands it takes a horizontal track from the buses that
# run along the bands. The band rails keep their stacks only in every rail_feed_every-th strap column,
# the two nets in different columns (rail_feed_offsets), so that a column loses the M4 tracks of one
# net's stacks. Rail pieces shorter than rail_feed_min_length, in the SRAM channels, keep every stack,
# because the clock buffers there draw their current from a few microns of rail. The generator has no
# way to keep a stripe's vias in one part of the core and drop them in another, so this step deletes
# them from its output.
proc edit_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [dbu [dict get $::m5_strap pitch]]
  set first [expr {[$core xMin] + [dbu [dict get $::m5_strap offset]]}]
  set removed 0
  set kept 0
  foreach net_name {VDD VSS} {
    # Rail pieces on M2 by height, and the shapes of each stack by its centre
    lassign [rail_feed_shapes $net_name] rails stacks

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

    # Keep the feed columns of long pieces, and every stack of short ones
    set offset [dict get $::rail_feed_offsets $net_name]
    dict for {piece places} $pieces {
      set keep {}
      foreach place $places {
        set column [expr {int(floor(double([lindex $place 0] - $first) / $pitch + 0.5))}]
        if {($column - $offset) % $::rail_feed_every == 0} {
          lappend keep $place
        }
      }
      lassign [lrange $piece 1 2] piece_x_min piece_x_max
      if {[llength $keep] == 0 || $piece_x_max - $piece_x_min < [dbu $::rail_feed_min_length]} {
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
  puts "pdn: band rails fed in every $::rail_feed_every. M5 strap column: $kept stack shapes kept, $removed removed"
}
