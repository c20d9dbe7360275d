# Floorplan: taps, tie cells and power grid

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
read_db $build_dir/floorplan_macros.odb
source $project_root/flow/libraries.tcl

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give each constant load its own tie cell
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/HI

# Connect the supplies of cells and SRAMs
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the grid: met1 rails, met4 straps between the macros, met5 straps across the block as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's met4 ring to the met5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Report and save
report_design_area
write_db $build_dir/floorplan.odb
