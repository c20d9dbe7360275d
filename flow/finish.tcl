# Final database and hand-off views

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/report.tcl
source $project_root/flow/extract.tcl
source $project_root/flow/timing_model.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

if {![info exists ::env(CORNER)]} {

  # Fill the rows and save the final database
  read_db $build_dir/eco.odb
  source $project_root/flow/libraries.tcl
  set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $build_dir/final.odb
  write_def $build_dir/final.def

  # Write the netlist without fill, and one with supply pins for chip-level LVS
  write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_power.v
  puts "finish: wrote final.odb, final.def and both netlists"

} else {

  # Load one corner only, because a timing model written with several corners loaded mixes their delays
  set corner $::env(CORNER)
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  read_db $build_dir/final.odb
  set corners [list $corner]
  source $project_root/flow/libraries.tcl
  set ::clock_tree_built 1

  # Extract the corner's parasitics in the functional session, and time with them
  # The shift session reads the same SPEF, so it must run after the functional one.
  set spef $handoff_dir/${design}_$corner.spef
  if {$mode eq "func"} {
    extract_corner $corner $spef
  }
  read_spef $spef

  # Read the mode's constraints without loads or uncertainty, and with every port budget at zero
  # A timing model adds the output load to every entry of its tables. With zero budgets against the clock edge,
  # each port's slack gives its arc.
  set channel [open [set sdc_$mode]]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_load|set_clock_uncertainty|source) .*$} $text "" text
  regsub -all -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text {set \1 [list -clock \2]} text
  regsub -all -line {^(set_(input|output)_delay \{\*\}\$\w+ -m(ax|in)) [0-9.]+ } $text {\1 0.0 } text
  set model_sdc $handoff_dir/model_${mode}_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel $text
  close $channel
  read_sdc $model_sdc
  file delete $model_sdc

  # Keep the drivers' transitions without their delay, which a timing model would count into every arc
  drivers_to_transitions

  # Report the corner and write the mode's early and late models
  set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  report_file $report_dir/final_timing_$suffix.txt {
    report_slack "final, $mode, $corner, zero budgets and no input drivers" [list $corner max $corner min]
    report_checks -path_delay [expr {$corner eq "ff" ? "min" : "max"}] -group_path_count 5 -format full_clock_expanded
  }
  set model $handoff_dir/${design}_$suffix.lib
  write_timing_model -library_name ${design}_$suffix -cell_name $design $model
  write_derated_models $model $handoff_dir/${design}_${suffix}_early.lib $handoff_dir/${design}_${suffix}_late.lib
  file delete $model
  puts "finish: wrote the $mode early and late timing models at $corner"
}
