# Global placement

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
read_db $build_dir/floorplan.odb
source $project_root/flow/libraries.tcl
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Keep tie cells one site clear of their neighbours, which otherwise break npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep buffers off the nets between synchronizer stages
# The timing-driven repair buffered three event synchronizers once their stages were placed apart. A buffer there
# eats the settling time of the first stage and splits the pair that the scan stitch keeps together.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|\.)stage1\$} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr held
  }
}
puts "global_place: $held nets between synchronizer stages held unbuffered"

# Place globally, timing-driven
global_placement -density $place_density -timing_driven
global_connect
write_db $build_dir/global_place.odb
