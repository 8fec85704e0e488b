# Nets without parasitics

# Loads of a driver pin, leaf pins and ports alone
proc load_count {pin} {
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

# Read the annotation report and return {report listed missing}: the report's text, the drivers it lists
# and the nets that lack parasitics. The report lists drivers with no parasitics, then drivers with some
# loads left out (indented below them). Its first list also holds drivers that reach no load, such as
# unused input bits and the full adder's unconnected carry output, and a few full-adder outputs whose
# wires are in the SPEF. So a driver of the first kind counts as missing only where its net has loads
# and carries no wire capacitance. A line that does not parse raises an error.
proc unannotated_nets {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set listed 0
  set section ""
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "the annotation report names $name, which is no pin"
      }
      set net [$pin net]
      if {$section eq "partial"} {
        lappend missing [expr {$net eq "NULL" ? $name : [get_full_name $net]}]
      } elseif {[load_count $pin] > 0} {
        set scene [sta::cmd_scene]
        if {$net eq "NULL" || ([$net wire_capacitance $scene max] == 0.0 && [$net wire_capacitance $scene min] == 0.0)} {
          lappend missing [expr {$net eq "NULL" ? $name : [get_full_name $net]}]
        }
      }
    } else {
      error "unparsed line of the annotation report: $line"
    }
  }
  return [list $annotation $listed $missing]
}
