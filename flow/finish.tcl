# Final database and hand-off views

source [file join [file dirname [info script]] settings.tcl]
source $project_root/flow/report.tcl
source $project_root/flow/extract.tcl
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

  # Write the netlist without fill, and the abstract
  write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  foreach sdc [list $sdc_func $sdc_shift] {
    file copy -force $sdc $handoff_dir/${design}_[file tail $sdc]
  }
  puts "finish: wrote final.odb, final.def, netlist, abstract and SDC copies"

} else {

  # Load one corner only, because a timing model written with several corners loaded mixes their delays
  set corner $::env(CORNER)
  read_db $build_dir/final.odb
  set corners [list $corner]
  source $project_root/flow/libraries.tcl
  set ::clock_tree_built 1

  # Read the constraints without the input drivers
  # A timing model counts the driver of the clock port into every arc, which flatters hold at the top.
  set channel [open $sdc_func]
  set text [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
  close $channel
  set channel [open $build_dir/handoff_constraints.sdc w]
  puts $channel $text
  close $channel
  read_sdc $build_dir/handoff_constraints.sdc

  # Extract the corner's parasitics, and time with them
  extract_corner $corner $handoff_dir/${design}_$corner.spef
  read_spef $handoff_dir/${design}_$corner.spef

  # Report the corner and write its model
  report_file $report_dir/final_timing_$corner.txt {
    report_slack "final, $corner, no input drivers" [list $corner max $corner min]
    report_checks -path_delay [expr {$corner eq "ff" ? "min" : "max"}] -group_path_count 5 -format full_clock_expanded
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
  puts "finish: wrote the $corner SPEF and timing model"
}
