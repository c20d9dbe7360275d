# Post-route ECO

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
source $project_root/flow/clock_tree.tcl
source $project_root/flow/skew_schedule.tcl
set stage $::env(ECO_STAGE)
set input [expr {$stage eq "shift" ? "route" : "eco_shift"}]
read_db $build_dir/$input.odb
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc [expr {$stage eq "func" ? $sdc_func : $sdc_shift}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Time the routed database on the parasitics extracted from it
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco/${input}_$corner.spef
}
report_slack "$stage mode, before the ECO"

# Note each cell's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
set rerouted_nets {}

# Return the pins over the slew or capacitance limit, as reported
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: cannot read the violation line '$line'"
    }
  }
  return [lsort -unique $pins]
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
    if {$other >= 2 * $size} {
      return [[$master getLib] findMaster $stem$other]
    }
  }
  return ""
}

# Repair slew and capacitance on the extracted parasitics, net by net
# The resizer loses a net's extracted parasitics once it edits the net, and left some misses standing. Each
# net over its limit instead gets a driver of at least twice the strength, or, behind an SRAM output, a buffer
# beside the macro pin.
proc repair_electrical {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach name [electrical_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$net getName] $driver
    }
  }
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set net [$driver getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set label [regsub -all {[^A-Za-z0-9]+} $name _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] eco_buffer_$label]
      set output [odb::dbNet_create $block eco_buffer_${label}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      lassign [$driver getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "eco: $name buffered beside [$inst getName]/[[$driver getMTerm] getName]"
    } elseif {[set master [stronger_master [$inst getMaster]]] ne ""} {
      puts "eco: $name driver [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    } else {
      puts "eco: $name driver [$inst getName] has no stronger size"
    }
  }
}

if {$stage eq "func"} {

  # Trim the clk_core tree into a window of 0.45 ns on the extracted arrivals
  # The window leaves 0.15 ns of the skew limit for the ECO's own changes and for later metal changes.
  clock_tree::balance 0.45 eco

  # Repair slew and capacitance, then hold at ff
  repair_electrical
  repair_timing -hold -hold_margin 0.05

} else {

  # Return the mean clock arrival below a clock mux
  proc mean_arrival {mux} {
    set arrivals [lmap sink [clock_tree::sinks [[$mux findITerm X] getNet]] {clock_tree::arrival $sink}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # Return the clkdelay_pclk buffer that the net drives, or an empty string
  proc delay_buffer {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkdelay_pclk_* [[$iterm getInst] getName]]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # Bring the pclk tree back to the clk_core tree in shift mode
  # The chain of clkdelay_pclk buffers was set at the clock tree on placement estimates, and routing has moved
  # both trees since. Each buffer is worth its mean delay at ss.
  set clk_core_mux [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
  set pclk_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
  set gap [expr {[mean_arrival $pclk_mux] - [mean_arrival $clk_core_mux]}]
  set chain {}
  set net [[$pclk_mux findITerm X] getNet]
  while {[set buffer [delay_buffer $net]] ne ""} {
    lappend chain $buffer
    set net [[$buffer findITerm X] getNet]
  }
  set buffer_delay [expr {[tcl::mathop::+ {*}[lmap buffer $chain {
    expr {[clock_tree::arrival [$buffer findITerm X]] - [clock_tree::arrival [$buffer findITerm A]]}
  }]] / max(1, [llength $chain])}]
  set count [expr {int(round($gap / $buffer_delay))}]
  puts [format "eco: pclk tree %.3f ns after clk_core in shift mode at ss, %d buffers of %.3f ns in the chain" \
    $gap [llength $chain] $buffer_delay]

  # Take buffers out at the mux end of the chain, or add them there
  set root [[$pclk_mux findITerm X] getNet]
  for {set index 0} {$index < $count && $index < [llength $chain]} {incr index} {
    lappend rerouted_nets $root
    set buffer [delay_buffer $root]
    set output [[$buffer findITerm X] getNet]
    clock_tree::move_loads [clock_tree::loads $output] $root
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  lassign [$pclk_mux getLocation] x y
  for {set index 0} {$index < -$count} {incr index} {
    clock_tree::move_loads [clock_tree::loads $root] \
      [clock_tree::cell sky130_fd_sc_hd__clkbuf_4 clkdelay_pclk_eco $root $x $y]
  }
  puts "eco: pclk delay chain changed by [expr {-$count}] buffers"

  # Repair hold in shift mode
  repair_timing -hold -hold_margin 0.05
}

# Legalize the new and resized cells around the others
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

# Take the wires off every net with a new, resized or moved cell, or that lost a cell, so that it is routed again
set changed 0
set nets [dict create]
foreach net $rerouted_nets {
  dict set nets [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
    continue
  }
  incr changed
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
puts "eco: $changed new, resized or moved cells, [dict size $nets] nets to route again"

# Route the changes globally
global_route -end_incremental -congestion_report_file $report_dir/eco_${stage}_congestion.rpt

# Leave the detailed route of the shift-mode changes to the functional stage
# Detailed routing is the longest step of an ECO, so both stages share one. The nets of this stage keep their new
# guides until then.
if {$stage eq "shift"} {
  write_db $build_dir/eco_shift.odb
  exit
}

# Route all changes in detail
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Repair antennas on the rerouted nets
repair_routed_antennas eco
global_connect

report_design_area
write_db $build_dir/eco.odb
