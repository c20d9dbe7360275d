# Global and detailed routing

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
source $project_root/flow/clock_tree.tcl
source $project_root/flow/skew_schedule.tcl
set stage $::env(ROUTE_STAGE)
read_db $build_dir/[dict get {balance cts.odb global balance.odb detailed grt.odb} $stage]
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Leave room on the lower layers, which carry most pin access
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$stage eq "balance"} {

  # Route globally, and stop on overflow
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion_balance.rpt -verbose
  estimate_parasitics -global_routing
  report_slack "after global routing"

  # Balance the clk_core tree on the routed estimate, in up to three rounds
  # Placement estimates misjudge the clock wires by up to 0.35 ns from one subtree to the next, because they see
  # neither the detours around the macros nor the dense logic east of the root. Each round legalizes its cells
  # and routes the design again before the next one measures. The window of 0.3 ns leaves room for the
  # extracted wires, which run faster than the estimate where the logic is sparse. The resizer refuses a
  # database edited this way in the same session (EST-0104), so the balanced tree is saved for a session of
  # its own.
  # Under the spread rule of a settings file, the first round's window end holds for the later rounds.
  set window_end ""
  set pads 0
  for {set round 1} {$round <= 3} {incr round} {
    lassign [clock_tree::balance 0.30 grt $window_end] added end
    if {[info exists ::balance_margin]} {
      set window_end $end
    }
    detailed_placement
    global_connect
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    puts "route: clock balance round $round added $added cells"
    incr pads $added
    if {$added == 0} {
      break
    }
  }
  puts "route: clock balance added $pads cells, [expr {$added == 0 ? "converged in round $round" : "not converged after 3 rounds"}]"
  check_placement -verbose
  report_slack "after the clock balance"
  write_db $build_dir/balance.odb

} elseif {$stage eq "global"} {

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
