# Metal-only ECO routing

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. .. flow settings.tcl]}]
foreach name {METAL_INPUT METAL_NETS METAL_OUTPUT METAL_WORK} {
  if {![info exists ::env($name)]} {
    puts "route: FAIL $name is not set"
    exit 1
  }
}
set work_dir [file normalize $::env(METAL_WORK)]
set nets_file $work_dir/changed_nets.txt
set def_file $work_dir/patched.def
set routed_db $work_dir/routed.odb
set drc_report $work_dir/route_drc.rpt
set antenna_file $work_dir/antennas.txt
set antenna_report $work_dir/antenna_report.txt
set route_layers met1-met3
set top_layer met3
file mkdir $work_dir

# Read a list of net names, one a line
proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

if {[info exists ::env(METAL_SESSION)] && $::env(METAL_SESSION) eq "scratch"} {

  # Read the patched design from its DEF
  # Holding nets as special wiring in a session read from the database crashes, so this session reads the DEF.
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $def_file
  set_thread_count $thread_count
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [read_names $nets_file] {
    dict set changed $name 1
  }

  # Hold every other net as special wiring
  # The router rips up and moves regular wires of any type, FIXED included, but never touches special wiring.
  # It reads a special box of shape type NONE as a path and extends it by half its width at both ends, so the
  # boxes are written as COREWIRE, which it reads as drawn. It refuses a box with two odd sides, which is
  # written as two overlapping boxes with one even side each.
  proc hold_box {swire layer x1 y1 x2 y2} {
    if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
      odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held 0
  set rectangles 0
  set vias 0
  set patches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net FIXED]

      # Copy segments and vias
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set point [$path_shape cget -point]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
            incr vias
          } else {
            hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr rectangles
          }
        }
      }

      # Copy patches
      # The path iterator leaves out the patches (RECT) that the detailed router adds for minimum area, and the
      # decoder does not hand out their offsets, so they are read from the wire's data: four offsets from the
      # last point.
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
          set index [$decoder getJunctionId]
          lassign [$decoder getPoint] x y
          set offsets {}
          for {set i 0} {$i < 4} {incr i} {
            lappend offsets [$wire getData [expr {$index + $i}]]
          }
          lassign $offsets x1 y1 x2 y2
          hold_box $swire [$decoder getLayer] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
            [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]
          incr patches
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "route: held $held nets as special wiring ($rectangles rectangles, $patches patches, $vias vias)"

  # Route the changed nets globally on met1 to met3
  # The held wiring takes most of the capacity that global routing sees, so overflow is allowed and the detailed
  # router resolves it.
  set_routing_layers -signal $route_layers -clock $route_layers
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $work_dir/route_congestion.rpt -verbose

  # Move long wires to another layer where they break the antenna rules
  repair_antennas -jumper_only -iterations 5 -ratio_margin 30

  # Route in detail
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

  # Check antennas on every changed net
  set channel [open $antenna_file w]
  set missed {}
  foreach name [dict keys $changed] {
    set count [check_antennas -net $name]
    puts $channel "$name $count"
    if {$count > 0} {
      lappend missed $name
    }
  }
  close $channel
  file delete $antenna_report
  foreach name $missed {
    check_antennas -net $name -report_file $work_dir/antenna_net.txt
    set net_report [open $work_dir/antenna_net.txt]
    set text [read $net_report]
    close $net_report
    set channel [open $antenna_report a]
    puts -nonewline $channel $text
    close $channel
  }
  puts "route: [llength $missed] of [dict size $changed] changed nets miss the antenna rules"

  write_db $routed_db
  exit 0
}

# Read the patched database and its changed nets
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set changed {}
foreach name [read_names $::env(METAL_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "route: FAIL no net $name in $::env(METAL_INPUT)"
    exit 1
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    puts "route: FAIL $name is a [expr {[$net isSpecial] ? "special" : [$net getSigType]}] net"
    exit 1
  }
  lappend changed $name
}
puts "route: [llength $changed] changed nets in $::env(METAL_NETS)"

# Stop on a net without wiring that the list leaves out
set unlisted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unlisted [$net getName]
  }
}
if {[llength $unlisted] > 0} {
  puts "route: FAIL [llength $unlisted] nets without wiring are not in the list, first [lrange $unlisted 0 4]"
  exit 1
}

# Find whether a net's wiring reaches above met3
proc reaches_upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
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
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $::top_level} {
        return 1
      }
    }
  }
  return 0
}

# Take the old wiring off the changed nets
# Wiring above met3 cannot come back, so such a net fails here, and the layer comparison would fail on it too.
set upper {}
foreach name $changed {
  set net [$block findNet $name]
  if {[reaches_upper_layers $net]} {
    lappend upper $name
    puts "route: old wiring of $name reaches above $top_layer, which the new route cannot restore"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# List the free spare diodes, whose DIODE pin is on a net of a spare tie cell
proc free_spare_diodes {block} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {![string match "spare_*diode*" [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[string match "spare_*" [$other getName]] && [[$other getMaster] getName] eq $::tie_cell} {
        lappend diodes $inst
        break
      }
    }
  }
  return $diodes
}

# Read the nets that miss the antenna rules, with their failing pins from the checker's report
proc antenna_misses {counts_file report_file} {
  set pins [dict create]
  set channel [open $counts_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) (\d+)$} $line -> net count] && $count > 0} {
      dict set pins $net {}
    }
  }
  close $channel
  if {[dict size $pins] == 0} {
    return $pins
  }
  set channel [open $report_file]
  set net ""
  set pin ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line] && [dict exists $pins $net]} {
      if {[lsearch -exact [dict get $pins $net] $pin] < 0} {
        dict lappend pins $net $pin
      }
    }
  }
  close $channel
  return $pins
}

# Read the held nets that the detailed router's violations name
proc violating_neighbours {drc_report changed} {
  set names {}
  if {![file exists $drc_report]} {
    return $names
  }
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[lsearch -exact $changed $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

# Route in the scratch session, with up to three more rounds for antenna repair and blocked pins
# A diode leaves its tie net, so the tie net is routed again with the changed nets, and its wire no longer
# reaches the diode's pin. The reach is the spare field's distance from any functional cell to a cluster.
# A held net whose met1 wire crosses a spare's input pin can leave the router no access to the pin, and it then
# shorts the two. Such a neighbour is routed again with the changed nets in the next round, on met1 to met3,
# unless its wiring reaches met4.
set diode_reach [expr {150.0 * $dbu}]
set start [clock seconds]
set diodes_connected {}
set released {}
for {set round 1} {$round <= 4} {incr round} {
  set channel [open $nets_file w]
  puts $channel [join $changed "\n"]
  close $channel
  write_def $def_file
  puts "route: round $round, [llength $changed] nets, wrote $def_file"

  file delete $routed_db $antenna_file $antenna_report
  set ::env(METAL_SESSION) scratch
  if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
    puts "route: FAIL the scratch session stopped: $message"
    exit 1
  }
  unset ::env(METAL_SESSION)
  puts "route: round $round routed in [expr {[clock seconds] - $start}] s"

  set missed [antenna_misses $antenna_file $antenna_report]
  if {$round == 4} {
    break
  }

  # Release the held neighbours that the router shorted, where their wiring stays below met4
  set neighbours {}
  foreach name [violating_neighbours $drc_report $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [reaches_upper_layers $net]} {
      puts "route: the router's violations name $name, which stays held"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
    lappend released $name
    lappend neighbours $name
  }
  if {[llength $neighbours] > 0} {
    puts "route: round $round left violations with [llength $neighbours] held nets, routed again: $neighbours"
    continue
  }
  if {[dict size $missed] == 0} {
    break
  }

  # Connect the free spare diode nearest to a failing pin of each net
  set free [free_spare_diodes $block]
  set added 0
  dict for {name pins} $missed {
    set net [$block findNet $name]
    set sinks {}
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [$iterm getInst]
        }
      }
    }
    set best ""
    set best_distance $diode_reach
    foreach inst $sinks {
      lassign [$inst getLocation] x y
      foreach diode $free {
        lassign [$diode getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$distance <= $best_distance && ![reaches_upper_layers [[$diode findITerm DIODE] getNet]]} {
          set best $diode
          set best_distance $distance
          set best_sink [$inst getName]
        }
      }
    }
    if {$best eq ""} {
      puts "route: no free spare diode within [expr {$diode_reach / $dbu}] um of $name ([join $pins " "])"
      continue
    }
    set iterm [$best findITerm DIODE]
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    set free [lsearch -all -inline -not -exact $free $best]
    if {[$tie getWire] ne "NULL"} {
      odb::dbWire_destroy [$tie getWire]
    }
    if {[lsearch -exact $changed [$tie getName]] < 0} {
      lappend changed [$tie getName]
    }
    lappend diodes_connected "[$best getName] $name [$tie getName]"
    puts [format "route: connected %s to %s, %.1f um from %s, and %s is routed again" [$best getName] $name \
      [expr {$best_distance / double($dbu)}] $best_sink [$tie getName]]
    incr added
  }
  if {$added == 0} {
    break
  }
}
set channel [open $work_dir/diodes.txt w]
foreach line $diodes_connected {
  puts $channel $line
}
close $channel
set missed_nets [dict size $missed]
puts "route: [llength $diodes_connected] spare diodes connected, $missed_nets nets still miss the antenna rules"

# Splice the new wiring into the patched database
set patched_db $work_dir/patched.odb
write_db $patched_db
file delete $::env(METAL_OUTPUT)
set report $work_dir/route_report.txt
set splice [file join [file dirname [info script]] splice.py]
set splice_failed [catch {exec openroad -no_init -no_splash -exit -python $splice $patched_db $routed_db $nets_file \
  $::env(METAL_OUTPUT) $report >@ stdout 2>@ stderr}]

# Count the violations that the detailed router left
set channel [open $drc_report]
set drc [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $drc violations left by the detailed router ($drc_report)"
set channel [open $report a]
puts $channel "\nDetailed route violations: $drc ($drc_report)"
puts $channel "Nets that miss the antenna rules in the scratch session: $missed_nets ($antenna_report)"
puts $channel "Spare diodes connected: [llength $diodes_connected] ($work_dir/diodes.txt)"
puts $channel "Held nets routed again for violations with the changed nets: [llength $released] [join $released " "]"
puts $channel "Changed nets whose old wiring reached above $top_layer: [llength $upper] [join $upper " "]"
close $channel

# List the spares on the changed nets that the router's violations name
# The make rule maps the change again without them, since a held wire that cannot move blocks their pins.
set blocked {}
foreach name [violating_neighbours $drc_report {}] {
  if {[lsearch -exact $changed $name] < 0} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [[$iterm getInst] getName]
    if {[string match "spare_*" $inst] && [lsearch -exact $blocked $inst] < 0} {
      lappend blocked $inst
    }
  }
}
set channel [open $work_dir/blocked_spares.txt w]
puts -nonewline $channel [join $blocked "\n"]
close $channel
if {[llength $blocked] > 0} {
  puts "route: spares on the violating nets, for the mapping to leave: $blocked"
}

# Report the result
set failures {}
if {$splice_failed} {
  lappend failures "the splice check failed"
}
if {$drc > 0} {
  lappend failures "$drc routing violations"
}
if {$missed_nets > 0} {
  lappend failures "$missed_nets nets miss the antenna rules"
}
if {[llength $upper] > 0} {
  lappend failures "[llength $upper] nets lost wiring above $top_layer"
}
puts "route: done in [expr {[clock seconds] - $start}] s, report $report"

# Keep a failed result out of the output's place, so that make does not take it as built
if {[llength $failures] > 0} {
  if {[file exists $::env(METAL_OUTPUT)]} {
    file rename -force $::env(METAL_OUTPUT) $work_dir/failed.odb
    puts "route: moved the spliced database to $work_dir/failed.odb"
  }
  puts "route: FAIL [join $failures ", "]"
  exit 1
}
puts "route: PASS $::env(METAL_OUTPUT)"
