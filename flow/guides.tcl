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

  # Start every other cell at the mean place of its placed neighbours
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
  return 1
}
