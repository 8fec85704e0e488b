# Nets across the tile column boundaries

source flow/common.tcl

set stage [expr {[info exists ::env(PFL_STAGE)] ? $::env(PFL_STAGE) : "5_1_grt"}]
open_stage $stage
set block [ord::get_db_block]

# Unit of a cell, from the register names that synthesis keeps
proc unit_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq $::tile_master ? "tile" : "sram"}]
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(gen_column\[\d+\]\.gen_[a-z_]+(?:\[\d+\])?\.[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Source unit of a net: its driver, or for a buffer, gate or unnamed cell the source of its first input
proc source_unit {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne "" || $depth > 40} {
      return $unit
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set found [source_unit [$input getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return "unknown"
}

# Boundaries halfway between neighbouring tile columns
set lefts [lsort -integer -unique [lmap tile [find_instances $tile_master] {[$tile getBBox] xMin}]]
set rights [lsort -integer -unique [lmap tile [find_instances $tile_master] {[$tile getBBox] xMax}]]
set boundaries {}
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  lappend boundaries [expr {($right + $left) / 2}]
}

# Signal nets whose pins lie on both sides of each boundary, by source unit
set path [file join $report_dir $stage.crossing.txt]
set out [open $path w]
foreach boundary $boundaries {
  set counts {}
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    }
    if {[llength $xs] < 2 || [tcl::mathfunc::min {*}$xs] >= $boundary || [tcl::mathfunc::max {*}$xs] <= $boundary} {
      continue
    }
    dict incr counts [source_unit $net]
    incr total
  }
  puts $out [format "boundary at x = %.2f um: %d nets" [microns $boundary] $total]
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $out [format "  %6d  %s" $count $unit]
  }
  puts "crossing: [format %.2f [microns $boundary]] um, $total nets"
}
close $out
puts "crossing: written to $path"
