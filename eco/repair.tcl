# Monitor ECO timing repair

source [file join [file dirname [info script]] .. flow settings.tcl]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
set mode $::env(ECO_MODE)
set input [expr {$mode eq "func" ? "eco_route" : "eco_repair_func"}]
read_db $build_dir/$input.odb
source $project_root/flow/libraries.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Time the routed patch on its extracted parasitics
# The shift session reads the same parasitics, so the buffers of the functional session are timed on estimates.
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco/eco_route_$corner.spef
}
report_slack "$mode mode, before the repair"

# Hold every start cell and every net that the patch did not touch
# The shift session also frees what the functional session added.
set touched [dict create]
set added [dict create]
foreach file [expr {$mode eq "func" ? {eco_changes.txt eco_scan.txt} : {eco_changes.txt eco_scan.txt eco_repair_func.txt}}] {
  set changes [open $build_dir/$file]
  while {[gets $changes line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      net { dict set touched [lindex $fields 1] 1 }
      added { dict set added [lindex $fields 1] 1 }
    }
  }
  close $changes
}
set held_cells {}
set held_nets {}
set before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $added $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco_repair: [llength $held_cells] cells and [llength $held_nets] nets held"

global_route -start_incremental

# Repair setup, then hold, on the new and changed nets only
if {$mode eq "func"} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 0.05

# Release the held cells and nets
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the repair cells around the others
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose
global_connect

# Take the wires off every net of a new or resized cell
set changed 0
set nets [dict create]
set record {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    continue
  }
  incr changed
  puts "eco_repair: [expr {[dict exists $before $name] ? "resized or moved" : "added"}] $name [[$inst getMaster] getName]"
  lappend record "added $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $nets] {
  lappend record "net $name"
}
set channel [open $build_dir/eco_repair_$mode.txt w]
puts $channel "# Cells and nets of the $mode repair, written by eco/repair.tcl"
puts $channel [join $record \n]
close $channel
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_repair: $changed new, resized or moved cells, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_repair_${mode}_congestion.rpt

# Leave the detailed route of the functional repair to the shift session, which routes both
if {$mode eq "func"} {
  write_db $build_dir/eco_repair_func.odb
  exit
}
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
repair_routed_antennas eco_repair
global_connect
report_design_area
write_db $build_dir/eco.odb
