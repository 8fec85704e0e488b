# pfl_tile outline and ports

# Size the die at 3:2 around a core at the starting utilization
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set cell_area [expr {$cell_area + [instance_area $inst]}]
}
set core_target [expr {$cell_area / $core_utilization}]

# Die (a*h) x h with a core m inside each edge: a*h^2 - 2m(a+1)h + 4m^2 = core
set a $die_aspect
set m $core_margin
set b [expr {2.0 * $m * ($a + 1.0)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]

# Round the core to whole rows and sites
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set rows [expr {round(($die_height - 2.0 * $m) / $row_height)}]
set sites [expr {round(($a * $die_height - 2.0 * $m) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source [platform_file openRoad make_tracks.tcl]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Keep port wires off the M5 straps of the grid
set blocked {}
set strap_span [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
for {set x [expr {$m + [dict get $m5_strap offset]}]} {$x < $die_width} \
    {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  set strap_left [expr {$x - [dict get $m5_strap width] / 2.0}]
  lappend blocked [list [expr {$strap_left - 0.05}] [expr {$strap_left + $strap_span + 0.05}]]
}

# All ports on the port edge, each group near its unit
set placed_groups {}
foreach {name share ports} $pin_groups {
  lappend placed_groups $name [expr {$share * $die_width}] $ports
}
place_edge_pins $pin_edge $pin_layer $pin_pitch $placed_groups $blocked
