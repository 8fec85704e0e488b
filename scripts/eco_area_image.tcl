# Layout picture of an ECO's area

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_area_image.tcl
# with LAYOUT_LEFS (technology LEF first), LAYOUT_DEF, LAYOUT_PNG and LAYOUT_CELLS, a file with the
# names of the new cells, one a line. LAYOUT_MARGIN (um) widens the frame around them.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Find the new cells
set block [ord::get_db_block]
set in [open $::env(LAYOUT_CELLS)]
set names [split [string trim [read $in]] \n]
close $in
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "image: no cell $name in $::env(LAYOUT_DEF)"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
  error "image: no cells in $::env(LAYOUT_CELLS)"
}

# Frame them with a margin
set margin [expr {[info exists ::env(LAYOUT_MARGIN)] ? $::env(LAYOUT_MARGIN) : 5.0}]
set units [$block getDbUnitsPerMicron]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($units) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($units) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($units) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($units) + $margin}]

# Draw the new cells, the cells that they drive and the new cells' wires alone. Cells can't be
# highlighted outside the GUI, so the rest is taken out of this session's copy of the layout.
set kept {}
set nets {}
foreach name $names {
  dict set kept $name 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
      foreach load [[$iterm getNet] getITerms] {
        dict set kept [[$load getInst] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
save_image -area [list $x0 $y0 $x1 $y1] -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
puts [format "image: %s, %d new cells and %d they drive in %.1f %.1f %.1f %.1f um" $::env(LAYOUT_PNG) \
  [llength $names] [expr {[dict size $kept] - [llength $names]}] $x0 $y0 $x1 $y1]
