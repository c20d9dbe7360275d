# Monitor ECO closing round

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set label eco_close${round}_$mode
read_db $build_dir/[expr {$mode eq "func" ? $input : "eco_close${round}_func"}].odb
source $project_root/flow/libraries.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Time the routed database on the parasitics extracted from it
# The shift session reads the same parasitics, so the cells of the functional session are timed on estimates.
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco/${input}_$corner.spef
}
report_slack "round $round, $mode mode, before the changes"

# Read the cells that the patch and the earlier rounds added, and the nets that they changed
set touched [dict create]
set added [dict create]
set records [list eco_changes.txt eco_scan.txt eco_repair_func.txt eco_repair_shift.txt]
for {set earlier 1} {$earlier < $round} {incr earlier} {
  lappend records eco_close${earlier}_func.txt eco_close${earlier}_shift.txt
}
if {$mode eq "shift"} {
  lappend records eco_close${round}_func.txt
}
foreach file $records {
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

# Note each cell's master, place and status, and which cells release 1.0 placed
set before [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $added $name]} {
    dict set start_cells $name 1
  }
}

# Hold every net that neither the patch nor an earlier round changed
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco_close: [llength $held_nets] nets held, [dict size $touched] changed nets free"

remove_fillers
global_route -start_incremental

# Return the nets over the slew or capacitance limit, leaving out the SRAM inputs
# Sign-off judges the SRAM inputs against the run-time views' limit, which release 1.0 meets.
proc electrical_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "eco_close: no pin $name"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_close: cannot read the violation line '$line'"
    }
  }
  return [dict values $nets]
}

# Return the next drive strength of a cell that is at least twice as strong, or an empty string
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  set sizes [lsort -integer [lmap candidate [[$master getLib] getMasters] {
    expr {[regexp "^[string map {. \\.} $stem](\\d+)\$" [$candidate getName] -> other] ? $other : [continue]}
  }]]
  foreach other $sizes {
    if {$other > $size && $other >= 2 * $size} {
      return [[$master getLib] findMaster $stem$other]
    }
  }
  return ""
}

# Put the loads of a net that lie away from its driver behind a buffer beside the driver
# The driver then sees a short wire, and the buffer drives the long one. Loads within 20 um stay on the driver.
proc buffer_far_loads {net driver} {
  global block
  lassign [$driver getAvgXY] found x y
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    expr {abs($load_x - $x) + abs($load_y - $y) > 20000 ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set name eco1v1_close${::round}_[incr ::buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco_close: [llength $loads] loads of [[$driver getInst] getName] behind $name"
  return ${name}_net
}
set buffers 0

# Repair slew and capacitance on the extracted parasitics, net by net, in up to three passes
# The resizer loses a net's extracted parasitics once it edits the net, so each net over its limit gets a
# stronger driver if the driver is new, or a buffer beside its driver otherwise. A stronger driver loads the
# net before it, which the next pass sees. A buffered net keeps its old parasitics in the timer, so later passes
# leave it alone.
if {$mode eq "func"} {
  set buffered [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set repaired 0
    foreach net [electrical_nets] {
      if {[dict exists $buffered [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco_close: [$net getName] has no driver"
      }
      set inst [$driver getInst]
      set new [expr {![dict exists $start_cells [$inst getName]]}]
      if {[$net isDoNotTouch]} {
        puts "eco_close: [$net getName] is a held net over its limit, left as it is"
        continue
      }
      if {$new && [set master [stronger_master [$inst getMaster]]] ne ""} {
        puts "eco_close: [$net getName] driver [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
      } else {
        set output [buffer_far_loads $net $driver]
        dict set buffered [$net getName] 1
        dict set buffered $output 1
      }
      incr repaired
    }
    puts "eco_close: electrical pass $pass changed $repaired nets"
    if {$repaired == 0} {
      break
    }
  }
}

# Repair setup, then hold, on the changed nets
# A start cell that the repair resizes keeps its place, so its new size must fit there. Cloning, pin swaps and
# buffer removal would rewire or remove start cells, so they are left out.
if {$mode eq "func"} {
  if {[catch {repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_pin_swap \
               -skip_buffer_removal} message]} {
    puts "eco_close: setup repair stopped early: $message"
  }
}
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "eco_close: hold repair stopped early: $message"
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Return whether a cell at its place overlaps another start cell or leaves the core
proc overlaps {inst} {
  global block start_cells
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    return 1
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![dict exists $start_cells [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 1
    }
  }
  return 0
}

# Return the sizes of a cell's family from a size down to another, largest first
proc sizes_between {master smallest} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size] ||
      ![regexp {^(.*_)(\d+)$} [$smallest getName] -> smallest_stem smallest_size] || $stem ne $smallest_stem} {
    return [list $master]
  }
  set sizes [lsort -integer -decreasing [lmap candidate [[$master getLib] getMasters] {
    expr {[regexp "^[string map {. \\.} $stem](\\d+)\$" [$candidate getName] -> other] &&
          $other <= $size && $other > $smallest_size ? $other : [continue]}
  }]]
  return [lmap other $sizes {[$master getLib] findMaster $stem$other}]
}

# Note the nets that the patch, the earlier rounds or this one changed
set changed_nets $touched
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

# Keep a resized start cell at the largest size between its new and release 1.0 ones that fits in place
# Legalization would otherwise move it, and no start cell may move. A start cell without a changed net keeps
# its size, since the repair is limited to the changed nets.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend resized $inst
  }
}
foreach inst $resized {
  set name [$inst getName]
  set start_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
  set repaired [$inst getMaster]
  set fitted $start_master
  set sizes [sizes_between $repaired $start_master]
  if {![llength [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [dict exists $changed_nets [[$iterm getNet] getName]] ? 1 : [continue]}
  }]]} {
    puts "eco_close: $name keeps [$start_master getName], since it has no changed net"
    set sizes {}
  }
  foreach master $sizes {
    $inst swapMaster $master
    if {![overlaps $inst]} {
      set fitted $master
      break
    }
  }
  $inst swapMaster $fitted
  if {$fitted ne $start_master} {
    puts "eco_close: $name resized from [$start_master getName] to [$fitted getName] in place"
  } elseif {[llength $sizes]} {
    puts "eco_close: $name keeps [$start_master getName], since [$repaired getName] does not fit in place"
  }
}

# Legalize the new and resized cells around the others, which stay locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] ||
      ([dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName])} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
global_connect

# Count the start cells that moved, and stop on any
proc check_start_cells {label} {
  global block before start_cells
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco_close: $moved start cells moved $label"
  if {$moved > 0} {
    error "eco_close: start cells moved"
  }
}
check_start_cells "by the placement"

# Take the wires off every net with a new, resized or moved cell
set counts [dict create added 0 resized 0 moved 0]
set nets [dict create]
set record {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    set kind [expr {$master eq [[$inst getMaster] getName] ? "moved" : "resized"}]
  } else {
    set kind added
  }
  dict incr counts $kind
  lappend record "$kind $name [[$inst getMaster] getName]"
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
set channel [open $build_dir/$label.txt w]
puts $channel "# Cells and nets of closing round $round in $mode mode, written by eco/close.tcl"
puts $channel [join $record \n]
close $channel
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_close: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts moved] moved,\
  [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${label}_congestion.rpt

# Give every start cell its status again
proc release_cells {} {
  global block before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
}

# Leave the detailed route of the functional changes to the shift session, which routes both
if {$mode eq "func"} {
  release_cells
  write_db $build_dir/$label.odb
  exit
}
detailed_route -output_drc $report_dir/${label}_drc.rpt -verbose 1
repair_routed_antennas $label
global_connect
check_start_cells "by the antenna repair"
release_cells
report_design_area
write_db $build_dir/$::env(ECO_OUTPUT).odb
