# Clock tree report

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/sram_clocks.tcl
source $project_root/flow/skew_schedule.tcl
set corner $::env(CORNER)
set database $::env(CLOCK_DATABASE)
read_db $database
set corners [list $corner]
source $project_root/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
puts "clock_report: $database at $corner"

# Annotate parasitics: the corner's SPEF, an extraction of a routed database, or the placement estimate
set rc_rules(ss) max
set rc_rules(ff) min
set rc_rules(tt) nom
set routed [expr {[llength [lsearch -all -not -exact [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "clock_report: parasitics from $::env(SPEF)"
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -global_routing
  puts "clock_report: parasitics estimated from the global route"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
  puts "clock_report: parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Limits of the specification
set insertion_limit 3.5
set skew_limit 0.6
set offset_limit 1.5
set read_register_limit 0.1

# Return the latest rising clock arrival at a pin of an instance
proc arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

# Return the schedule entry that names an instance, or an empty string
proc scheduled {inst} {
  foreach entry $::skew_schedule {
    foreach pattern [lindex $entry 2] {
      if {[string match $pattern [$inst getName]]} {
        return [lindex $entry 0]
      }
    }
  }
  return ""
}

set misses 0
set results {}

# Measure every clock pin of each functional clock
foreach clock {clk_core pclk} {
  set free {}
  set grouped {}
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [get_property $pin arrival_max_rise]
    lappend all $time
    set entry [scheduled $inst]
    if {$entry eq ""} {
      lappend free $time
    } else {
      dict lappend grouped $entry $time
    }
  }
  set free [lsort -real $free]
  set nominal [lindex $free [expr {[llength $free] / 2}]]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {[lindex $free end] - [lindex $free 0]}]
  lappend results [list $clock insertion_ns $insertion]
  lappend results [list $clock nominal_ns $nominal]
  lappend results [list $clock earliest_ns [lindex $free 0]]
  lappend results [list $clock skew_ns $skew]
  puts [format "clock_report: %s %d sinks, insertion %.3f ns, nominal %.3f ns, skew %.3f ns outside the schedule" \
    $clock [llength $all] $insertion $nominal $skew]
  if {$clock eq "clk_core" && $corner eq "ss" && $insertion > $insertion_limit} {
    puts [format "clock_report: MISS clk_core insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
    incr misses
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: MISS %s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    incr misses
  }

  # Check each scheduled offset against its planned value
  foreach entry $::skew_schedule {
    lassign $entry name planned
    if {![dict exists $grouped $name] || $clock ne "clk_core"} {
      continue
    }
    set times [dict get $grouped $name]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $nominal}]
    lappend results [list $name offset_ns $offset]
    lappend results [list $name planned_ns $planned]
    puts [format "clock_report: offset %s planned %.3f ns, achieved %.3f ns" $name $planned $offset]
    if {abs($offset) > $offset_limit} {
      puts [format "clock_report: MISS offset %s is %.3f ns from nominal, over %.1f ns" $name $offset $offset_limit]
      incr misses
    }
  }
}

# Check the read registers of every SRAM port against the macro's clock pin
foreach macro [sram_instances] {
  foreach port {0 1} {
    set registers [sram_read_registers $macro $port]
    if {[llength $registers] == 0} {
      continue
    }
    set label [sram_port_name $macro $port]
    set macro_time [arrival $macro clk$port]
    set times [lsort -real [lmap register $registers {arrival $register CLK}]]
    set latest [expr {[lindex $times end] - $macro_time}]
    set earliest [expr {[lindex $times 0] - $macro_time}]
    set margin [expr {$read_register_limit - $latest}]
    lappend results [list $label macro_ns $macro_time]
    lappend results [list $label registers_from_macro_ns [format "%.4f %.4f" $earliest $latest]]
    lappend results [list $label margin_ns $margin]
    puts [format "clock_report: %s macro %.3f ns, %d read registers %+.3f to %+.3f ns from it, margin %.3f ns" \
      $label $macro_time [llength $registers] $earliest $latest $margin]
    if {$margin < 0} {
      puts [format "clock_report: MISS %s read registers up to %.3f ns after the macro clock" $label $latest]
      incr misses
    }
  }
}

# Write the figures for the skew schedule
foreach entry $::skew_schedule {
  lassign $entry name planned patterns paths
  lappend results [list $name paths $paths]
}
lappend results [list database path [file normalize $database]]
set stage_label [expr {[info exists ::env(CLOCK_STAGE)] ? "$::env(CLOCK_STAGE)_" : ""}]
set channel [open $report_dir/clock_$stage_label$corner.tsv w]
foreach result $results {
  puts $channel [join $result \t]
}
close $channel

if {$misses > 0} {
  puts "clock_report: FAIL at $corner, $misses misses"
  exit 1
}
puts "clock_report: PASS at $corner"
