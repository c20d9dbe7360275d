# Clock trunk current density

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set database [expr {[info exists ::env(TRUNK_DATABASE)] ? $::env(TRUNK_DATABASE) : "$build_dir/final.odb"}]
set output_dir [expr {[info exists ::env(TRUNK_REPORT_DIR)] ? $::env(TRUNK_REPORT_DIR) : $report_dir}]
set spef_dir [expr {[info exists ::env(TRUNK_SPEF_DIR)] ? $::env(TRUNK_SPEF_DIR) : "$build_dir/handoff"}]
puts "trunk_current: $database"

# Supply of each corner
# The ss extraction is taken at the nominal 1.80 V rather than its own 1.60 V, so that neither corner flatters.
set supply(ss) 1.80
set supply(ff) 1.95

# Read the kit's current rules from the technology LEF
# OpenDB keeps no current density, so the rules are read from the LEF text: mA per um of width on the routing
# layers, mA per cut on the cut layers.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    set average_limit($layer) $value
  }
  if {[regexp {^\s*ACCURRENTDENSITY\s+RMS\s+([0-9.]+)\s*;} $line -> value]} {
    set rms_limit($layer) $value
  }
}
close $channel
foreach layer {met1 met2 met3 met4} {
  if {![info exists average_limit($layer)] || ![info exists rms_limit($layer)]} {
    puts "trunk_current: FAIL, no current rule for $layer in $tech_lef"
    exit 1
  }
}
puts "trunk_current: rules from $tech_lef"

# Load both corners
foreach corner {ss ff} {
  set spef($corner) $spef_dir/${design}_$corner.spef
  if {![file exists $spef($corner)]} {
    puts "trunk_current: FAIL, no parasitics of $corner ($spef($corner))"
    exit 1
  }
}
read_db $database
set corners {ss ff}
source $project_root/flow/libraries.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner {ss ff} {
  read_spef -corner $corner $spef($corner)
}
set block [ord::get_db_block]

# Find the trunk segments: the nets driven by trunk, feeder and first-level cells, and the net into each trunk
set segments [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkinv_trunk|clkbuf_feed|clk1)_} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || [string match clkinv_trunk_* $name]} {
        dict set segments [$net getName] $net
      }
    }
  }
}
if {[dict size $segments] == 0} {
  puts "trunk_current: FAIL, no trunk cells in $database"
  exit 1
}

# Return the narrowest width of each routing layer and the fewest cuts of each cut layer on a net
proc wire_figures {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk_current: [$net getName] is not routed"
  }
  set widths [dict create]
  set cuts [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set count 0
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr count
            set cut_layer [$layer getName]
          }
        }
        if {![dict exists $cuts $cut_layer] || $count < [dict get $cuts $cut_layer]} {
          dict set cuts $cut_layer $count
        }
      } else {
        set layer [[$path_shape cget -layer] getName]
        set width [expr {min([$shape getDX], [$shape getDY]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {![dict exists $widths $layer] || $width < [dict get $widths $layer]} {
          dict set widths $layer $width
        }
      }
    }
  }
  return [list $widths $cuts]
}

# Currents of a full-swing clock net
# I_avg = C V f is the charge that one edge direction carries, and is held to the average (DC) rule. I_rms
# takes each edge as a triangular pulse of charge C V whose full width is the 10 to 90% slew at the driver,
# two pulses a period: I_rms = C V sqrt(8 f / (3 t)). The fastest slew of both corners is used at each.
set rows {}
set misses 0
foreach name [lsort -dictionary [dict keys $segments]] {
  set net [dict get $segments $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set driver_pin [get_pins $driver]
  set clocks [lsort -unique [lmap clock [get_property $driver_pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    puts "trunk_current: FAIL, $name carries clocks {$clocks}, one expected"
    exit 1
  }
  set clock [lindex $clocks 0]
  set frequency [expr {1e9 / [get_property [get_clocks $clock] period]}]
  set slew [expr {[get_property $driver_pin slew_min] * 1e-9}]
  lassign [wire_figures $net] widths cuts
  foreach corner {ss ff} {
    set capacitance [sta::Net_capacitance [sta::find_net $name] [sta::find_scene $corner] max]
    set charge [expr {$capacitance * $supply($corner)}]
    set average [expr {$charge * $frequency * 1e3}]
    set rms [expr {$charge * sqrt(8.0 * $frequency / (3.0 * $slew)) * 1e3}]
    set worst_use 0.0
    set worst_item ""
    dict for {layer width} $widths {
      foreach {kind current limit} [list average $average [expr {$average_limit($layer) * $width}] \
          rms $rms [expr {$rms_limit($layer) * $width}]] {
        set use [expr {$current / $limit}]
        if {$use > $worst_use} {
          set worst_use $use
          set worst_item [format "%s %s %.2f um" $kind $layer $width]
        }
      }
    }
    dict for {layer count} $cuts {
      set use [expr {$average / ($average_limit($layer) * $count)}]
      if {$use > $worst_use} {
        set worst_use $use
        set worst_item [format "average %s %d cut" $layer $count]
      }
    }
    set layers [join [lmap {layer width} [lsort -stride 2 -index 0 $widths] {format "%s %.2f" $layer $width}] ", "]
    set vias [join [lmap {layer count} [lsort -stride 2 -index 0 $cuts] {format "%s %d" $layer $count}] ", "]
    lappend rows [list $name $clock $corner [format %.1f [expr {$capacitance * 1e15}]] $supply($corner) \
      [format %.3f [expr {$slew * 1e9}]] [format %.3f $average] [format %.3f $rms] $layers $vias $worst_item \
      [format %.1f [expr {100.0 * $worst_use}]]]
    set verdict [expr {$worst_use > 1.0 ? "OVER" : "ok"}]
    puts [format "trunk_current: %-32s %-8s %s %6.1f fF  avg %.3f mA  rms %.3f mA  worst %s at %.1f%%  %s" \
      $name $clock $corner [expr {$capacitance * 1e15}] $average $rms $worst_item [expr {100.0 * $worst_use}] $verdict]
    if {$worst_use > 1.0} {
      incr misses
    }
  }
}

# Write the figures
file mkdir $output_dir
set channel [open $output_dir/trunk_current.tsv w]
puts $channel [join {net clock corner capacitance_ff supply_v slew_ns average_ma rms_ma narrowest_um fewest_cuts \
  worst_rule use_pct} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "trunk_current: wrote $output_dir/trunk_current.tsv"

# Write the table for the specification, one row a segment at its worse corner
if {[info exists ::env(TRUNK_TABLE)] && $::env(TRUNK_TABLE) ne ""} {
  set header {Net Clock Corner "C (fF)" "Slew (ns)" "I avg (mA)" "I rms (mA)" "Narrowest wire (um)" "Binding rule"
    "Use (%)"}
  set table {}
  foreach {slow fast} $rows {
    set row [expr {[lindex $slow end] >= [lindex $fast end] ? $slow : $fast}]
    lassign $row name clock corner capacitance voltage slew average rms layers vias worst use
    lappend table [list "``$name``" $clock $corner $capacitance $slew $average $rms $layers $worst $use]
  }
  set widths {}
  foreach column [lsort -integer [lsearch -all $header *]] {
    lappend widths [tcl::mathfunc::max {*}[lmap row [concat [list $header] $table] {string length [lindex $row $column]}]]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set channel [open $::env(TRUNK_TABLE) w]
  puts $channel ".. Generated by flow/trunk_current.tcl from [file tail $database] and its ss and ff SPEF. Do not edit."
  puts $channel ""
  puts $channel $rule
  foreach row [concat [list $header] [list RULE] $table [list RULE]] {
    if {$row eq "RULE"} {
      puts $channel $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $cells "  "]]
  }
  close $channel
  puts "trunk_current: wrote $::env(TRUNK_TABLE)"
}

if {$misses > 0} {
  puts "trunk_current: FAIL, $misses segment and corner figures over the kit's rules"
  exit 1
}
puts "trunk_current: PASS, [dict size $segments] segments within the kit's rules at ss and ff"
