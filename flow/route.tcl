# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
set stage $::env(ROUTE_STAGE)
read_db $build_dir/[expr {$stage eq "global" ? "cts.odb" : "grt.odb"}]
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1

if {$stage eq "global"} {

  # Leave room on the lower layers, which carry most pin access
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.15
  set_global_routing_layer_adjustment met4 0.15

  # Route globally, and stop on overflow
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "after global routing"

  # Repair timing on the routed estimate
  # The slew and capacitance margins leave room for the antenna diodes and for the detour of the detailed route.
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
  check_placement -verbose
  global_connect

  # Protect long nets from antenna damage
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect

  # Repair the nets that the diodes loaded past their slew limit
  # A net of many sinks gets a diode at each, which can double its load.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_diodes.rpt
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  report_file $report_dir/grt_timing.txt {
    report_slack "after repair at global routing"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded
  }
  report_design_area
  write_db $build_dir/grt.odb

} else {

  # Route in detail
  detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

  # Repair antennas left after routing, and route the changes
  repair_routed_antennas route
  global_connect

  report_design_area
  write_db $build_dir/route.odb
}
