# Monitor ECO placement and routing

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
read_db $build_dir/eco_scan.odb
source $project_root/flow/libraries.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Read the start cells and the nets that the patch and the scan stage touched
set start_cells [dict create]
set touched {}
set added [dict create]
foreach file {eco_changes.txt eco_scan.txt} {
  set changes [open $build_dir/$file]
  while {[gets $changes line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      net { lappend touched [lindex $fields 1] }
      added { dict set added [lindex $fields 1] 1 }
    }
  }
  close $changes
}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
}

global_route -start_incremental

# Create every unrouted net of the patch again, so that the incremental global route sees it as new
# The incremental global route gives guides only to nets that change in its own session, and reconnecting their
# pins was not enough: 203 nets that an earlier session had created stayed unrouted.
set recreated 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  incr recreated
}
puts "eco_route: $recreated unrouted nets created again"

# Legalize the new cells into free sites with every start cell locked
# The new flops start at the mean of their data pins and the gates at the mean of their pins, so legalization moves
# each to the nearest free site. The start cells stay locked until the antenna repair is done, because its
# legalization of the diodes moved two of them otherwise.
remove_fillers
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
detailed_placement
check_placement -verbose
global_connect

# Count the start cells that moved, and stop on any
proc check_start_cells {label} {
  global block start_cells
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco_route: $moved start cells moved $label"
  if {$moved > 0} {
    error "eco_route: start cells moved"
  }
}
puts "eco_route: [llength $new_cells] new cells placed"
check_start_cells "by the placement"
write_db $build_dir/eco_place.odb

# Take the wires off every touched net and every net of a new cell
set nets [dict create]
foreach name $touched {
  dict set nets $name [$block findNet $name]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [dict size $nets] nets to route again"

# Route the changes globally, then in detail
# With every other net still routed in detail, the incremental global route stopped on overflow (GRT-0232), so
# overflow is allowed here and the detailed router resolves it. A full global route instead gave the patch's nets
# guides that cost 4 ns of setup.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_route_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1

# Repair antennas on the rerouted nets, then give the start cells their status again
repair_routed_antennas eco_route
global_connect
check_start_cells "by the antenna repair"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}

# Stop on any net of the patch that has no wire
set open {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "eco_route: [llength $open] nets without wires, first [lrange $open 0 4]"
}
report_design_area
write_db $build_dir/eco_route.odb
