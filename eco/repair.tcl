# Monitor ECO timing repair

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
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

# Give each new cell that drives a net over its slew or capacitance limit a driver of at least twice the strength
# Synthesis sized the patch without its loads. repair_design cannot serve here, because it buffers in front of
# held start cells (RSZ-3006).
proc violating_drivers {} {
  set report $::report_dir/eco_repair_electrical.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set drivers [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco_repair: no pin $name"
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_repair: cannot read the violation line '$line'"
    }
  }
  return [dict keys $drivers]
}

proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  foreach other {1 2 4 6 8 12 16} {
    if {$other >= 2 * $size && [set stronger [[$master getLib] findMaster $stem$other]] ne "NULL"} {
      return $stronger
    }
  }
  return ""
}

# Find an instance by a timer name, with or without the escapes of its brackets
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_repair: no instance $name"
}

# Move the new cells' loads of a held start driver behind a buffer of their own, or every load of a new driver
# that has no stronger size
# A start driver then carries its release 1.0 loads and the buffer's input. A held start flop among the loads is
# released for the move only, since its pin is on a changed net. Each net is buffered once, because
# the timer keeps the net's extracted parasitics after the edit and would report it again.
proc buffer_new_loads {inst {all_loads 0}} {
  global block added
  set count 0
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[dict exists $::buffered [$net getName]]} {
      continue
    }
    dict set ::buffered [$net getName] 1
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ($all_loads || [dict exists $added [[$iterm getInst] getName]]) ? $iterm : [continue]}
    }]
    if {[llength $loads] == 0} {
      puts "eco_repair: [$inst getName] is a start cell without new loads, left as it is"
      continue
    }
    set name eco1v1_load_[incr ::load_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output_net
      $load setDoNotTouch $held
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    dict set added $name 1
    puts "eco_repair: [llength $loads] new loads of [$inst getName] moved behind $name"
    incr count
  }
  return $count
}
set load_buffers 0
set buffered [dict create]

# Hold slew to 0.7 ns while the patch is sized, to leave room for the wires and diodes of the routing that follows
if {$mode eq "func"} {
  set_max_transition 0.7 [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach name [violating_drivers] {
      set inst [find_inst $name]
      if {![dict exists $added [$inst getName]]} {
        incr resized [buffer_new_loads $inst]
        continue
      }
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        incr resized [buffer_new_loads $inst 1]
        continue
      }
      puts "eco_repair: $name from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr resized
    }
    if {$resized == 0} {
      break
    }
  }

  # Repair setup by sizing and buffering the patch
  # Cloning and load splitting connect pins to held start nets (ODB-0373), so they are left out. The repair can still
  # stop on a buffer before a held start flop (ODB-0370); it then keeps what it did so far, says so, and sign-off
  # judges the result.
  if {[catch {repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal} message]} {
    puts "eco_repair: setup repair stopped early: $message"
  }
}

# Repair hold, which can stop in the same way
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "eco_repair: hold repair stopped early: $message"
}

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
check_placement -verbose
global_connect

# Take the wires off every net of a new or resized cell
set changed 0
set nets [dict create]
set record {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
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

# Give every cell its status again after the last legalization
proc release_cells {} {
  global block before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
}

# Leave the detailed route of the functional repair to the shift session, which routes both
if {$mode eq "func"} {
  release_cells
  write_db $build_dir/eco_repair_func.odb
  exit
}
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -verbose 1
repair_routed_antennas eco_repair
global_connect
release_cells
report_design_area
write_db $build_dir/eco_repair.odb
