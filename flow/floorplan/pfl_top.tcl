# pfl_top outline, macros and ports

set block [ord::get_db_block]
set db [ord::get_db]

# Find the tiles and SRAMs by master
set tiles [find_instances $tile_master]
set srams [find_instances $sram_master]
set tile_cell [$db findMaster $tile_master]
set sram_cell [$db findMaster $sram_master]
set tile_width [microns [$tile_cell getWidth]]
set tile_height [microns [$tile_cell getHeight]]
set sram_width [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]
puts "floorplan: [llength $tiles] tiles of $tile_width x $tile_height um, [llength $srams] SRAMs of $sram_width x $sram_height um"

# Number each tile by its place in the RTL's generate loops: tile 2c + r is gen_column[c].gen_tile[r]
set tile_by_index {}
foreach tile $tiles {
  if {![regexp {gen_column\\?\[(\d+)\\?\]\.gen_tile\\?\[(\d+)\\?\]} [$tile getName] -> column row]} {
    error "floorplan: [$tile getName] is in no tile column"
  }
  dict set tile_by_index [expr {2 * $column + $row}] $tile
}

# Tile pin that an SRAM reaches through at most a few cells
proc nearest_tile_pin {sram tile_master} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net] || [$net getITermCount] > 64} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $tile_master} {
          return $iterm
        }
        if {$inst ne $sram && ![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Give each SRAM its tile and class
set sram_by_place {}
foreach sram $srams {
  set iterm [nearest_tile_pin $sram $tile_master]
  if {$iterm eq ""} {
    error "floorplan: [$sram getName] reaches no tile"
  }
  set tile [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set class ""
  foreach {name pattern} $sram_classes {
    if {[string match $pattern $pin]} {
      set class $name
    }
  }
  set index [lindex [dict filter $tile_by_index value $tile] 0]
  dict set sram_by_place $index $class $sram
  puts "floorplan: [$sram getName] is the $class buffer of tile $index"
}

# Centre of each class's ports along the tile's port edge
set zone_center {}
foreach {name pattern} $sram_classes {
  set sum 0.0
  set count 0
  foreach mterm [$tile_cell getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  dict set zone_center $name [expr {$sum / $count}]
}

# Channel between tile columns: wide enough for the north ports, which come down the middle one
set north_count [llength [expand_ports $north_pins]]
set tile_channel [expr {max($tile_channel_min, $north_count * $pin_pitch + 2 * $channel_pin_clearance)}]
set tile_channel [expr {ceil($tile_channel / $macro_grid_x) * $macro_grid_x}]
if {$tile_channel > $tile_channel_max} {
  error "floorplan: the $north_count north ports need a channel of $tile_channel um"
}

# Spine: the SRAM row with room above and below, and room for the top's own cells
# beside the SRAM pairs, whose channels hold wires and buffers only
set logic_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set logic_area [expr {$logic_area + [instance_area $inst]}]
  }
}
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_step [expr {$pair_width + $sram_pair_gap}]
set pair_count [expr {[llength $srams] / 2}]
set tiles_span [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set pairs_span [expr {$pair_count * $pair_step - $sram_pair_gap}]
set core_width [expr {max($tiles_span, $pairs_span)}]
set die_width [expr {ceil((2 * $edge_margin + $core_width) / $macro_grid_x) * $macro_grid_x}]
set spine_height [expr {max($sram_height + 2 * $spine_gap_min, \
  ($logic_area / $spine_density + $pair_count * $pair_width * $sram_height) / $core_width)}]
set spine_height [expr {ceil($spine_height / $macro_grid_y) * $macro_grid_y}]
set die_height [expr {ceil((2 * $edge_margin + 2 * $tile_height + $spine_height) / $macro_grid_y) * $macro_grid_y}]
puts [format "floorplan: die %.3f x %.3f um, spine %.2f um, tile channel %.3f um, top cells %.1f um2" \
  $die_width $die_height $spine_height $tile_channel $logic_area]

set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [platform_file openRoad make_tracks.tcl]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Tiles: the upper row faces down (R0), the lower row is mirrored to face up (MX)
set tiles_x [snap [expr {($die_width - $tiles_span) / 2}] $macro_grid_x]
set spine_low [snap [expr {($die_height - $spine_height) / 2}] $macro_grid_y]
set spine_high [expr {$spine_low + $spine_height}]
set column_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lappend column_x [snap [expr {$tiles_x + $column * ($tile_width + $tile_channel)}] $macro_grid_x]
}
dict for {index tile} $tile_by_index {
  lassign [tile_place $index] column row
  set x [lindex $column_x $column]
  if {$row eq "upper"} {
    place_macro -macro_name [$tile getName] -location [list $x $spine_high] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x [expr {$spine_low - $tile_height}]] -orientation MX
  }
}

# Pair centres as near their tile ports as a step of one pair allows (isotonic fit)
set targets {}
for {set column 0} {$column < $tile_columns} {incr column} {
  foreach {name pattern} $sram_classes {
    lappend targets [list $column $name [expr {[lindex $column_x $column] + [dict get $zone_center $name]}]]
  }
}
set blocks {}
set position 0
foreach target $targets {
  lappend blocks [list [expr {[lindex $target 2] - $position * $pair_step}] 1]
  while {[llength $blocks] > 1 && [lindex $blocks end-1 0] > [lindex $blocks end 0]} {
    lassign [lindex $blocks end-1] value_a weight_a
    lassign [lindex $blocks end] value_b weight_b
    set merged [list [expr {($value_a * $weight_a + $value_b * $weight_b) / ($weight_a + $weight_b)}] \
      [expr {$weight_a + $weight_b}]]
    set blocks [lreplace $blocks end-1 end $merged]
  }
  incr position
}
set centers {}
set position 0
foreach item $blocks {
  lassign $item value weight
  for {set i 0} {$i < $weight} {incr i} {
    lappend centers [expr {$value + $position * $pair_step}]
    incr position
  }
}

# Keep the pairs inside the core, half a grid step in so that snapping cannot push them out
set low_limit [expr {$margin_x + $pair_width / 2 + $macro_grid_x / 2}]
set high_limit [expr {$die_width - $margin_x - $pair_width / 2 - $macro_grid_x / 2}]
set shift [expr {max(0.0, $low_limit - [lindex $centers 0]) - max(0.0, [lindex $centers end] - $high_limit)}]
set placed_centers {}
foreach center $centers {
  lappend placed_centers [expr {$center + $shift}]
}
if {[lindex $placed_centers 0] < $low_limit - 0.01 || [lindex $placed_centers end] > $high_limit + 0.01} {
  error "floorplan: the SRAM pairs do not fit in the spine"
}

# SRAMs: the upper tile's buffer west of the channel (MY), the lower tile's east of it (R0)
set sram_y [snap [expr {$spine_low + ($spine_height - $sram_height) / 2}] $macro_grid_y]
set channels {}
foreach target $targets center $placed_centers {
  lassign $target column name
  set west_x [snap [expr {$center - $sram_channel / 2 - $sram_width}] $macro_grid_x]
  set east_x [snap [expr {$center + $sram_channel / 2}] $macro_grid_x]
  foreach index [dict keys $tile_by_index] {
    lassign [tile_place $index] tile_column row
    if {$tile_column != $column} {
      continue
    }
    set sram [dict get $sram_by_place $index $name]
    if {$row eq "upper"} {
      place_macro -macro_name [$sram getName] -location [list $west_x $sram_y] -orientation MY
    } else {
      place_macro -macro_name [$sram getName] -location [list $east_x $sram_y] -orientation R0
    }
  }
  lappend channels [list [expr {$west_x + $sram_width}] $east_x]
  puts [format "floorplan: %s pair of column %d, channel %.3f to %.3f um (ports at %.3f um)" \
    $name $column [expr {$west_x + $sram_width}] $east_x [lindex $target 2]]
}

# Rows only in the spine; the tile rows hold no top cells
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $spine_low - 0.001 || [microns [$box yMax]] > $spine_high + 0.001} {
    odb::dbRow_destroy $row
  }
}

# Keep the placer's cells out of the SRAM channels, for their wires; buffers may still go there
foreach channel $channels {
  lassign $channel west east
  create_blockage -region [list $west $sram_y $east [expr {$sram_y + $sram_height}]] -soft
}

# Ports: streams west and candidates east at the spine, APB down the middle channel
set middle [expr {$tile_columns / 2}]
set channel_west [expr {[lindex $column_x [expr {$middle - 1}]] + $tile_width + $channel_pin_clearance}]
set channel_east [expr {[lindex $column_x $middle] - $channel_pin_clearance}]
set die_middle_y [expr {$die_height / 2}]
set outside_spine [list [list 0 [expr {$spine_low + 1}]] [list [expr {$spine_high - 1}] $die_height]]
set outside_channel [list [list 0 $channel_west] [list $channel_east $die_width]]
place_edge_pins west $west_layers $pin_pitch [list streams $die_middle_y $west_pins] $outside_spine
place_edge_pins east $east_layers $pin_pitch [list candidates $die_middle_y $east_pins] $outside_spine
place_edge_pins north $north_layers $pin_pitch \
  [list apb [expr {($channel_west + $channel_east) / 2}] $north_pins] $outside_channel

# Scan: each column's chains in the gap west of it, the enables and the APB chain in the middle one
set under_tiles {}
set south_groups {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set left [lindex $column_x $column]
  set right [expr {$left + $tile_width}]
  lappend under_tiles [list [expr {$left - $channel_pin_clearance}] [expr {$right + $channel_pin_clearance}]]
  set gap_west [expr {$column == 0 ? 0 : [lindex $column_x [expr {$column - 1}]] + $tile_width}]
  set ports {}
  for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  if {$column == $middle} {
    lappend ports {*}$south_middle_pins
  }
  lappend south_groups column$column [expr {($gap_west + $left) / 2}] $ports
}
place_edge_pins south $south_layers $pin_pitch $south_groups $under_tiles
