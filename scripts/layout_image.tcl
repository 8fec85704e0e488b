# Layout picture of a DEF

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
# with LAYOUT_LEFS (technology LEF first), LAYOUT_DEF and LAYOUT_PNG in the environment.
# LAYOUT_SUPPLY=1 draws the supply nets too, which else hide the cells. LAYOUT_WIDTH sets the width in pixels.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 2000}]
set options [list -width $width]
if {![info exists ::env(LAYOUT_SUPPLY)] || !$::env(LAYOUT_SUPPLY)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image {*}$options $::env(LAYOUT_PNG)
puts "image: $::env(LAYOUT_PNG)"
