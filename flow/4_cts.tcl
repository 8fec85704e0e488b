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
# chosen alongside, brings the macro's arrival closest to the mean of the level's registers. The tree
# balances the blocks' port registers to that mean too, so each SRAM is clocked with the tile that
# reads and writes it. Aimed at its nearest leaf instead, an SRAM beside a late leaf was clocked
# 33.6 ps after its tile's port registers.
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
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend registers [get_pins "[$inst getName]/CLK"]
    }
  }
  set target [mean_arrival $registers]
  puts [format "cts: macro clock pins aimed at %.1f ps, the mean arrival of %d registers" $target [llength $registers]]

  # Each SRAM follows its own tile's clock pin, by the pin's lead or lag on the tiles' mean, and leads
  # the registers' mean by sram_clock_offset, since the tile's port registers arrive that much ahead
  # of the top's own registers once routed
  set tile_arrival {}
  foreach tile [find_instances $::tile_master] {
    dict set tile_arrival [$tile getName] [get_property [get_pins "[$tile getName]/clk"] arrival_max_rise]
  }
  set tile_mean [expr {[tcl::mathop::+ {*}[dict values $tile_arrival]] / [dict size $tile_arrival]}]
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

    # Aim of this SRAM
    set tile_name [regsub {\.u_[a-z]+_buffer\.u_macro$} $inst_name {.u_tile}]
    if {![dict exists $tile_arrival $tile_name]} {
      error "cts: no tile $tile_name for $inst_name"
    }
    set aim [expr {$target + [dict get $tile_arrival $tile_name] - $tile_mean + $::sram_clock_offset}]

    # Nearest leaf buffer and the nets above it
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
    set feeds {}
    set net $leaf
    for {set level 0} {$level < $::sram_clock_levels} {incr level} {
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
        set gap [expr {[mean_arrival $pins] - $aim}]
        if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
          set best [list $feed $master $gap]
        }
      }
    }
    lassign $best feed master gap
    $input disconnect
    $input connect $feed
    replace_cell $buffer_name $master
    puts $out [format "%s: %s on %s beside %s, aimed at %.1f ps, %+.1f ps from there" \
      $inst_name $master [$feed getName] [$leaf getName] $aim $gap]
  }
  close $out
  estimate_parasitics -placement
  puts "cts: [dict size $by_inst] macros hung on the register tree, each behind a buffer of its own"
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

# Restitch the chains along the tree's leaves, where the settings ask for it
if {$scan_restitch_by_leaf} {
  restitch_by_leaf
}

# Time the ports from the tree's mean arrival, as the sign-off does
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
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
