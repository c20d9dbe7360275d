# Placement: port buffers, repair, detailed

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
read_db $build_dir/scan.odb
source $project_root/flow/libraries.tcl
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Buffer the ports
# buffer_ports passes over inputs under case analysis, so the scan mode inputs get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer
}

# Buffer the scan outputs, whose gates with scan_mode are constant under the functional case analysis
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name scan_out_port_buffer_$chain
}

# Repair slew, capacitance and fanout
# The functional case analysis makes scan_en and scan_mode constant, and repair_design then leaves their nets alone,
# though scan_en reaches every flop. Lift it for the repair and set it again as the functional SDC has it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_tie_fanout -separation $tie_separation \
  [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]/$tie_cell/LO
repair_tie_fanout -separation $tie_separation \
  [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]/$tie_cell/HI

# Legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/place.odb

# Report timing at both corners
estimate_parasitics -placement
file mkdir $report_dir
set timing_report {
  report_corner_slack ss setup
  report_corner_slack ff hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin fanout}
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded
}
tee -file $report_dir/place_timing.txt -quiet [list uplevel #0 $timing_report]
report_corner_slack ss setup
report_corner_slack ff hold
report_design_area
