# Stand-alone constraints and clock reference figures

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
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

# Take each clock's reference register from the constraints as the timer holds them
close [file tempfile written handoff_sdc.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set references {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\] .*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} \
      $line -> direction clock pin]} {
    dict set references $clock [string trim $pin "{}"] 1
  }
}
close $channel
file delete $written
if {![dict size $references]} {
  error "handoff_sdc: the constraints hold no port budget against a reference register"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "handoff_sdc: $clock has [dict size $pins] reference registers ([dict keys $pins])"
  }
  dict set references $clock [lindex [dict keys $pins] 0]
}

# Return {rise {early late} fall {early late}} of one pin's clock latency in ns at a corner
# report_arrival gives each edge of the clock separately, and the edge's time in the waveform is taken off.
proc latencies {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 7 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late \
        fall_early fall_late]} {
      continue
    }
    if {$name ne $clock} continue
    set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
    foreach transition {rise fall} {
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {$early eq "---"} continue
      set early [expr {$early - $offset}]
      set late [expr {$late - $offset}]
      if {[dict exists $found $transition]} {
        lassign [dict get $found $transition] known_early known_late
        set early [expr {min($early, $known_early)}]
        set late [expr {max($late, $known_late)}]
      }
      dict set found $transition [list $early $late]
    }
  }
  if {![dict size $found]} {
    error "handoff_sdc: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return $found
}

# Check that every clock has the default waveform, whose falling edge is at half the period
with_output_to_variable text {report_clock_properties}
dict for {clock reference} $references {
  set period [get_property [get_clocks $clock] period]
  if {![regexp -line "^$clock\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*$" $text -> shown rise fall]
      || abs($rise) > 0.005 || abs($fall - $period / 2) > 0.005} {
    error "handoff_sdc: $clock has no waveform of {0 [expr {$period / 2}]} in report_clock_properties"
  }
}

# Measure each reference against the clock's arrival at the block's pin
# The pin's own arrival is the delay of the SDC's driving cell, which a chip-level timer replaces with its own.
# The mean leaves out the SRAMs and any register that drives a clock, as the constraints' reference does.
set figures {}
foreach clock [lsort [dict keys $references]] {
  set reference [dict get $references $clock]
  set port [get_property [get_clocks $clock] sources]
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    error "handoff_sdc: no net named like the clock port [get_full_name $port]"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set registers [all_registers -clock $clock -clock_pins]
  set rising [all_registers -rise_clock $clock -clock_pins]
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $rising] + [llength $falling] != [llength $registers]} {
    error "handoff_sdc: the clock pins of $clock are not split exactly into rising and falling edges"
  }
  set sinks {}
  foreach {edge pins} [list rise $rising fall $falling] {
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set in_mean [expr {![get_property $cell is_memory]}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set in_mean 0
        }
      }
      dict set sinks [get_full_name $pin] [list $pin $edge $in_mean]
    }
  }
  foreach corner $corners {
    set pin_early 0.0
    set pin_late 0.0
    foreach load $loads {
      lassign [dict get [latencies $load $clock $corner] rise] early late
      set pin_early [expr {max($pin_early, $early)}]
      set pin_late [expr {max($pin_late, $late)}]
    }
    lassign [dict get [latencies [get_pins $reference] $clock $corner] rise] reference_early reference_late
    set total 0.0
    set counted 0
    set latest 0.0
    dict for {label entry} $sinks {
      lassign $entry pin edge in_mean
      set found [latencies $pin $clock $corner]
      if {![dict exists $found $edge]} {
        error "handoff_sdc: no $edge arrival of $clock at $label at $corner"
      }
      lassign [dict get $found $edge] early late
      set latest [expr {max($latest, $late)}]
      if {$in_mean} {
        set total [expr {$total + ($early + $late) / 2}]
        incr counted
      }
    }
    set mean [expr {$total / $counted}]
    lappend figures [list $clock $corner $reference [llength $registers] \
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
set budgets {}
set text {}
foreach line $lines {
  if {[regexp {^source .*sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set budgets $variable "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"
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
  dict for {variable words} $budgets {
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
