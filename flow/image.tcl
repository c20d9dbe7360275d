# Pictures of the placed and the routed design

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build_dir/$stage.odb

# Draw cell density over macros and pins after placement, the signal wiring after routing; never the power grid
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$stage eq "place"} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
# Draw at IMAGE_RESOLUTION um per pixel where given, so that two releases compare at one scale
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  lappend options -resolution $::env(IMAGE_RESOLUTION)
} else {
  lappend options -width 900
}
save_image {*}$options $build_dir/$stage.png
