# Layout picture from the placed DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [expr {[info exists ::env(FLOW_IMAGE_DEF)] ? $::env(FLOW_IMAGE_DEF) : "$build/3_place.def"}]

# show cells, SRAMs, pins and keep-outs without the grid
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false
  Misc/Instances/Names false Misc/Scale\ bar true Instances/Physical/Fill\ cell false
} {
  lappend options -display_option [list $control $value]
}
# Draw at under one row height per pixel, or the viewer leaves the cells out.
save_image -resolution $image_resolution {*}$options $::env(FLOW_IMAGE)
