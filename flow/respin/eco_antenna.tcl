# Post-route antenna repair by routing again

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. settings.tcl]}]
source $project_root/flow/report.tcl
set database $::env(ECO_DATABASE)
read_db $database
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# List the nets that still break an antenna rule
set report $report_dir/eco_antenna_before.txt
if {[check_antennas -report_file $report] == 0} {
  puts "eco_antenna: no antenna miss, database left as it is"
  exit
}
set nets {}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set current $name
  } elseif {[string match *VIOLATED* $line]} {
    lappend nets $current
  }
}
close $channel
set nets [lsort -unique $nets]
if {[llength $nets] == 0} {
  puts "eco_antenna: FAIL, check_antennas found a miss that its report does not name"
  exit 1
}

# Route each such net again from its global route
# The diode repair of the route stage can leave a long met1 run into a gate, on which more diodes beside the
# far loads do not help. A fresh global and detailed route of the net alone takes another path.
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco_antenna: FAIL, net $name has no wiring"
    exit 1
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco_antenna: $name routed again"
}
global_route -end_incremental -congestion_report_file $report_dir/eco_antenna_congestion.rpt
check_antennas -report_file $report_dir/eco_antenna_global.txt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
detailed_route -output_drc $report_dir/eco_antenna_drc.rpt -verbose 1
global_connect
set left [check_antennas -report_file $report_dir/eco_antenna_after.txt]
if {$left > 0} {
  puts "eco_antenna: FAIL, $left nets still break an antenna rule"
  exit 1
}
puts "eco_antenna: [llength $nets] nets routed again, no antenna miss left"

report_design_area
write_db $database
