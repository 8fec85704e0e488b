# Read-back of a level's views in the timer

source scripts/annotation.tcl

set script_tag views
source scripts/inputs.tcl

set part [setting VIEWS_PART]
set level [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set summary_path [setting VIEWS_SUMMARY]
set platform [setting VIEWS_PLATFORM]
set figures {}

proc figure {name args} {
  lappend ::figures "$name [join $args]"
  puts "views: $::level $::part $::corner: $name [join $args]"
}

proc write_summary {} {
  set out [open $::summary_path w]
  puts $out [join $::figures \n]
  close $out
}

# Read the technology, then the LEFs given
read_lef [need_file [file join $platform lef asap7_tech_1x_201209.lef]]
foreach lef [setting VIEWS_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [setting VIEWS_LIBS] {
  read_liberty [need_file $lib]
}

if {$part eq "abstract"} {
  # Link the block under a wrapper with a port for each of its pins
  read_verilog [need_file [setting VIEWS_WRAPPER]]
  link_design ${level}_wrapper
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    puts "views: ERROR the LEF holds no macro $level"
    exit 2
  }

  # Count the abstract's pins, supply pins and obstructions
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  figure size [format "%.3f %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set layers {}
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      figure supply_pin [$mterm getName] $type $shapes [lsort [dict keys $layers]]
    } else {
      lappend signal_pins [$mterm getName]
    }
  }
  figure lef_signal_pins [llength $signal_pins]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  foreach layer [lsort -dictionary [dict keys $obstructions]] {
    figure obstruction $layer [dict get $obstructions $layer]
  }

  # Compare the Liberty cell's pins with the abstract's
  set lib_cell [lindex [get_lib_cells */$level] 0]
  if {$lib_cell eq ""} {
    puts "views: ERROR the Liberty holds no cell $level"
    exit 2
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set only_lef {}
  foreach name $signal_pins {
    if {$name ni $lib_pins} {
      lappend only_lef $name
    }
  }
  set only_lib {}
  foreach name $lib_pins {
    if {$name ni $signal_pins} {
      lappend only_lib $name
    }
  }
  figure liberty_pins [llength $lib_pins]
  figure pins_only_in_lef [llength $only_lef] [lrange $only_lef 0 4]
  figure pins_only_in_liberty [llength $only_lib] [lrange $only_lib 0 4]

  # Clock to output through the block, from each clock port of the wrapper
  foreach clock [setting VIEWS_CLOCKS] {
    if {[llength [get_ports -quiet $clock]] > 0} {
      create_clock -name $clock -period 10000 [get_ports $clock]
    }
  }
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths -unconstrained -to [all_outputs] -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set arrival [sta::time_sta_ui [[$end path] arrival]]
      if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
        set worst $arrival
      }
    }
    if {$worst eq ""} {
      puts "views: ERROR no path from a clock to an output"
      exit 2
    }
    figure clock_to_output_${delay}_ps [format %.1f $worst]
  }
} else {
  # Link the level's netlist with every module from the libraries
  read_verilog [need_file [setting VIEWS_NETLIST]]
  link_design $level
  set instances 0
  set physical 0
  set missing {}
  foreach inst [get_cells -hierarchical *] {
    incr instances
    if {[$inst liberty_cell] ne "NULL" || ![$inst is_leaf]} {
      continue
    }
    set master [[ord::get_db] findMaster [get_property $inst ref_name]]
    if {$master ne "NULL" && [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      incr physical
    } else {
      dict lappend missing [get_property $inst ref_name] [get_full_name $inst]
    }
  }
  figure instances $instances
  figure physical_only_cells $physical
  figure missing_modules [dict size $missing] [lrange [dict keys $missing] 0 4]

  # Annotate the extracted wires onto every net
  read_spef [need_file [setting VIEWS_SPEF]]
  if {[catch {unannotated_nets} result]} {
    puts "views: ERROR $result"
    exit 2
  }
  lassign $result annotation listed unannotated
  set out [open [file rootname $summary_path].annotation.txt w]
  puts $out $annotation
  close $out
  figure annotation_listed_drivers $listed
  figure unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]

  # Delay from each test enable to the farthest pin it reaches, before the constraints hold it constant
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] == 0} {
      continue
    }
    set ends [find_timing_paths -unconstrained -from [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $ends] > 0} {
      figure enable_delay_ps $port [format %.1f [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]]
    }
  }

  # Time the level under its constraints in this mode
  read_sdc [need_file [setting VIEWS_SDC]]
  figure clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  figure setup_wns_ps [format %.1f [sta::worst_slack -max]]
  figure hold_wns_ps [format %.1f [sta::worst_slack -min]]
}

write_summary
