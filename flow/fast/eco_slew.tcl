# Post-route slew repair by repeaters

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
set database $::env(ECO_DATABASE)
read_db $database
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the routed database on the parasitics extracted from it
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
report_slack "before the slew repair"

# List the pins over the slew or capacitance limit, by net
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set violating [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    dict lappend violating [[$iterm getNet] getName] $iterm
  } elseif {[string match *VIOLATED* $line]} {
    puts "eco_slew: FAIL, cannot read the violation line '$line'"
    exit 1
  }
}
if {[dict size $violating] == 0} {
  puts "eco_slew: no slew or capacitance miss, database left as it is"
  exit
}

# Split each long net with a repeater halfway to its far loads
# The driver's own size cannot help once the wire's resistance sets the slew, as on the scan_mode net that runs
# from the south edge to the clock mux at the west pin. The repeater takes the loads over the limit, and the
# antenna diodes of the old route are removed, since the new routes get their own repair below.
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set count 0
set changed_nets {}
dict for {name iterms} $violating {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_slew: FAIL, net $name has no driver"
    exit 1
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [lsort -unique $iterms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lappend loads [sta::find_pin [$iterm getName]]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] == 0} {
    puts "eco_slew: FAIL, net $name has only diodes over the limit"
    exit 1
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *diode* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer_name eco_slew_$count
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $name -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts [format "eco_slew: net %s split by %s at (%.1f, %.1f) for %d loads" $name $buffer_name $x $y [llength $loads]]
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    puts "eco_slew: FAIL, no repeater $buffer_name after insert_buffer"
    exit 1
  }
  lappend changed_nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
  incr count
}

# Legalize the repeaters around the cells that stay
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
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

# Route the split nets again
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: $count repeaters, [llength $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_slew_congestion.rpt
detailed_route -output_drc $report_dir/eco_slew_drc.rpt -verbose 1
repair_routed_antennas eco_slew
global_connect

report_design_area
write_db $database
