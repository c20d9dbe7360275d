# Endpoints by path class at placement

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. settings.tcl]}]
set database [expr {[info exists ::env(CLASS_DATABASE)] ? $::env(CLASS_DATABASE) : "$build_dir/place.odb"}]
set threshold [expr {[info exists ::env(CLASS_THRESHOLD)] ? $::env(CLASS_THRESHOLD) : 0.9}]
set output [expr {[info exists ::env(CLASS_OUTPUT)] ? $::env(CLASS_OUTPUT) : "$report_dir/path_classes.tsv"}]
puts "path_classes: $database at ss, endpoints under $threshold ns"

# Load the slow corner with placement or global-routing parasitics
read_db $database
set corners {ss}
source $project_root/flow/libraries.tcl
# Time a database after the tree with propagated clocks
if {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
estimate_parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? "-$::env(CLASS_PARASITICS)" : "-placement"}]

# Classes, first match wins
# The crossings are the set_max_delay paths between the clocks, the ports are paths with a port at either end,
# and the frame decode class is every path from the frame control, whose counter flops carry the names of the
# decodes that they drive (hb1_keep).
set class_rules {
  {crossing       group {^path_delay$}}
  {ports          start {^[^/]+$}}
  {ports          end   {^[^/]+$}}
  {macro          start {\.u_macro/}}
  {macro          end   {\.u_macro/}}
  {frame_decode   start {^u_decim_ctrl\.}}
  {lms_recurrence end   {^u_lms_engine\.}}
  {mac_multiply   end   {^u_fir_decim\.g_mac\\?\[\d\\?\]\.u_mac\.(pair|product)}}
  {mac_accumulate end   {^u_fir_decim\.g_mac\\?\[\d\\?\]\.u_mac\.}}
  {cic_halfband   end   {^(u_cic_decim|hb[12])\.}}
}
proc path_class {start end group} {
  foreach rule $::class_rules {
    lassign $rule name field pattern
    set value [dict get [list start $start end $end group $group] $field]
    if {[regexp $pattern $value]} {
      return $name
    }
  }
  return other
}

# Sort the endpoints under the threshold
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
set classes {crossing ports macro frame_decode lms_recurrence mac_multiply mac_accumulate cic_halfband other}
foreach name $classes {
  set failing($name) 0
  set near($name) 0
  set worst($name) {}
}
set endpoints_file [file rootname $output]_endpoints.tsv
set endpoints [open $endpoints_file w]
puts $endpoints "slack_ns\tclass\tstart\tend"
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set group [expr {[$path_end is_path_delay] ? "path_delay" : "clock"}]
  set slack [get_property $path_end slack]
  set name [path_class $start $end $group]
  incr near($name)
  puts $endpoints [format "%.3f\t%s\t%s\t%s" $slack $name $start $end]
  if {$slack < 0} {
    incr failing($name)
  }
  if {[llength $worst($name)] == 0} {
    set worst($name) [list $slack $start $end]
  }
}

close $endpoints

# Write the table and the summary
set channel [open $output w]
puts $channel "class\tfailing\tunder_threshold\tworst_ns\tstart\tend"
foreach name $classes {
  lassign [expr {[llength $worst($name)] ? $worst($name) : {"" "" ""}}] slack start end
  set shown [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
  puts $channel "$name\t$failing($name)\t$near($name)\t$shown\t$start\t$end"
  puts [format "path_classes: %-15s %5d failing %5d under %.1f ns  worst %8s  %s -> %s" $name $failing($name) \
    $near($name) $threshold $shown $start $end]
}
close $channel
report_corner_slack ss setup

# Report standard-cell utilization of the core outside the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *tapvpwrvgnd* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "path_classes: standard cells %.0f um2 in %.0f um2 of core outside the macros, %.1f%%" $cell_area \
  [expr {$core_area - $macro_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
if {[info exists ::env(CLASS_REPORT)]} {
  tee -file $::env(CLASS_REPORT) -quiet {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pin fanout}}
}
puts "path_classes: [llength $path_ends] endpoints under $threshold ns, table in $output"
