# Post-route slew repair by repeaters

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
source $project_root/flow/clock_tree.tcl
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

# Give each far load of a long net a repeater halfway to it
# The driver's own size cannot help once the wire's resistance sets the slew, as on the scan_mode net that runs
# from the south edge to both clock muxes. One repeater for all the far loads of that net put half a picofarad
# behind a buf_8 (1.283 ns at ss), so each load gets its own. The antenna diodes within 50 um of a load move with
# it, since the old route put them there. Removing them instead crashed the antenna repair that follows (a removed
# instance in its search tree).
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set count 0
set changed_nets {}
set diode_reach [expr {50 * $dbu}]
dict for {name iterms} $violating {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_slew: FAIL, net $name has no driver"
    exit 1
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  # Take the loads in the order of their names, so that the repeaters are named the same in every run
  set load_names {}
  foreach iterm $iterms {
    if {![string match *diode* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend load_names [$iterm getName]
    }
  }
  set load_iterms [lmap load [lsort -unique $load_names] {$block findITerm $load}]
  if {[llength $load_iterms] == 0} {
    puts "eco_slew: FAIL, net $name has only diodes over the limit"
    exit 1
  }
  lappend changed_nets $net
  foreach iterm $load_iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    set diodes {}
    foreach other [$net getITerms] {
      if {[string match *diode* [[[$other getInst] getMaster] getName]]} {
        lassign [$other getAvgXY] found diode_x diode_y
        if {abs($diode_x - $load_x) + abs($diode_y - $load_y) <= $diode_reach} {
          lappend diodes $other
        }
      }
    }

    # Place the repeater halfway, off any macro
    lassign [clock_tree::clear_of_macros [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}] \
      [list [list $iterm $load_x $load_y]]] x y

    # Take the repeater from the load's new net, since insert_buffer adds a number to the names it is given
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list [sta::find_pin [$iterm getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slew_$count \
      -net_name eco_slew_${count}_net
    set output [$iterm getNet]
    set buffer [[$output getFirstOutput] getInst]
    if {$buffer eq "NULL" || ![string match eco_slew_* [$buffer getName]]} {
      puts "eco_slew: FAIL, no repeater drives [$iterm getName] after insert_buffer"
      exit 1
    }
    foreach diode $diodes {
      $diode disconnect
      $diode connect $output
    }
    puts [format "eco_slew: %s of net %s behind %s at (%.1f, %.1f) with %d diodes" [$iterm getName] $name \
      [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $diodes]]
    lappend changed_nets $output
    incr count
  }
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
