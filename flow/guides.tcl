# Start places by unit

# Spread the cells of each unit over its box of the core before the first placement.
# The placer starts from this order but is not held to it, so it acts as a soft guide.
# Boxes are shares of the core: x low, x high, y low, y high.
proc seed_unit_guides {guides} {
  if {[llength $guides] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  expr {srand(1)}

  set seeded 0
  foreach {pattern box} $guides {
    lassign $box left right low high
    set members 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set x [expr {[$core xMin] + ($left + rand() * ($right - $left)) * ([$core dx] - [[$inst getMaster] getWidth])}]
      set y [expr {[$core yMin] + ($low + rand() * ($high - $low)) * [$core dy]}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      incr members
    }
    puts "guides: $members cells of $pattern start in $box of the core"
    incr seeded $members
  }
  if {$seeded == 0} {
    return 0
  }
  seed_neighbours
  return 1
}

# Start every cell that has no place yet at the mean place of its placed neighbours, where cells other
# than macros and taps have places already (from seed_unit_guides or from the floorplan). Returns the
# count of cells that had places.
proc seed_neighbours {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set seeded 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
      incr seeded
    }
  }
  if {$seeded == 0} {
    return 0
  }
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } else {
      $inst setLocation $center_x $center_y
    }
    $inst setPlacementStatus PLACED
  }
  return $seeded
}

# Start the named registers of each unit at random spots over the SRAM pairs that it writes or reads,
# in the band beside the SRAM row on its tile's side or in both bands. Each entry of units names the
# unit's cells (%c for the column, %t for the tile's row), the buffer classes of its pairs and the side.
# Returns the count of cells started.
proc seed_units_at_pairs {units} {
  if {[llength $units] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  expr {srand(1)}

  # Each column's pair spans and the SRAM row
  set spans {}
  set row_low {}
  set row_high {}
  foreach sram [find_instances $::sram_master] {
    set name [string map {\\ ""} [$sram getName]]
    if {![regexp {^gen_column\[(\d+)\]\.gen_tile\[\d+\]\.u_([a-z]+)_buffer\.} $name -> column class]} {
      error "guides: [$sram getName] is in no column"
    }
    set box [$sram getBBox]
    dict lappend spans "$column $class" [$box xMin] [$box xMax]
    lappend row_low [$box yMin]
    lappend row_high [$box yMax]
  }
  set spine_low {}
  set spine_high {}
  foreach row [$block getRows] {
    lappend spine_low [[$row getBBox] yMin]
    lappend spine_high [[$row getBBox] yMax]
  }
  set halo [dbu $::macro_halo]
  set height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$height yMax] - [$height yMin]}]
  set bands [dict create \
    upper [list [expr {[tcl::mathfunc::max {*}$row_high] + $halo}] [tcl::mathfunc::max {*}$spine_high]] \
    lower [list [tcl::mathfunc::min {*}$spine_low] [expr {[tcl::mathfunc::min {*}$row_low] - $halo}]]]

  # Cells by name
  set names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend names [string map {\\ ""} [$inst getName]] $inst
    }
  }

  set seeded 0
  foreach {template classes side} $units {
    foreach key [lsort [dict keys $spans]] {
      lassign $key column class
      # A unit outside the columns names the columns of its pairs (column:class), and is seeded once
      if {[string first %c $template] < 0 ? $column != 0 || $class ne "trk" : $class ne [lindex $classes 0]} {
        continue
      }
      set xs {}
      foreach item $classes {
        set pair_column $column
        set class $item
        regexp {^(\d+):(\w+)$} $item -> pair_column class
        lappend xs {*}[dict get $spans "$pair_column $class"]
      }
      set low_x [tcl::mathfunc::min {*}$xs]
      set high_x [tcl::mathfunc::max {*}$xs]
      foreach row {0 1} {
        set prefix [string map [list %c $column %t $row] $template]
        if {$side ne "tile" && $row == 1} {
          continue
        }
        set unit_cells {}
        foreach {name inst} $names {
          if {[string equal -length [string length $prefix] $prefix $name]} {
            lappend unit_cells $inst
          }
        }
        if {[llength $unit_cells] == 0} {
          continue
        }
        switch $side {
          tile {set unit_bands [expr {$row == 0 ? "upper" : "lower"}]}
          both {set unit_bands {upper lower}}
          default {set unit_bands $side}
        }
        foreach inst $unit_cells {
          lassign [dict get $bands [lindex $unit_bands [expr {int(rand() * [llength $unit_bands])}]]] low_y high_y
          set width [[$inst getMaster] getWidth]
          $inst setLocation [expr {round($low_x + rand() * ($high_x - $low_x - $width))}] \
            [expr {round($low_y + rand() * ($high_y - $low_y - $row_height))}]
          $inst setPlacementStatus PLACED
          incr seeded
        }
        puts [format "guides: %d cells of %s start over the %s pairs, x %.2f to %.2f um, %s" \
          [llength $unit_cells] $prefix $classes [microns $low_x] [microns $high_x] $unit_bands]
      }
    }
  }
  if {$seeded > 0} {
    seed_neighbours
  }
  return $seeded
}
