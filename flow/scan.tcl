# Scan insertion by database edits

# Scan twin of a plain flop master, or "" for a cell that is no flop
proc scan_master_name {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavor]} {
    return SDF${edge}${drive}_ASAP7_75t_$flavor
  }
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    if {[regexp {^SDF[HL]x[0-9]+_} $master_name]} {
      return $master_name
    }
    error "scan: $master_name has no scan twin with the same output; keep it out of synthesis"
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every plain flop by its scan twin, keeping name, place and nets
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [$inst getMaster]
    set new_name [scan_master_name [$old_master getName]]
    if {$new_name eq "" || $new_name eq [$old_master getName]} {
      continue
    }
    if {[matches_any $name $::scan_exclude]} {
      incr kept
      continue
    }
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      error "scan: master $new_name is not loaded"
    }

    # Note the connections, then rebuild the instance under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept kept out by name"
}

# Port or instance pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Input pin through which a buffer, inverter or clock gate passes its signal
proc pass_through_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# Port name at the root of a flop's clock, through gates and buffers
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set through [pass_through_pin [$driver getInst]]
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Flop or port behind a D pin, through buffers and inverters only
proc data_source {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set through [pass_through_pin $inst]
    if {$through eq "" || [regexp {^ICG} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# First stages of synchronizers: by name, or fed straight from another clock or an asynchronous port
proc sync_first_stages {flops domains} {
  set first {}
  foreach flop $flops {
    if {[matches_any [$flop getName] $::scan_sync_first_patterns]} {
      lappend first $flop
      continue
    }
    set source [data_source $flop]
    if {$source eq ""} {
      continue
    }
    lassign $source kind object
    if {$kind eq "port" && $object in $::async_inputs} {
      lappend first $flop
    } elseif {$kind eq "flop" && [dict get $domains $object] ne [dict get $domains $flop]} {
      lappend first $flop
    }
  }
  return $first
}

# The one flop that a first stage feeds through at most two gates, or ""
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set following {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || ![$iterm isInputSignal]} {
          continue
        }
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
            lappend found $inst
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc flop_center {flop} {
  set box [$flop getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Visit flops up one half of a strip and down the other, in serpentine bands
proc strip_order {flops band_height} {
  set centers {}
  foreach flop $flops {
    lappend centers [list $flop {*}[flop_center $flop]]
  }
  set by_x [lsort -real -index 1 $centers]
  set half [expr {([llength $by_x] + 1) / 2}]
  set sides [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

  set order {}
  foreach side $sides direction {up down} {
    set bands {}
    foreach item $side {
      dict lappend bands [expr {int([lindex $item 2] / $band_height)}] $item
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set flip 0
    foreach key $band_keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      foreach item $band {
        lappend order [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Split flops into strips of equal count from west to east
proc split_strips {flops count} {
  set centers {}
  foreach flop $flops {
    lappend centers [list $flop [lindex [flop_center $flop] 0]]
  }
  set by_x [lsort -real -index 1 $centers]
  set strips {}
  set total [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 0]
    }
    lappend strips $strip
  }
  return $strips
}

# Put each synchronizer first stage just ahead of the flop it feeds, and never last
proc order_sync_stages {order followers} {
  dict for {flop follower} $followers {
    set at [lsearch -exact $order $flop]
    if {$at < 0} {
      continue
    }
    if {$follower ne "" && [lsearch -exact $order $follower] >= 0} {
      set order [lsearch -all -inline -not -exact $order $follower]
      set at [lsearch -exact $order $flop]
      set order [linsert $order [expr {$at + 1}] $follower]
    } elseif {$at == [llength $order] - 1} {
      set order [linsert [lrange $order 0 end-1] 0 $flop]
    }
  }
  return $order
}

# Keep each synchronizer's stages in one strip: move the second stage to the first
# stage's strip, and the first stage's strip member nearest to it the other way
proc join_sync_stages {strips followers} {
  dict for {flop follower} $followers {
    set home -1
    set away -1
    for {set i 0} {$i < [llength $strips]} {incr i} {
      set strip [lindex $strips $i]
      if {[lsearch -exact $strip $flop] >= 0} {
        set home $i
      }
      if {$follower ne "" && [lsearch -exact $strip $follower] >= 0} {
        set away $i
      }
    }
    if {$home < 0 || $away < 0 || $home == $away} {
      continue
    }
    lassign [flop_center $follower] x y
    set nearest ""
    set best ""
    foreach other [lindex $strips $home] {
      if {$other eq $flop || [dict exists $followers $other] || $other in [dict values $followers]} {
        continue
      }
      lassign [flop_center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    set home_strip [lsearch -all -inline -not -exact [lindex $strips $home] $nearest]
    set away_strip [lsearch -all -inline -not -exact [lindex $strips $away] $follower]
    lset strips $home [linsert $home_strip end $follower]
    lset strips $away [linsert $away_strip end $nearest]
  }
  return $strips
}

# Remove buffers and ties that drive nothing, following their inputs back
proc prune_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [pass_through_pin $driver]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Wire one chain: head net, flops in order, then the scan-out port.
# The kit's scan flops have only QN, so each flop inverts the data shifted through it;
# a pattern or flush test counts the flops ahead of each bit.
proc wire_chain {head_net flops tail_port} {
  set block [ord::get_db_block]
  set net $head_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
  }
  set bterm [$block findBTerm $tail_port]
  set old_net [$bterm getNet]
  if {$old_net ne $net} {
    $bterm connect $net

    # Rename the net that the port leaves, so that no inner net takes a port's name
    if {[$old_net getName] eq $tail_port} {
      $old_net rename "[regsub -all {\W+} $tail_port _]head"
    }
    prune_unloaded $old_net
  }
}

# The register that an entry port feeds through its D pin starts the chain: the port drives its
# SI as well, and the RTL wires its output into the block's scan input.
proc entry_flop {entry_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $entry_port]
  if {$bterm eq "NULL"} {
    error "scan: no entry port $entry_port"
  }
  set flops {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 1} {
    error "scan: entry port $entry_port feeds [llength $flops] flops, not one"
  }
  return [lindex $flops 0]
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops of this level, the clock port of each, and each synchronizer first stage with the flop it feeds
proc scan_flops {} {
  set flops {}
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      dict set domains $inst [clock_root $inst]
    }
  }
  set followers {}
  foreach flop [sync_first_stages $flops $domains] {
    dict set followers $flop [next_stage $flop]
  }
  return [list $flops $domains $followers]
}

# Stitch the chains of this level by location
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  lassign [scan_flops] flops domains followers
  puts "scan: [llength $flops] scan flops, [dict size $followers] synchronizer first stages"

  set report [open [file join $::report_dir scan_chains.txt] w]
  foreach {domain chains} $::scan_chains {
    set members {}
    foreach flop $flops {
      if {[dict get $domains $flop] eq $domain} {
        lappend members $flop
      }
    }

    # Entry registers start their chains, and join no strip
    foreach chain $chains {
      set entry_port [lindex $chain 2]
      if {$entry_port ne ""} {
        set flop [entry_flop $entry_port]
        [$flop findITerm SI] connect [[$block findBTerm $entry_port] getNet]
        set members [lsearch -all -inline -not -exact $members $flop]
        puts $report "entry $entry_port [$flop getName]"
      }
    }

    # Chains that continue a block's chain start where the block's scan-out lands
    set starts {}
    foreach chain $chains {
      lassign $chain tail_port head_port
      set head_term [$block findBTerm $head_port]
      if {$head_port eq $tail_port} {
        set head_net [$head_term getNet]
        set driver [net_driver $head_net]
        set location [term_center [expr {$driver eq "" ? $head_term : $driver}]]
      } else {
        set head_net [$head_term getNet]
        set location [term_center $head_term]
      }
      lappend starts [list $tail_port $head_net {*}$location]
    }

    # Strips from west to east go to chains in the order of their starts
    set starts [lsort -real -index 2 $starts]
    set strips [join_sync_stages [split_strips $members [llength $starts]] $followers]
    foreach start $starts strip $strips {
      lassign $start tail_port head_net
      set order [order_sync_stages [strip_order $strip $::scan_band_height] $followers]
      wire_chain $head_net $order $tail_port
      puts $report "chain $tail_port domain $domain flops [llength $order]"
      foreach flop $order {
        puts $report "  [$flop getName]"
      }
      puts "scan: $tail_port on $domain, [llength $order] flops"
    }
  }
  close $report

  set unstitched 0
  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      incr unstitched
    }
  }
  if {$unstitched > 0} {
    error "scan: $unstitched scan flops are on no chain (clock domains not listed in the settings)"
  }
}

# Flops of a chain in shift order, walked back from its scan-out port through buffers and inverters,
# with the net at its head and the cells passed. Repair can put inverter pairs on a chain's nets; each
# stretch between two flops must pass an even number of them, since the flop's scan input takes the
# value of the one before it. Returns "" where a hold cell, another cell or an odd count stands in the way.
proc chain_flops {tail_port} {
  set net [[[ord::get_db_block] findBTerm $tail_port] getNet]
  set flops {}
  set buffers {}
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {$inversions % 2 != 0} {
        return ""
      }
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^HB} $master] || [is_scan_flop $inst]} {
      return ""
    } else {
      break
    }
  }
  if {$inversions % 2 != 0} {
    return ""
  }
  return [list $net $flops $buffers]
}

# Index in a list of flops of the one nearest to x, y, the first of equals, with its distance
proc nearest_flop {flops centers x y} {
  set best_index ""
  set best_distance ""
  set index 0
  foreach flop $flops {
    lassign [dict get $centers $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best_index $best_distance]
}

# Flops of a chain leaf by leaf, from the first flop on: next comes the leaf with the flop nearest the
# last one placed, and within a leaf the nearest flop each time. Every scan net carries the functional
# output of its flop too, so its length costs power as well as wire.
proc leaf_walk {by_leaf first} {
  set centers {}
  dict for {leaf flops} $by_leaf {
    foreach flop $flops {
      dict set centers $flop [flop_center $flop]
    }
  }
  lassign [dict get $centers $first] x y
  set walk {}
  while {[dict size $by_leaf] > 0} {
    set best_leaf ""
    set best_distance ""
    dict for {leaf flops} $by_leaf {
      set distance [lindex [nearest_flop $flops $centers $x $y] 1]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
      }
    }
    set left [dict get $by_leaf $best_leaf]
    set by_leaf [dict remove $by_leaf $best_leaf]
    while {[llength $left] > 0} {
      set index [lindex [nearest_flop $left $centers $x $y] 0]
      set flop [lindex $left $index]
      set left [lreplace $left $index $index]
      lappend walk $flop
      lassign [dict get $centers $flop] x y
    }
  }
  return $walk
}

# Restitch each chain so that the flops on one leaf of the clock tree follow each other, in the walk
# above. Along a leaf the clock skew is nil, so hold padding is left only where a chain passes from
# one leaf to the next.
proc restitch_by_leaf {} {
  set block [ord::get_db_block]
  set followers [lindex [scan_flops] 2]

  set report [open [file join $::report_dir scan_chains_by_leaf.txt] w]
  set old_buffers {}
  set restitched {}
  set before 0
  set after 0
  foreach {domain chains} $::scan_chains {
    foreach chain $chains {
      set tail_port [lindex $chain 0]
      set walked [chain_flops $tail_port]
      if {$walked eq ""} {
        puts "scan: $tail_port passes a hold cell, an odd count of inverters or a flop's other pin, so its order is kept"
        continue
      }
      lassign $walked head_net order buffers
      lappend restitched $tail_port
      foreach buffer $buffers {
        lappend old_buffers [$buffer getName]
      }

      set by_leaf {}
      set changes 0
      set last ""
      foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend by_leaf $leaf $flop
        if {$leaf ne $last} {
          incr changes
        }
        set last $leaf
      }
      set new_order [order_sync_stages [leaf_walk $by_leaf [lindex $order 0]] $followers]
      wire_chain $head_net $new_order $tail_port
      incr before $changes
      incr after [dict size $by_leaf]
      puts $report "chain $tail_port: [llength $new_order] flops, leaf changes $changes before and [dict size $by_leaf] after"
    }
  }
  close $report

  # Take out the buffers that drove scan inputs alone
  foreach name $old_buffers {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      prune_unloaded $output
    }
  }
  foreach tail_port $restitched {
    buffer_scan_out $tail_port
  }
  puts "scan: chains restitched by clock leaf, leaf changes along the chains $before before and $after after"
}

# Give a restitched chain's scan-out port a buffer of its own beside the port, where the walk took out
# the one that stood there, since the sign-off wants a buffer at every port that switches
proc buffer_scan_out {tail_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $tail_port]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return
  }
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    return
  }
  set index 0
  while {[$block findInst "port_buffer$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "port_buffer$index"]
  set port_net [odb::dbNet_create $block "port_net$index"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [term_center $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}

# Give a test port that reaches most flops a trunk of its own: a root buffer in the lowest row above
# the port, and one branch buffer at each end of each SRAM channel, which drives the flops and tile pins
# nearest it in its band. The root and branch buffers are kept as built, so that repair buffers each
# branch within its own stretch of band, and the trunk only where its length breaks the slew limit.
proc build_test_trunk {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] < 2} {
    return
  }

  # Root buffer in the lowest row, over the port
  set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set low_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set root [insert_buffer -buffer_cell $::test_trunk_buffer -net [get_nets [$net getName]] \
    -location [list $root_x [microns $low_y]] -buffer_name ${port_name}_root -net_name ${port_name}_trunk]
  set trunk [[$block findInst [get_full_name $root]] findITerm Y]
  set trunk_net [$trunk getNet]

  # Branch points at the channel ends, just outside the SRAMs' halo
  set boxes [lsort -integer -index 0 [lmap sram [find_instances $::sram_master] {
    list [[$sram getBBox] xMin] [[$sram getBBox] xMax] [[$sram getBBox] yMin] [[$sram getBBox] yMax]}]]
  set halo [dbu $::macro_halo]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set points {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [dbu [expr {$::sram_channel / 2}]]} {
      set x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
      lappend points [list $x [expr {[lindex $left 3] + $halo}] upper]
      lappend points [list $x [expr {[lindex $left 2] - $halo - $row_height}] lower]
    }
  }
  set middle_y [expr {([lindex $boxes 0 2] + [lindex $boxes 0 3]) / 2}]

  # Loads by nearest branch point in their band
  set groups {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[[$iterm getInst] getMaster] isBlock] ? ([$box yMin] > $middle_y ? [$box yMin] : [$box yMax]) : ([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y > $middle_y ? "upper" : "lower"}]
    set best ""
    set best_distance ""
    foreach point $points {
      if {[lindex $point 2] ne $band} {
        continue
      }
      set distance [expr {abs($x - [lindex $point 0])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    dict lappend groups $best "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # One branch buffer for each group
  set branches 0
  dict for {point pins} $groups {
    lassign $point x y
    set branch [insert_buffer -buffer_cell $::test_branch_buffer -load_pins [get_pins $pins] \
      -location [list [microns $x] [microns $y]] -buffer_name ${port_name}_branch -net_name ${port_name}_branch]
    set_dont_touch $branch
    incr branches
  }
  set_dont_touch $root
  if {[llength [info procs ::tool_net_layers]]} {
    ::tool_net_layers [$trunk_net getName] $::test_trunk_layers
  }
  puts "scan: $port_name trunk from [$net getName] to $branches branch buffers at the SRAM channel ends"
}
