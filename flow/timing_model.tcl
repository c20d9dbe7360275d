# Early and late timing models of the block

# Replace every input's driving cell by the transition that it gives at the port
# write_timing_model counts a driving cell's delay into every arc, but the arcs need the driver's slew.
proc drivers_to_transitions {} {
  foreach port [all_inputs] {
    set pin [sta::find_pin [get_full_name $port]]
    set slews {}
    foreach transition {rise fall} {
      foreach limit {max min} {
        dict set slews $transition $limit [get_property $pin slew_${limit}_$transition]
      }
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    dict for {transition limits} $slews {
      dict for {limit slew} $limits {
        set_input_transition -$transition -$limit $slew $port
      }
    }
  }
}

# Return the port arcs of a Liberty model as {pin related_pin timing_type} triples
proc model_arcs {library} {
  set arcs {}
  set pin ""
  set channel [open $library]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s+related_pin : "([^"]+)";} $line -> related]} continue
    if {[regexp {^\s+timing_type : (setup_rising|hold_rising|rising_edge);} $line -> type]} {
      lappend arcs [list $pin $related $type]
    }
  }
  close $channel
  return $arcs
}

# Return the figure of one arc and transition in ns, or "" where an exception or nothing times it
# The constraints put every port budget at zero against the clock edge, so a port's slack gives the arc directly.
proc arc_figure {pin related type transition} {
  set period [expr {[get_property [get_clocks $related] period]}]
  switch $type {
    setup_rising { set arguments [list -${transition}_from [get_ports $pin] -to [get_clocks $related] -path_delay max] }
    hold_rising { set arguments [list -${transition}_from [get_ports $pin] -to [get_clocks $related] -path_delay min] }
    late { set arguments [list -from [get_clocks $related] -${transition}_to [get_ports $pin] -path_delay max] }
    early { set arguments [list -from [get_clocks $related] -${transition}_to [get_ports $pin] -path_delay min] }
  }
  set slack ""
  foreach path_end [find_timing_paths {*}$arguments -group_path_count 1] {
    if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
      return ""
    }
    set value [expr {[$path_end slack] * 1e9}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return ""
  }
  switch $type {
    setup_rising { return [expr {$period - $slack}] }
    hold_rising { return [expr {-$slack}] }
    late { return [expr {$period - $slack}] }
    early { return $slack }
  }
}

# Return {pin related type transition} -> figure for every arc, at the session's present derates
proc arc_figures {arcs} {
  set figures {}
  foreach arc $arcs {
    lassign $arc pin related type
    set types [expr {$type eq "rising_edge" ? {late early} : [list $type]}]
    foreach kind $types {
      foreach transition {rise fall} {
        dict set figures [list $pin $related $kind $transition] [arc_figure $pin $related $kind $transition]
      }
    }
  }
  return $figures
}

# Return {port kind transition} -> clock insertion in ns for every clock, where kind is early_min, early_max,
# late_min or late_max
# A figure is the earliest or latest arrival over the clock's register clock pins on one side, counted from the
# clock's arrival at its port, as write_timing_model counts its clock tree paths.
proc insertion_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set source [get_property $clock sources]
    set port [get_full_name $source]
    set pins [all_registers -clock $clock -clock_pins]
    foreach transition {rise fall} {
      foreach {side limit} {early min late max} {
        set start [get_property $source arrival_${limit}_$transition]
        set values [lmap pin $pins {expr {[get_property $pin arrival_${limit}_$transition] - $start}}]
        dict set figures [list $port ${side}_min $transition] [tcl::mathfunc::min {*}$values]
        dict set figures [list $port ${side}_max $transition] [tcl::mathfunc::max {*}$values]
      }
    }
  }
  return $figures
}

# Write the early and late models: OpenROAD's model plus the derates' share of every arc
# write_timing_model leaves out set_timing_derate, so each arc is timed once with the constraints' derates and once
# without, and the difference is added to the model's value. Its clock-to-output tables hold the latest path, so
# the early side is shifted from that one. Arcs that an exception bounds keep the model's value. The clock tree
# paths are shifted the same way, by the early derate in the early model and by the late one in the late model.
proc write_derated_models {library early_library late_library} {
  set arcs [model_arcs $library]
  set derated [arc_figures $arcs]
  set derated_insertion [insertion_figures]
  unset_timing_derate
  set plain [arc_figures $arcs]
  set plain_insertion [insertion_figures]
  set shifts {}
  set kept 0
  dict for {key value} $derated {
    lassign $key pin related kind transition
    set base [dict get $plain [list $pin $related [expr {$kind eq "early" ? "late" : $kind}] $transition]]
    if {$value eq "" || $base eq ""} {
      incr kept
      continue
    }
    dict set shifts $key [expr {$value - $base}]
  }
  puts [format "timing_model: %d arcs and transitions shifted by the derates, %d kept as written" \
    [dict size $shifts] $kept]
  dict for {key value} $derated_insertion {
    lassign $key port kind transition
    dict set shifts [list $port "" $kind $transition] [expr {$value - [dict get $plain_insertion $key]}]
  }

  # Rewrite the model's values, once for each side
  set channel [open $library]
  set lines [split [read $channel] \n]
  close $channel
  foreach {side output} [list early $early_library late $late_library] {
    set text {}
    set pin ""
    set related ""
    set type ""
    set sense ""
    set table ""
    set insertion_arcs 0
    foreach line $lines {
      regexp {^\s+pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s+timing\(\) \{} $line]} {
        set related ""
        set type ""
        set sense ""
      }
      regexp {^\s+related_pin : "([^"]+)";} $line -> related
      regexp {^\s+timing_type : (\w+);} $line -> type
      regexp {^\s+timing_sense : (\w+);} $line -> sense
      regexp {^\s+(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
      if {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set kind [expr {$type eq "rising_edge" ? $side : $type}]
        set key [list $pin $related $kind $transition]

        # Check that every clock tree path gets its derate
        if {[regexp {^(min|max)_clock_tree_path$} $type -> limit]} {
          set key [list $pin "" ${side}_$limit $transition]
          if {$sense ne "positive_unate" || ![dict exists $shifts $key]} {
            error "timing_model: no derate found for the $sense $type $transition arc of $pin"
          }
          incr insertion_arcs
        }
        if {$table ni {rise_transition fall_transition} && [dict exists $shifts $key]} {
          set shift [dict get $shifts $key]
          set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
          set line "$head$values$tail"
        }
      }
      if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
        set line "library (${name}_$side) \{"
      }
      lappend text $line
    }
    set channel [open $output w]
    puts -nonewline $channel [join $text \n]
    close $channel
    puts "timing_model: $insertion_arcs clock insertion values of the $side model shifted by the derates"
  }
}
