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
set misses [open $build_dir/eco/hold_${mode}_$corner.txt w]
set count 0
if {$hold < 0} {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    puts $misses [format "%s %.3f" $pin [expr {[get_property $path slack] * 1e9}]]
    incr count
  }
}
close $misses
puts [format "eco_timing: %s %s setup %.3f ns, hold %.3f ns, %d hold misses" $mode $corner $setup $hold $count]
if {$setup < 0} {
  puts "eco_timing: FAIL setup miss in $mode mode at $corner"
  exit 1
}
