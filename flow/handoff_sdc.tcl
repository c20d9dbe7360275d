# Stand-alone constraints and clock reference figures

source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set source_sdc [set sdc_$mode]

# Load every corner with its hand-off SPEF, so that one reference register serves all three
read_db $build_dir/final.odb
set corners {ss tt ff}
source $project_root/flow/libraries.tcl
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/${design}_$corner.spef
}

# Read the mode's constraints as sign-off does, which picks the reference registers
set ::clock_tree_built 1
read_sdc $source_sdc
if {![array exists ::clock_arrival::chosen] || [info commands ::clock_arrival::edges] eq ""} {
  error "handoff_sdc: the constraints chose no reference register"
}
sta::worst_slack_cmd max

# Return {early late} of one pin's latency in ns at a corner, for the clock edge active at the pin
# It uses the latency procedures of the helper that the constraints source, so that the figures are those of the
# reference that the constraints take.
proc latency {pin clock corner {edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq ""} {
    set edge [::clock_arrival::active_edge $vertex]
  }
  set times {}
  foreach side {min max} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key name at
      if {$name eq $clock && $at eq $corner} {
        lappend found $time
      }
    }
    if {![llength $found]} {
      error "handoff_sdc: no $side arrival of $clock at [sta::get_full_name $pin] at $corner"
    }
    lappend times [expr {[tcl::mathfunc::$side {*}$found] * 1e9}]
  }
  return $times
}

# Measure each reference against the clock's arrival at the block's pin
# The pin's own arrival is the delay of the SDC's driving cell, which a chip-level timer replaces with its own.
set figures {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set reference $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set label [sta::get_full_name $reference]
  if {[llength [get_pins $label]] != 1} {
    error "handoff_sdc: the reference $label does not name exactly one pin"
  }
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set loads [get_pins -of_objects [get_nets [[$port getNet] getName]]]
  set registers [all_registers -clock $clock -clock_pins]
  foreach corner $corners {
    set pin_early 0.0
    set pin_late 0.0
    foreach load $loads {
      if {[get_property $load direction] ne "input"} continue
      lassign [latency $load $clock $corner rise] early late
      set pin_early [expr {max($pin_early, $early)}]
      set pin_late [expr {max($pin_late, $late)}]
    }
    lassign [latency $reference $clock $corner rise] reference_early reference_late
    set mean [mean_clock_arrival $clock $corner]
    set latest 0.0
    foreach register $registers {
      set latest [expr {max($latest, [lindex [latency $register $clock $corner] 1])}]
    }
    lappend figures [list $clock $corner $label [llength $registers] \
      [format %.4f $pin_early] [format %.4f $pin_late] \
      [format %.4f [expr {$reference_early - $pin_early}]] [format %.4f [expr {$reference_late - $pin_late}]] \
      [format %.4f [expr {$mean - ($pin_early + $pin_late) / 2}]] [format %.4f [expr {$latest - $pin_late}]]]
    puts [format "handoff_sdc: %s %s reference %.3f / %.3f ns, mean %.3f ns, latest %.3f ns from the pin" \
      $clock $corner {*}[lrange [lindex $figures end] 6 end]]
  }
}

# Write the figures
set columns {clock corner reference registers pin_early_ns pin_late_ns reference_early_ns reference_late_ns
  mean_ns latest_ns}
set channel [open $handoff_dir/clock_reference_$mode.tsv w]
puts $channel [join $columns \t]
foreach row $figures {
  puts $channel [join $row \t]
}
close $channel

# Resolve the constraints' clock references to the chosen registers
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel
set references {}
set text {}
foreach line $lines {
  if {[regexp {^source .*sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set pin [lindex [array get ::clock_arrival::chosen $clock,*] 1]
    dict set references $variable "-clock $clock -reference_pin \[get_pins {[sta::get_full_name $pin]}\]"
    continue
  }
  if {$line eq "# Port budgets count from the mean clock arrival at the registers"} {
    lappend text "# Port budgets count from the clock arrival at one register near the mean of all registers"
    lappend text "# Each clock's reference register arrives after the clock at the block's pin (early and late, ns):"
    foreach row $figures {
      lassign $row clock corner label count pin_early pin_late early late mean latest
      lappend text [format "#   %-8s %s  %.3f / %.3f, register mean %.3f, latest of %d clock pins %.3f" \
        $clock $corner $early $late $mean $count $latest]
    }
    continue
  }
  dict for {variable words} $references {
    set line [string map [list "{*}\$$variable" $words] $line]
  }
  lappend text $line
}
set text [join $text \n]

# Time the routed block with propagated clocks
set conditional {# Propagated clocks? once the tree is built\nif \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  set_propagated_clock \[all_clocks\]\n\}}
if {![regsub $conditional $text "# Propagated clocks of the routed block\nset_propagated_clock \[all_clocks\]" text]} {
  error "handoff_sdc: $source_sdc has no propagated-clock block in the expected form"
}

# Stop on anything that still needs the sign-off helper
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built "{*}"} {
  if {[string first $word $text] >= 0} {
    error "handoff_sdc: '$word' is left in the stand-alone constraints"
  }
}

# Write the stand-alone constraints under a title of their own
set title [lindex [split $text \n] 0]
set body [join [lrange [split $text \n] 1 end] \n]
set output $handoff_dir/${design}_$mode.sdc
set channel [open $output w]
puts $channel "$title, stand-alone"
puts $channel "# Generated by flow/handoff_sdc.tcl from [file tail $source_sdc] and the routed block; do not edit"
puts -nonewline $channel $body
close $channel
puts "handoff_sdc: wrote $output and clock_reference_$mode.tsv"
