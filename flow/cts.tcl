# Clock tree

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/sram_clocks.tcl
source $project_root/flow/clock_tree.tcl
source $project_root/flow/report.tcl
set stage [expr {[info exists ::env(CTS_STAGE)] ? $::env(CTS_STAGE) : "tree"}]
read_db $build_dir/[expr {$stage eq "tree" ? "place.odb" : "cts.odb"}]
source $project_root/flow/libraries.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {$stage eq "tree"} {

  read_sdc $sdc_func
  set core [$block getCoreArea]

  # Move each clock mux beside its functional clock pin, at the larger drive
  # The mux2_4 of the wrapper took 0.44 ns at ss into the first trunk inverter.
  foreach port {clk_core pclk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    $mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
    set width [[$mux getMaster] getWidth]
    set height [[$mux getMaster] getHeight]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin_box yMin] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts [format "cts: %s placed at (%.1f, %.1f) beside %s" [$mux getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $port]
  }

  # Take the SRAM clock pins off the clock net
  # Each port is clocked later side by side with its read registers, because a macro on a branch apart from its
  # registers can be clocked early, and its registers would then sample read data after it has gone.
  foreach macro [sram_instances] {
    foreach pin {clk0 clk1} {
      [$macro findITerm $pin] disconnect
    }
  }
  puts "cts: [llength [sram_instances]] SRAMs taken off the clock net"

  # Run a trunk of inverters from each clock mux to the centre of its registers
  # A clkinv_16 drives the long wire in about half the time of a clkbuf_16 at ss. The trunk has an odd number of
  # segments, so an even number of inverters.
  set trunk_cell sky130_fd_sc_hd__clkinv_16
  set trunk_step [expr {1800 * $dbu}]
  set tree_roots {}
  set trunk_nets {}
  foreach clock {clk_core pclk} {
    set xs {}
    set ys {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set mux [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    lassign [$mux getLocation] mux_x mux_y
    set distance [expr {abs($centre_x - $mux_x) + abs($centre_y - $mux_y)}]
    set segments [expr {max(1, int(ceil($distance / double($trunk_step)))) | 1}]

    # Chain the inverters, then move every load of the mux onto the last one
    set root_net [[$mux findITerm X] getNet]
    set loads [clock_tree::loads $root_net]
    set net $root_net
    set polarity 1
    for {set index 0} {$index <= $segments} {incr index} {
      set x [expr {$mux_x + ($centre_x - $mux_x) * $index / $segments}]
      set y [expr {$mux_y + ($centre_y - $mux_y) * $index / $segments}]
      set net [clock_tree::cell $trunk_cell clkinv_trunk_$clock $net $x $y]
      set polarity [expr {-$polarity}]
      dict lappend trunk_nets $clock [list $net $polarity]
    }
    clock_tree::move_loads $loads $net
    dict set tree_roots $clock $net
    puts [format "cts: %s trunk of %d inverters over %.0f um" $clock [expr {$segments + 1}] \
      [expr {$distance / double($dbu)}]]
  }

  # Give the feeders of clk_core an inverter of their own beside the last one of the trunk
  # Some thirty feeders on the root net would slow every leaf behind it.
  set trunk_net [lindex [dict get $trunk_nets clk_core] end-1 0]
  lassign [[[[dict get $tree_roots clk_core] getFirstOutput] getInst] getLocation] x y
  set feeder_root [clock_tree::cell $trunk_cell clkinv_trunk_clk_core $trunk_net $x $y]

  # Take the clock gates and the SRAM read registers off the root of clk_core
  set root [dict get $tree_roots clk_core]
  set gates {}
  foreach load [clock_tree::loads $root] {
    set iterm [lindex $load 0]
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      lappend gates [$iterm getInst]
    }
  }
  set sram_ports {}
  foreach macro [sram_instances] {
    foreach port {0 1} {
      set registers [sram_read_registers $macro $port]
      if {[llength $registers] > 0} {
        foreach register $registers {
          [$register findITerm CLK] disconnect
        }
        lappend sram_ports [list $macro $port $registers]
      }
    }
  }

  # Build the tree of each clock over its remaining flops
  # The inverters from the second level down are the places where the gates and SRAM ports can hang. The trunk
  # and the first level are kept free of them, because every path passes through those.
  set clock_cells {}
  set clock_candidates {}
  foreach clock {clk_core pclk} {
    set clock_tree::nodes {}
    set clock_tree::leaves {}
    clock_tree::build [dict get $tree_roots $clock] $clock

    # Twin the heavy nodes, in more rounds where a release asks, because twins load their parents
    # The RMS current of a clock net grows with the root of the frequency, so a faster release sets a lower limit.
    set twin_limit [expr {[info exists clock_twin_limit] ? $clock_twin_limit : 0.3}]
    set twin_rounds [expr {[info exists clock_twin_rounds] ? $clock_twin_rounds : 1}]
    for {set round 1} {$round <= $twin_rounds && [clock_tree::split_heavy $twin_limit] > 0} {incr round} {}

    # Give the last trunk inverter a twin that takes half of the first level, where a release asks
    if {$clock eq "clk_core" && [info exists clock_root_twin] && $clock_root_twin} {
      set root_net [dict get $tree_roots $clock]
      set driver [[$root_net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set twin_net [clock_tree::cell $trunk_cell clkinv_trunk_$clock [[$driver findITerm A] getNet] $x $y]
      clock_tree::move_loads [lindex [clock_tree::split [clock_tree::loads $root_net]] 1] $twin_net
      puts "cts: $clock root inverter [$driver getName] twinned"
    }
    set candidates {}
    foreach node $clock_tree::nodes {
      if {[lindex $node 2] >= 2} {
        lappend candidates [list [lindex $node 1] [lindex $node 3]]
      }
    }
    dict set clock_cells $clock {}
    dict set clock_leaves $clock $clock_tree::leaves
    dict set clock_candidates $clock $candidates
    dict set clock_nodes $clock $clock_tree::nodes
    puts "cts: $clock tree of [llength $clock_tree::nodes] inverters and [llength $clock_tree::leaves] leaves"
  }

  # Give each clock gate a leaf for each cluster of its flops, and hang it on the root for now
  # Each gate is moved to the centre of its flops first, so that its own output wire stays short. It drives
  # leaves rather than flops, because a gate driving flops directly gives them too slow a clock edge.
  set cells [dict get $clock_cells clk_core]
  foreach gate $gates {
    set sinks [clock_tree::loads [[$gate findITerm GCLK] getNet]]
    lassign [clock_tree::centroid $sinks] x y
    $gate setLocation $x $y
    foreach cluster [clock_tree::clusters $sinks] {
      lassign [clock_tree::centroid $cluster] x y
      set label [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
      clock_tree::move_loads $cluster \
        [clock_tree::cell sky130_fd_sc_hd__clkbuf_16 clkleaf_$label [[$gate findITerm GCLK] getNet] $x $y]
    }
    [$gate findITerm CLK] connect $root
    lappend cells [list [$gate findITerm CLK] [$gate findITerm GCLK] 1]
  }

  # Give each SRAM port an inverter of its own, which drives one leaf for each cluster of read registers and one
  # for each clock pin of the macro
  # The inverter stands in for the last level of the tree, so the port arrives with the flops around it. Its
  # leaves share one net, so registers and macro differ only by their leaf loads, which the sizing of the pin
  # leaves below evens out. A port whose macro has no read registers on the other port also takes that pin.
  set sram_pin_leaves {}
  foreach entry $sram_ports {
    lassign $entry macro port registers
    set label [sram_port_label $macro $port]
    set pins [list [$macro findITerm clk$port]]
    if {$port == 0 && [llength [sram_read_registers $macro 1]] == 0} {
      lappend pins [$macro findITerm clk1]
    }
    set sinks {}
    foreach register $registers {
      lassign [[$register findITerm CLK] getAvgXY] found x y
      lappend sinks [list [$register findITerm CLK] $x $y]
    }
    lassign [clock_tree::centroid $sinks] x y
    set net [clock_tree::cell sky130_fd_sc_hd__clkinv_16 clkinv_sram_$label $root $x $y]
    set inverter [[$net getFirstOutput] getInst]
    foreach cluster [clock_tree::clusters $sinks] {
      lassign [clock_tree::centroid $cluster] x y
      clock_tree::move_loads $cluster [clock_tree::cell sky130_fd_sc_hd__clkinv_16 clkleaf_sram_$label $net $x $y]
    }
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set leaf [clock_tree::cell sky130_fd_sc_hd__clkinv_4 clkleaf_sram_$label $net $x $y]
      clock_tree::move_loads [list [list $pin $x $y]] $leaf
      lappend sram_pin_leaves [list [[$leaf getFirstOutput] getInst] $pin $registers]
    }
    lappend cells [list [$inverter findITerm A] [$inverter findITerm Y] 1]
    puts "cts: [sram_port_name $macro $port]: [llength $registers] read registers and [llength $pins] clock pins below [$inverter getName]"
  }
  dict set clock_cells clk_core $cells

  # Clock any SRAM pin left over from the root
  foreach macro [sram_instances] {
    foreach port {0 1} {
      if {[[$macro findITerm clk$port] getNet] eq "NULL"} {
        [$macro findITerm clk$port] connect $root
        puts "cts: [sram_port_name $macro $port] has no read registers and is clocked from the root"
      }
    }
  }
  global_connect

  # Balance each tree
  # The gates and SRAM ports start on the nearest true-clock net, then move, twice, to the net or feeder whose
  # arrival plus their own delay best meets the median leaf arrival. The inverters, level by level, and then the
  # leaves are sized toward a common arrival.
  set_propagated_clock [all_clocks]
  foreach cell [dict get $clock_cells clk_core] {
    clock_tree::hang_nearest [lindex $cell 0] [dict get $clock_candidates clk_core] 1
  }
  foreach clock {clk_core pclk} {
    set clock_tree::nodes [dict get $clock_nodes $clock]
    set leaves [dict get $clock_leaves $clock]
    clock_tree::size_nodes
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap leaf $leaves {
      set inst [lindex $leaf 0]
      lindex [clock_tree::delay [$inst findITerm A] [$inst findITerm [expr {[lindex $leaf 1] > 0 ? "X" : "Y"}]]] 0
    }]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    foreach pass {1 2} {
      lassign [clock_tree::rehang [dict get $clock_cells $clock] [dict get $clock_candidates $clock] \
        [expr {$clock eq "clk_core" ? $feeder_root : [dict get $tree_roots $clock]}] $target 0.1] moved cells
      dict set clock_cells $clock $cells
      puts [format "cts: %s pass %d: %d gates and SRAM ports moved toward %.3f ns" $clock $pass $moved $target]
    }

    # Split each long feeder wire with a repeater halfway to its load, where a release asks
    # A feeder's clkbuf_16 can drive over a millimetre of wire, whose RMS current at 90 MHz passed the kit's rule in
    # the driver's met2 pin access. Each half then carries half the wire.
    if {[info exists clock_feeder_limit]} {
      foreach inst [$block getInsts] {
        if {![string match clkbuf_feed_* [$inst getName]] || [string match clkbuf_feed_repeat_* [$inst getName]]} {
          continue
        }
        set net [[$inst findITerm X] getNet]
        set sinks [clock_tree::loads $net]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set load [expr {[clock_tree::span [concat $sinks [list [list driver $x $y]]]] * $clock_tree::wire_cap_per_um}]
        if {$load <= $clock_feeder_limit} {
          continue
        }
        lassign [clock_tree::centroid $sinks] sink_x sink_y
        lassign [clock_tree::clear_of_macros [expr {($x + $sink_x) / 2}] [expr {($y + $sink_y) / 2}] $sinks] \
          middle_x middle_y
        clock_tree::move_loads $sinks [clock_tree::cell sky130_fd_sc_hd__clkbuf_16 clkbuf_feed_repeat $net $middle_x \
          $middle_y]
        puts [format "cts: %s carries about %.3f pF of wire, split by a repeater" [$inst getName] $load]
      }
    }
    puts "cts: $clock: [clock_tree::prune] idle inverters removed"
    clock_tree::size_nodes

    # Size each node level from the top, then the leaves, toward a common arrival
    set depth [tcl::mathfunc::max {*}[lmap node $clock_tree::nodes {lindex $node 2}]]
    for {set level 1} {$level <= $depth} {incr level} {
      set cells [lmap node [lsearch -all -inline -index 2 -integer $clock_tree::nodes $level] {list [lindex $node 0] 0}]
      set target [clock_tree::size_for_arrival $cells \
        {inverter {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}}]
      puts [format "cts: %s: %d nodes of level %d sized toward %.3f ns" $clock [llength $cells] $level $target]
    }
    set target [clock_tree::size_for_arrival $leaves {inverter {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} buffer {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}}]
    puts [format "cts: %s: %d leaves sized toward %.3f ns" $clock [llength $leaves] $target]

    # Give the largest size to every leaf whose clock pins see a slow edge
    # The sign-off limit of 150 ps on clock pins holds at tt, which is about 0.2 ns at ss.
    estimate_parasitics -placement
    set upsized 0
    foreach leaf $leaves {
      set inst [lindex $leaf 0]
      set output [$inst findITerm [expr {[lindex $leaf 1] > 0 ? "X" : "Y"}]]
      set slews [lmap sink [clock_tree::sinks [$output getNet]] {
        get_property [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max_rise
      }]
      if {[tcl::mathfunc::max {*}$slews] > 0.2} {
        set largest [expr {[lindex $leaf 1] > 0 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkinv_16"}]
        $inst swapMaster [$db findMaster $largest]
        incr upsized
      }
    }
    puts "cts: $clock: $upsized leaves upsized for slew"

    # Delay the gates and SRAM ports that are early, by small buffers beside their clock input
    # A feeder's clkbuf_16 drives up to a millimetre of wire, and a smaller feeder gave a slow edge at its far end
    # (1.3 ns at global routing for a clkbuf_4). The buffer drives only the pin beside it, so its edge stays sharp.
    for {set round 1} {$round <= 3} {incr round} {
      estimate_parasitics -placement
      set delayed 0
      foreach cell [dict get $clock_cells $clock] {
        set inst [[lindex $cell 1] getInst]
        set pin [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set mean [lindex [clock_tree::delay $pin [lindex $cell 1]] 0]
        if {$mean < $target - 0.2} {
          lassign [$pin getAvgXY] found x y
          set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
          clock_tree::move_loads [list [list $pin $x $y]] \
            [clock_tree::cell sky130_fd_sc_hd__clkbuf_2 clkdelay_$label [$pin getNet] $x $y]
          incr delayed
        }
      }
      puts [format "cts: %s round %d: %d early gates and SRAM ports delayed toward %.3f ns" $clock $round $delayed $target]
      if {$delayed == 0} {
        break
      }
    }
  }

  # Size each SRAM pin leaf so that the macro is clocked with its latest read register
  # The macro must never be clocked before its read registers, and they no later than 0.1 ns after it.
  set pin_sizes {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
  set errors {}
  foreach size $pin_sizes {
    foreach entry $sram_pin_leaves {
      [lindex $entry 0] swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    foreach entry $sram_pin_leaves {
      lassign $entry leaf pin registers
      set latest [tcl::mathfunc::max {*}[lmap register $registers {clock_tree::arrival [$register findITerm CLK]}]]
      dict lappend errors [$leaf getName] [expr {abs([clock_tree::arrival $pin] - $latest)}]
    }
  }
  foreach entry $sram_pin_leaves {
    set leaf [lindex $entry 0]
    set choice [lindex [lsort -real -indices [dict get $errors [$leaf getName]]] 0]
    $leaf swapMaster [$db findMaster [lindex $pin_sizes $choice]]
  }

  # Legalize the tree
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  check_placement -verbose

  # Report the trees before repair
  set ::clock_tree_built 1
  read_sdc $sdc_func
  estimate_parasitics -placement
  report_file $report_dir/cts_clock.txt {
    report_clock_latency -clocks clk_core
    report_clock_latency -clocks pclk
  }

  # Report timing before repair
  report_slack "after the tree, before repair"

  # Repair setup at ss, then hold at ff with a margin
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05

  # Legalize the repair
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_connect

  # Report timing at both corners
  estimate_parasitics -placement
  report_file $report_dir/cts_timing.txt {
    report_slack "after repair"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded
  }
  report_design_area

  write_db $build_dir/cts.odb

} else {

  # Delay the pclk tree to the scan arrival of the clk_core tree
  # In shift mode scan_clk reaches every flop through both muxes, so the two trees must arrive together. pclk is
  # asynchronous to clk_core in functional mode, and its port budgets count from its own mean arrival, so the
  # later pclk tree costs nothing there.
  set ::clock_tree_built 1
  read_sdc $sdc_shift
  set roots {}
  foreach port {clk_core pclk} {
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    dict set roots $port [[$mux findITerm X] getNet]
  }
  proc mean_arrival {net} {
    set arrivals [lmap sink [clock_tree::sinks $net] {clock_tree::arrival $sink}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set mux [[[dict get $roots pclk] getFirstOutput] getInst]
  lassign [$mux getLocation] x y
  for {set count 0} {$count < 40} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival [dict get $roots clk_core]] - [mean_arrival [dict get $roots pclk]]}]
    if {$gap < 0.1} {
      break
    }
    set net [dict get $roots pclk]
    set loads [clock_tree::loads $net]
    clock_tree::move_loads $loads [clock_tree::cell sky130_fd_sc_hd__clkbuf_4 clkdelay_pclk $net $x $y]
  }
  puts [format "cts: pclk tree delayed by %d buffers, %.3f ns from clk_core in shift mode" $count $gap]

  # Repair hold in shift mode at both corners
  # Functional repair never sees the scan paths (scan input to scan input) or the paths between the two trees.
  report_slack "shift mode, before repair"
  repair_timing -hold -hold_margin 0.1

  # Legalize the delay buffers and the repair
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  report_file $report_dir/cts_shift_timing.txt {
    report_slack "shift mode, after repair"
    report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded
  }
  report_design_area
  write_db $build_dir/cts.odb
}
