# Flow settings for release 2.2, built from RTL

# Start from release 2.1's settings
source [file join [file dirname [info script]] .. spare settings.tcl]

# Build folder and RTL of release 2.2
# The RTL is the patched copy that make metal-source writes.
set build_name sdadc_dbe_2v2
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set rtl_files [lsort [glob -nocomplain $project_root/build/sdadc_dbe_2v2/project/rtl/*.sv]]
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}
