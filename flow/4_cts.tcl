# Clock tree stage

source flow/common.tcl
source flow/scan.tcl

# Take the named clock pins of macros off their nets: {iterm clock port} pairs
proc detach_clock_pins {masters_and_pins} {
  set detached {}
  dict for {master pins} $masters_and_pins {
    foreach inst [find_instances $master] {
      foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend detached [list $iterm [buffered_root [$iterm getNet]]]
        $iterm disconnect
      }
    }
  }
  if {[llength $detached] > 0} {
    puts "cts: [llength $detached] macro clock pins taken off the tree"
  }
  return $detached
}

# Port that drives the net through buffers alone, or "" behind a clock gate or other cell
proc buffered_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Leaf nets of the tree: nets from a buffer straight to register clock pins, with the buffer's place
# and the clock port. Leaves behind a clock gate are left out, since a macro hung there would be gated too.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
        incr sinks
      }
    }
    set port [buffered_root $net]
    if {$sinks > 0 && $port ne ""} {
      lappend leaves [list $net {*}[term_center $driver] $port]
    }
  }
  return $leaves
}

# Mean late arrival of a rising clock at the pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Give each macro with detached clock pins a buffer of its own beside them, fed from the net into
# the nearest leaf buffer of the register tree or the net above it, whichever, with the buffer size
# chosen alongside, brings the macro's arrival closest to that of the leaf's registers. The macro is
# then clocked like the registers around it, rather than early on a macro tree of its own.
proc hang_clock_pins {detached} {
  if {[llength $detached] == 0} {
    return
  }
  set leaves [leaf_nets]
  set by_inst {}
  foreach pair $detached {
    lassign $pair iterm port
    dict lappend by_inst [[$iterm getInst] getName] $iterm
    dict set port_of [[$iterm getInst] getName] $port
  }
  estimate_parasitics -placement
  set count 0
  set out [open [file join $::report_dir 4_cts.macro_clocks.txt] w]
  dict for {inst_name iterms} $by_inst {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [term_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]

    # Nearest leaf buffer, the arrival at its registers, and the nets above it
    set leaf ""
    set leaf_distance ""
    foreach candidate $leaves {
      lassign $candidate net leaf_x leaf_y port
      if {$port ne [dict get $port_of $inst_name]} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
    if {$leaf eq ""} {
      error "cts: no leaf of the register tree for $inst_name"
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set target [mean_arrival $sinks]
    set feeds {}
    set net $leaf
    for {set level 0} {$level < 2} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || [string match *dbBTerm* $driver] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend feeds $net
    }

    # Join the pins to the first feed, put a buffer ahead of them, then try each feed and size
    set pins {}
    foreach iterm $iterms {
      $iterm connect [lindex $feeds 0]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr count
    set buffer [insert_buffer -buffer_cell [lindex $::cts_buffers 0] -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_macro_$count -net_name clk_macro_$count]
    set buffer_name [get_full_name $buffer]
    set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
    set best ""
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      foreach master $::cts_buffers {
        replace_cell $buffer_name $master
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $pins] - $target}]
        if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
          set best [list $feed $master $gap]
        }
      }
    }
    lassign $best feed master gap
    $input disconnect
    $input connect $feed
    replace_cell $buffer_name $master
    puts $out [format "%s: %s on %s, %+.1f ps from the registers of %s" \
      $inst_name $master [$feed getName] $gap [$leaf getName]]
  }
  close $out
  estimate_parasitics -placement
  puts "cts: [dict size $by_inst] macros hung on the register tree, each behind a buffer of its own"
}

# Buffers of a clock gate's branch by depth below the gate, and the registers' clock pins
proc gate_branch {gate} {
  set tiers {}
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set buffers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    if {[llength $buffers] > 0} {
      lappend tiers $buffers
    }
    set nets $next
  }
  return [list $tiers $pins]
}

# Worst setup slack of the paths from one branch's registers to another's, at the first corner
proc cross_branch_slack {branches} {
  set corner [lindex $::loaded_corners 0]
  set worst ""
  foreach launch $branches {
    foreach capture $branches {
      if {$launch eq $capture} {
        continue
      }
      set path [find_timing_paths -path_delay max -corner $corner \
        -from [get_cells -of_objects [lindex $launch 1]] -to [get_cells -of_objects [lindex $capture 1]]]
      if {[llength $path] == 0} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "cts: no paths between the branches of the joined clock gates"
  }
  return $worst
}

# Feed the named clock gates from one buffer of their own, then size the branch that runs early so
# that their registers are clocked together. The tree builder gives each gate its own path from the
# root, and paths between the branches then lose the late and early derates of that whole path.
proc join_clock_gates {gate_names} {
  set block [ord::get_db_block]
  set gates {}
  foreach name $gate_names {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "cts: no clock gate $name"
    }
    lappend gates $gate
  }
  if {[llength $gates] < 2} {
    return
  }
  set out [open [file join $::report_dir 4_cts.clock_gates.txt] w]

  # Measure each branch as the tree builder left it
  set all_pins {}
  set branches {}
  foreach gate $gates {
    set branch [gate_branch $gate]
    lassign $branch tiers pins
    lappend branches $branch
    lappend all_pins {*}$pins
    set sizes {}
    foreach tier $tiers {
      lappend sizes "[llength $tier] [[[lindex $tier 0] getMaster] getName]"
    }
    puts $out [format "before: %s on %s, buffers %s, %d registers at %.1f ps" [$gate getName] \
      [[[$gate findITerm CLK] getNet] getName] [join $sizes " then "] [llength $pins] [mean_arrival $pins]]
  }
  set target [mean_arrival $all_pins]
  puts $out [format "worst setup slack between the branches: %.1f ps" [cross_branch_slack $branches]]

  # Move the gates to the net above their drivers, and drop drivers left without loads
  set feeds {}
  set kept {}
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "cts: clock gate [$gate getName] is not fed by a tree buffer"
    }
    set driver [$driver getInst]
    set feed [[$driver findITerm A] getNet]
    if {[lsearch -exact $feeds $feed] < 0} {
      lappend feeds $feed
    }
    lassign [term_center $clock] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set driver_name [$driver getName]
    if {[llength $loads] > 0 && ![dict exists $kept $driver_name]} {
      dict set kept $driver_name [list $loads [mean_arrival $loads]]
    }
    $clock disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  set pins {}
  foreach gate $gates {
    [$gate findITerm CLK] connect [lindex $feeds 0]
    lappend pins [get_pins "[$gate getName]/CLK"]
  }
  set buffer [insert_buffer -buffer_cell [lindex $::cts_buffers end] -load_pins $pins \
    -location [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]] \
    -buffer_name clkbuf_gates -net_name clk_gates]
  set buffer_name [get_full_name $buffer]
  set input [[$block findInst $buffer_name] findITerm A]

  # Size the branch that now runs early, one size for each depth of its buffers. The choice keeps
  # the branches' mean arrivals within 2 ps where it can, and then gives the best worst slack between
  # them. Slowing the branch at its root keeps the strong leaf buffers and their even arrivals.
  estimate_parasitics -placement
  set early_branch ""
  foreach branch $branches {
    set mean [mean_arrival [lindex $branch 1]]
    if {$early_branch eq "" || $mean < $early_mean} {
      set early_branch $branch
      set early_mean $mean
    }
  }
  set tiers [lindex $early_branch 0]
  set choices {{}}
  foreach tier $tiers {
    set next {}
    foreach choice $choices {
      foreach master $::cts_buffers {
        lappend next [concat $choice [list $master]]
      }
    }
    set choices $next
  }
  set best ""
  foreach choice $choices {
    foreach tier $tiers master $choice {
      foreach buffer $tier {
        replace_cell [$buffer getName] $master
      }
    }
    estimate_parasitics -placement
    set means {}
    foreach branch $branches {
      lappend means [mean_arrival [lindex $branch 1]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set excess [expr {max(0.0, $spread - 2.0)}]
    set slack [cross_branch_slack $branches]
    if {$best eq "" || $excess < [lindex $best 1] || ($excess == [lindex $best 1] && $slack > [lindex $best 2])} {
      set best [list $choice $excess $slack]
    }
  }
  foreach tier $tiers master [lindex $best 0] {
    foreach buffer $tier {
      replace_cell [$buffer getName] $master
    }
  }

  # Pick the feed and size of the shared buffer that keep the registers' mean arrival
  set best ""
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach master $::cts_buffers {
      replace_cell $buffer_name $master
      estimate_parasitics -placement
      set gap [expr {[mean_arrival $all_pins] - $target}]
      if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
        set best [list $feed $master $gap]
      }
    }
  }
  lassign $best feed master gap
  $input disconnect
  $input connect $feed
  replace_cell $buffer_name $master

  # Resize each driver that lost a gate, so that its other loads are clocked as before
  dict for {driver_name measured} $kept {
    lassign $measured loads before
    set closest ""
    foreach size $::cts_buffers {
      replace_cell $driver_name $size
      estimate_parasitics -placement
      set shift [expr {[mean_arrival $loads] - $before}]
      if {$closest eq "" || abs($shift) < abs([lindex $closest 1])} {
        set closest [list $size $shift]
      }
    }
    replace_cell $driver_name [lindex $closest 0]
    puts $out [format "%s resized to %s, its other loads %+.1f ps from before" $driver_name {*}$closest]
  }
  estimate_parasitics -placement

  foreach gate $gates branch $branches {
    lassign $branch tiers pins
    set sizes {}
    foreach tier $tiers {
      lappend sizes [[[lindex $tier 0] getMaster] getName]
    }
    puts $out [format "after: %s on %s, buffers %s, registers at %.1f ps" [$gate getName] \
      [[[$gate findITerm CLK] getNet] getName] [join $sizes " then "] [mean_arrival $pins]]
  }
  puts $out [format "worst setup slack between the branches: %.1f ps" [cross_branch_slack $branches]]
  puts $out [format "shared buffer %s on %s, registers %+.1f ps from their mean before" $master [$feed getName] $gap]
  close $out
  puts "cts: [llength $gates] clock gates fed from $buffer_name ($master)"
}

# Latency and skew of each clock at each corner
proc report_clock_tree {stage} {
  set path [file join $::report_dir $stage.clock.txt]
  set out [open $path w]
  close $out
  foreach corner $::loaded_corners {
    report_clock_latency -corner $corner -digits 1 >> $path
    report_clock_skew -corner $corner -digits 1 >> $path
    report_clock_skew -hold -corner $corner -digits 1 >> $path
  }
  puts "cts: latency and skew in $path"
}

# Load the slow and the fast corner, so that repair sees setup and hold together
open_stage 3_place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Build the tree without the macro clock pins, then hang them on it
set detached [detach_clock_pins $cts_hung_pins]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}[tool_options clock_tree_synthesis]
hang_clock_pins $detached

# Time the ports from the tree's mean arrival, as the sign-off does
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Join the gates whose registers time against each other
if {[llength $cts_joined_gates] > 0} {
  join_clock_gates $cts_joined_gates
  read_constraints
}
report_clock_tree 4_cts
puts [format "cts: before repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup and hold in the functional mode
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs
repair_hold $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_constraints
report_timing 4_cts 10
report_cells 4_cts
save_stage 4_cts
report_run 4_cts
