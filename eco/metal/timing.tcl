# Release 2.2 timing at one corner and mode

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/report.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(TIMING_DATABASE)

# Load this corner only, since a session with several corners mixes their clock latencies
read_db $database
set corners [list $corner]
source $project_root/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
read_spef $::env(SPEF)

# Report the worst slacks and the paths through the rewired nets
set nets {}
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name ne "" && [[ord::get_db_block] findNet $name] ne "NULL"} {
    lappend nets $name
  }
}
close $channel
set check [expr {$corner eq "ff" ? "min" : "max"}]
report_file $report_dir/eco_timing_${mode}_$corner.txt {
  report_slack "release 2.2, $mode mode, $corner" [list $corner max $corner min]
  foreach name $nets {
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    if {[llength $pins] == 0} {
      continue
    }
    sta::report_line "eco_timing: paths through $name"
    report_checks -through [get_nets $name] -path_delay min_max -format full_clock_expanded -fields {slew cap}
  }
}

# List the hold misses, which the ECO mends with spare delay cells
set scene [sta::find_scene $corner]
set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
set misses [open $build_dir/eco/miss_hold_${mode}_$corner.txt w]
set count 0
if {$hold < 0} {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    puts $misses [format "%s %.3f" $pin [expr {[get_property $path slack] * 1e9}]]
    incr count
  }
}
close $misses

# List the slew and capacitance misses on the rewired nets, each by the load farthest from its net's driver
# The ECO puts a spare buffer beside the driver in front of that load, which then takes the long wire.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set block [ord::get_db_block]
set electrical {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [lsearch -exact $nets [[$iterm getNet] getName]] < 0} {
    continue
  }
  set driver_x 0
  set driver_y 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] found driver_x driver_y
    }
  }
  set farthest ""
  set reach -1
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      lassign [$other getAvgXY] found x y
      set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$gap > $reach} {
        set reach $gap
        set farthest "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
  }
  if {$farthest ne "" && [lsearch -exact $electrical $farthest] < 0} {
    lappend electrical $farthest
  }
}
set channel [open $build_dir/eco/miss_electrical_${mode}_$corner.txt w]
foreach pin $electrical {
  puts $channel "$pin 0"
}
close $channel
puts [format "eco_timing: %s %s setup %.3f ns, hold %.3f ns, %d hold misses, %d slew or capacitance misses" $mode \
  $corner $setup $hold $count [llength $electrical]]
if {$setup < 0} {
  puts "eco_timing: FAIL setup miss in $mode mode at $corner"
  exit 1
}
