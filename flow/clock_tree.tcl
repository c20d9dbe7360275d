# Balanced clock tree

namespace eval clock_tree {
  variable leaf_size 30
  variable branch_leaf_size 16
  variable leaf_span 180
  variable group_span 300
  variable group_size 60
  variable node_cells {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
  variable wire_cap_per_um 0.0002
  variable max_fanout 5
  variable nodes {}
  variable leaves {}
  variable count 0
}

# List the loads of a net as {iterm x y}
proc clock_tree::loads {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# List the clock pins that a net reaches through the cells of the tree and the clock gates
proc clock_tree::sinks {net} {
  set pins {}
  foreach load [loads $net] {
    set iterm [lindex $load 0]
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(clk(buf|inv)|sdlclkp)_} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the centroid of a list of {item x y}
proc clock_tree::centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split sinks into two equal halves at the median of the longer side of their box
proc clock_tree::split {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Create a tree cell at (x, y) driven by a net, and return its output net
proc clock_tree::cell {master prefix input x y} {
  variable count
  set name ${prefix}_[incr count]
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Move a list of {iterm x y} onto a net
proc clock_tree::move_loads {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Build one branch: an inverter at every split and leaf cells at the given depth
# Every branch has the same depth, split in two at the first level and in four below, so every path passes the
# same number of cells. A leaf group wider than group_span or larger than branch_leaf_size gets several leaf cells
# on the same node. These leaves take at most 16 flops, because a clkbuf_8 over 22 flops and 300 um gave 0.2 ns
# of clock slew at tt.
proc clock_tree::branch {input sinks level depth label polarity} {
  variable group_span
  variable branch_leaf_size
  variable node_cells
  variable nodes
  variable leaves
  if {$level == $depth} {
    set master [expr {$polarity > 0 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkinv_16"}]
    foreach cluster [clusters $sinks $group_span $branch_leaf_size] {
      lassign [clear_of_macros {*}[centroid $cluster] $cluster] x y
      set output [cell $master clkleaf_$label $input $x $y]
      move_loads $cluster $output
      lappend leaves [list [[$output getFirstOutput] getInst] $polarity]
    }
    return
  }
  lassign [clear_of_macros {*}[centroid $sinks] $sinks] x y
  set output [cell [lindex $node_cells end] clk${level}_$label $input $x $y]
  set polarity [expr {-$polarity}]
  lappend nodes [list [[$output getFirstOutput] getInst] $output $level $polarity]
  foreach half [split $sinks] {
    foreach part [split $half] {
      if {[llength $part] > 0} {
        branch $output $part [expr {$level + 1}] $depth $label $polarity
      }
    }
  }
}

# Move a point that falls on a macro to the side of the macro that is closest to the sinks in all
# A node whose sinks lie around a macro landed on its far edge after legalization, and its wires then ran round
# the macro. The global router saw them cross it, and the detailed route made the branch 0.3 ns later.
proc clock_tree::clear_of_macros {x y sinks} {
  set block [ord::get_db_block]
  set clearance [expr {int(($::macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $clearance}]
    set y_min [expr {[$box yMin] - $clearance}]
    set x_max [expr {[$box xMax] + $clearance}]
    set y_max [expr {[$box yMax] + $clearance}]
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    # Leave room for the cell, whose origin is its lower left corner
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {$x_min - 15 * $dbu}]
    set below [expr {$y_min - 3 * $dbu}]
    set best {}
    foreach point [list [list $left $y] [list $x_max $y] [list $x $below] [list $x $y_max]] {
      lassign $point px py
      set distance 0
      foreach sink $sinks {
        incr distance [expr {abs([lindex $sink 1] - $px) + abs([lindex $sink 2] - $py)}]
      }
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $point $distance]
      }
    }
    return [lindex $best 0]
  }
  return [list $x $y]
}

# Return the half perimeter of the box of a list of {item x y}, in um
proc clock_tree::span {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

# Split sinks at the median until each group is compact and holds at most leaf_size sinks
proc clock_tree::clusters {sinks {span_limit 0} {size_limit 0}} {
  variable leaf_size
  variable leaf_span
  if {$span_limit == 0} {
    set span_limit $leaf_span
  }
  if {$size_limit == 0} {
    set size_limit $leaf_size
  }
  if {[llength $sinks] <= $size_limit && [span $sinks] <= $span_limit} {
    return [list $sinks]
  }
  set groups {}
  foreach part [split $sinks] {
    if {[llength $part] > 0} {
      lappend groups {*}[clusters $part $span_limit $size_limit]
    }
  }
  return $groups
}

# Build a tree below a net over its loads, which must carry the true clock, and return its depth
# The depth is set for groups of up to group_size sinks at the last level, which the leaves then share out. Each
# level costs about 0.5 ns at ss, so one level fewer is what keeps clk_core under its insertion limit.
proc clock_tree::build {net label} {
  variable group_size
  set sinks [loads $net]
  lappend ::clock_tree::nodes [list [[$net getFirstOutput] getInst] $net 0 1]
  set depth 1
  while {2 * (1 << (2 * ($depth - 1))) * $group_size < [llength $sinks]} {
    incr depth
  }
  if {$depth == 1} {
    branch $net $sinks 1 1 $label 1
  } else {
    foreach half [split $sinks] {
      branch $net $half 1 $depth $label 1
    }
  }
  return $depth
}

# Return the input capacitance of a pin of a master at the first corner, in pF
proc clock_tree::input_cap {master pin} {
  set port [lindex [get_lib_pins */[$master getName]/$pin] 0]
  return [get_property $port capacitance]
}

# Size each node of the tree for its load, from the leaves up
proc clock_tree::size_nodes {} {
  variable nodes
  variable node_cells
  variable wire_cap_per_um
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach node [lsort -integer -decreasing -index 2 $nodes] {
    lassign $node inst net level
    if {$level == 0} {
      continue
    }
    set xs {}
    set ys {}
    set load 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm getIoType] eq "INPUT"} {
        set load [expr {$load + [input_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]}]
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set wire [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set load [expr {$load + $wire * $wire_cap_per_um}]
    set master [lindex $node_cells [expr {$load > 0.10 ? 2 : ($load > 0.04 ? 1 : 0)}]]
    $inst swapMaster [$db findMaster $master]
  }
}

# Return the latest rising clock arrival at a database pin
proc clock_tree::arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Return the mean arrival over the clock pins below an output pin, and the delay from the input pin to them
proc clock_tree::delay {input output} {
  set arrivals [lmap sink [sinks [$output getNet]] {arrival $sink}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [expr {$mean - [arrival $input]}]]
}

# Move each cell onto the tree net whose arrival, plus the cell's own delay, lands closest to the target
# A cell is moved only when it misses the target by more than the tolerance. Each candidate is {net polarity} and
# each cell {input output polarity}, and a cell takes only a net of its own polarity that has fewer than
# max_fanout loads, so that no node is loaded past its size. One more choice is a feeder: a clkbuf_16 of its own
# beside the root driver, estimated at the root arrival plus 0.5 ns, for cells too slow for any node; a cell
# behind a feeder stays there. Distance costs 0.2 ns a millimetre. Returns the number moved and the cells.
proc clock_tree::rehang {cells candidates root target tolerance} {
  variable max_fanout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set measured {}
  foreach candidate $candidates {
    lappend measured [list {*}$candidate [arrival [[lindex $candidate 0] getFirstOutput]]]
  }
  lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
  set feeder_arrival [expr {[arrival [$root getFirstOutput]] + 0.5}]
  set moved 0
  set updated {}
  foreach cell $cells {
    lassign $cell input output polarity
    lassign [delay $input $output] mean delay
    if {abs($mean - $target) <= $tolerance || [string match clkbuf_feed* [[$input getInst] getName]]} {
      lappend updated $cell
      continue
    }
    lassign [$input getAvgXY] found x y
    set distance [expr {(abs($root_x - $x) + abs($root_y - $y)) / double($dbu) / 1000.0}]
    set best {}
    if {$polarity > 0} {
      set best [list feeder [expr {abs($feeder_arrival + $delay - $target) + 0.2 * $distance}]]
    }
    foreach candidate $measured {
      lassign $candidate net net_polarity net_arrival
      if {$net_polarity != $polarity || [llength [loads $net]] >= $max_fanout} {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu) / 1000.0}]
      set cost [expr {abs($net_arrival + $delay - $target) + 0.2 * $distance}]
      if {$best eq {} || $cost < [lindex $best 1]} {
        set best [list $net $cost]
      }
    }
    if {$best eq {} || [lindex $best 0] eq [$input getNet]} {
      lappend updated $cell
      continue
    }
    $input disconnect
    if {[lindex $best 0] eq "feeder"} {
      set feeder [cell sky130_fd_sc_hd__clkbuf_16 clkbuf_feed $root $root_x $root_y]
      $input connect $feeder
      set input [[[$feeder getFirstOutput] getInst] findITerm A]
    } else {
      $input connect [lindex $best 0]
    }
    lappend updated [list $input $output $polarity]
    incr moved
  }
  return [list $moved $updated]
}

# Size cells so that the sinks below each land closest to a common arrival, and return that arrival
# Each cell is {inst polarity}, and every cell is tried at every size of its kind. Unless it is given, the common
# arrival is the median of the cells at their fastest, so only the early half is slowed and the insertion delay
# does not grow.
proc clock_tree::size_for_arrival {cells sizes {target ""}} {
  set db [ord::get_db]
  set arrivals {}
  set count [tcl::mathfunc::max {*}[lmap {kind choices} $sizes {llength $choices}]]
  for {set index 0} {$index < $count} {incr index} {
    foreach entry $cells {
      lassign $entry inst polarity
      set choices [dict get $sizes [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]]
      $inst swapMaster [$db findMaster [lindex $choices [expr {min($index, [llength $choices] - 1)}]]]
    }
    estimate_parasitics -placement
    foreach entry $cells {
      set inst [lindex $entry 0]
      set output [$inst findITerm [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      dict lappend arrivals [$inst getName] [lindex [delay [$inst findITerm A] $output] 0]
    }
  }
  if {$target eq ""} {
    set fastest [lsort -real [lmap entry $cells {tcl::mathfunc::min {*}[dict get $arrivals [[lindex $entry 0] getName]]}]]
    set target [lindex $fastest [expr {[llength $fastest] / 2}]]
  }
  foreach entry $cells {
    set inst [lindex $entry 0]
    set choices [dict get $sizes [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]]
    set errors [lmap arrival [dict get $arrivals [$inst getName]] {expr {abs($arrival - $target)}}]
    set index [lindex [lsort -real -indices $errors] 0]
    $inst swapMaster [$db findMaster [lindex $choices [expr {min($index, [llength $choices] - 1)}]]]
  }
  return $target
}

# Hang a cell input on the nearest candidate net of a polarity, preferring nets that have room for it
proc clock_tree::hang_nearest {input candidates polarity} {
  variable max_fanout
  lassign [$input getAvgXY] found x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {[llength [loads $net]] >= $max_fanout} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
}

# Remove tree cells that drive nothing, from the leaves up
proc clock_tree::prune {} {
  variable nodes
  set kept {}
  set removed 0
  foreach node [lsort -integer -decreasing -index 2 $nodes] {
    lassign $node inst net level
    if {$level > 0 && [llength [loads $net]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept $node
    }
  }
  set nodes $kept
  return $removed
}

# Return the earliest and latest clock arrival below a tree cell's output
proc clock_tree::sink_range {iterm} {
  set times [lmap sink [sinks [$iterm getNet]] {arrival $sink}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Bring the clk_core clock pins outside the schedule into a window, on the parasitics loaded now
# Every choice is made before the first change, because a change drops the parasitics of the nets it touches. A
# late clock gate that is heavily loaded gets a clkbuf_16 beside its output. The latest flop elsewhere then ends
# the window, unless an end is given, and every leaf and SRAM port whose sinks all arrive before its start gets a
# clkbuf_2 ahead of its input. The new cells are named after the stage. Returns the number of cells added and
# the end of the window.
proc clock_tree::balance {window stage {window_end ""}} {
  set block [ord::get_db_block]
  set scheduled [concat {*}[lmap entry $::skew_schedule {lindex $entry 2}]]
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[llength [lmap pattern $scheduled {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
      lappend arrivals [list $name [get_property $pin arrival_max_rise]]
    }
  }
  set times [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  set nominal [lindex $times [expr {[llength $times] / 2}]]

  # Find the late gates that drive a long, heavy net
  # A gate that drives its leaves over a millimetre of wire takes about 1 ns at ss for its rising edge. A lightly
  # loaded gate only gets later with a buffer, so a gate qualifies by its own delay.
  set late_gates {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    lassign [sink_range $output] earliest latest
    set gate_delay [expr {[arrival $output] - [arrival [$inst findITerm CLK]]}]
    if {$latest > $nominal + 0.25 && $gate_delay > 0.8} {
      lappend late_gates [list $inst $gate_delay $latest]
      foreach sink [sinks [$output getNet]] {
        dict set gated [[$sink getInst] getName] 1
      }
    }
  }

  # Find the leaves and SRAM ports before the window
  # A cell qualifies only if its latest sink stays inside the window after the pad's longest delay, because a pad
  # that overshoots the window end sets a new one.
  set pad_delay 0.35
  set spread_rule [info exists ::balance_margin]
  if {$window_end eq ""} {
    set window_end [tcl::mathfunc::max {*}[lmap entry $arrivals {
      expr {[dict exists $gated [lindex $entry 0]] ? [continue] : [lindex $entry 1]}
    }]]
    if {$spread_rule} {
      set window_end [expr {$window_end + $::balance_margin}]
    }
  }
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkinv_sram_* $name] ||
        ([string match clkleaf_* $name] && ![string match clkleaf_sram_* $name])} {
      lappend leaves [list $inst {*}[sink_range [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]]]
    }
  }
  set window_start [expr {$window_end - $window}]

  # Keep the window start clear of every leaf under the spread rule
  # A rebuild on another host can move an arrival by under a picosecond, so the start moves earlier until no
  # leaf's earliest sink lies within the guard of it, and a leaf whose padded latest sink comes within the guard
  # of the window end is left alone.
  set guard 0.0
  if {$spread_rule} {
    set guard $::balance_guard
    while {[llength [lmap entry $leaves {
      expr {abs([lindex $entry 1] - $window_start) < $guard ? 1 : [continue]}
    }]] > 0} {
      set window_start [expr {$window_start - $guard}]
    }
  }
  set early_cells {}
  foreach entry $leaves {
    lassign $entry inst earliest latest
    if {$earliest < $window_start && $latest + $pad_delay <= $window_end - $guard} {
      lappend early_cells [list $inst $earliest]
    }
  }
  puts [format "clock_tree: clk_core nominal %.3f ns, spread %.3f to %.3f ns, window %.3f to %.3f ns" $nominal \
    [lindex $times 0] [lindex $times end] $window_start $window_end]
  puts [format "clock_tree: %d late gates, %d early leaves and SRAM ports" [llength $late_gates] [llength $early_cells]]

  # Buffer each late gate
  foreach entry $late_gates {
    lassign $entry inst gate_delay latest
    set output [$inst findITerm GCLK]
    lassign [$output getAvgXY] found x y
    set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set loads [loads [$output getNet]]
    move_loads $loads [cell sky130_fd_sc_hd__clkbuf_16 clkdrive_${stage}_$label [$output getNet] $x $y]
    puts [format "clock_tree: %s takes %.3f ns and drives %d leaves up to %.3f ns, now through a clkbuf_16" \
      [$inst getName] $gate_delay [llength $loads] $latest]
  }

  # Delay each early leaf and SRAM port
  # A clkbuf_2 ahead of a clock leaf or port inverter adds 0.25 to 0.35 ns at ss. An SRAM port is delayed ahead of
  # its inverter, which drives the macro and its read registers, so they move together and the read-register
  # rule holds.
  foreach entry $early_cells {
    lassign $entry inst earliest
    set input [$inst findITerm A]
    lassign [$input getAvgXY] found x y
    move_loads [list [list $input $x $y]] [cell sky130_fd_sc_hd__clkbuf_2 clkpad_$stage [$input getNet] $x $y]
    puts [format "clock_tree: %s from %.3f ns, delayed by a clkbuf_2" [$inst getName] $earliest]
  }
  return [list [expr {[llength $late_gates] + [llength $early_cells]}] $window_end]
}

# Give every node whose net is heavier than a limit, in pF, a twin beside it that takes half of its loads
# A clkinv_16 with a fast edge into half a picofarad puts more RMS current through its met1 and met2 pin access
# than the kit allows for a 0.14 um wire. Two inverters in parallel each charge half the net. Returns the count.
proc clock_tree::split_heavy {limit} {
  variable nodes
  variable wire_cap_per_um
  set twins {}
  foreach node $nodes {
    lassign $node inst net level polarity
    set sinks [loads $net]
    if {$level == 0 || [llength $sinks] < 2} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set load [expr {[span [concat $sinks [list [list driver $x $y]]]] * $wire_cap_per_um}]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set load [expr {$load + [input_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]}]
    }
    if {$load <= $limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set prefix [regsub {_\d+$} [$inst getName] {}]
    set twin_net [cell [[$inst getMaster] getName] $prefix [[$inst findITerm A] getNet] $x $y]
    move_loads [lindex [split $sinks] 1] $twin_net
    lappend twins [list [[$twin_net getFirstOutput] getInst] $twin_net $level $polarity]
    puts [format "clock_tree: %s carries %.3f pF, half of its %d loads moved to a twin" [$inst getName] $load \
      [llength $sinks]]
  }
  lappend nodes {*}$twins
  return [llength $twins]
}
