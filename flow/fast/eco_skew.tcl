# Post-route skew repair by stronger balance pads

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/antennas.tcl
source $project_root/flow/skew_schedule.tcl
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

# Time the routed database on the parasitics extracted from it
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_PREFIX)_$corner.spef
}
report_slack "before the skew repair"

# Return the clk_core clock pins outside the schedule with their latest arrivals, earliest first
proc clock_arrivals {} {
  set scheduled [concat {*}[lmap entry $::skew_schedule {lindex $entry 2}]]
  set rows {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {[llength [lmap pattern $scheduled {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
      lappend rows [list $iterm [get_property $pin arrival_max_rise]]
    }
  }
  return [lsort -real -index 1 $rows]
}

proc skew {rows} {
  return [expr {[lindex $rows end 1] - [lindex $rows 0 1]}]
}

# Leave the database alone while the skew keeps its margin
# The target lies 50 ps under the specification's 0.6 ns, for the wiring that the changed nets get again.
set skew_target 0.55
set arrivals [clock_arrivals]
set skew_before [skew $arrivals]
puts [format "eco_skew: clk_core skew %.3f ns at ss, %.3f to %.3f ns" $skew_before [lindex $arrivals 0 1] \
  [lindex $arrivals end 1]]
if {$skew_before <= $skew_target} {
  puts [format "eco_skew: within %.2f ns, database left as it is" $skew_target]
  exit
}

# Find the balance pads on the clock paths of the latest sinks
# The balance at global routing puts a clkbuf_2 ahead of a leaf or SRAM port that it finds early. On the extracted
# wiring such a pad can make its branch the latest of the tree, since it drives a clkinv_16 through the wire that a
# clkbuf_16 drove before.
set earliest [lindex $arrivals 0 1]
set pads {}
foreach row $arrivals {
  lassign $row iterm time
  if {$time <= $earliest + $skew_target} {
    continue
  }
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clkpad_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_2"} {
      lappend pads [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
}
set pads [lsort -unique $pads]
if {[llength $pads] == 0} {
  puts [format "eco_skew: FAIL, skew %.3f ns and no balance pad ahead of the latest sinks" $skew_before]
  exit 1
}

# Give each pad a clkbuf_8 where that lowers the skew
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
set changed {}
set skew_now $skew_before
foreach name $pads {
  replace_cell [get_cells $name] [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_8] 0]
  set skew_new [skew [clock_arrivals]]
  if {$skew_new < $skew_now} {
    puts [format "eco_skew: %s to clkbuf_8, skew %.3f ns" $name $skew_new]
    lappend changed $name
    set skew_now $skew_new
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_2] 0]
    puts [format "eco_skew: %s kept as clkbuf_2, a clkbuf_8 gives %.3f ns" $name $skew_new]
  }
}
if {[llength $changed] == 0} {
  puts [format "eco_skew: FAIL, skew %.3f ns and no stronger pad lowers it" $skew_before]
  exit 1
}

# Keep setup and hold met with the stronger pads, on the extracted wiring of every other net
report_slack "after the pad swap"
foreach {corner check} {ss max ff min} {
  if {[sta::worst_slack_scene [sta::find_scene $corner] $check] < 0} {
    puts "eco_skew: FAIL, the stronger pads leave a [expr {$check eq "max" ? "setup" : "hold"}] miss at $corner"
    exit 1
  }
}

# Legalize the resized pads around the cells that stay
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $before [$inst getName]]
}
check_placement -verbose
global_connect

# Route the pads' nets again
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_skew: [llength $changed] pads resized, [llength [lsort -unique $nets]] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_skew_congestion.rpt
detailed_route -output_drc $report_dir/eco_skew_drc.rpt -verbose 1
repair_routed_antennas eco_skew
global_connect

report_design_area
write_db $database
