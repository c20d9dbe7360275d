# Flow settings for release 3.0, the 90 MHz grade

# Start from release 2.1's settings
source [file join [file dirname [info script]] .. spare settings.tcl]

# Build folder, RTL and constraints of release 3.0
# The RTL is the patched copy that make fast-source writes, release 2.2's function with release 3.0's patches.
set build_name sdadc_dbe_3v0
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set rtl_files [lsort [glob -nocomplain $project_root/build/sdadc_dbe_3v0/project/rtl/*.sv]]
set sdc_func $project_root/constraints/fast/func.sdc
set sdc_shift $project_root/constraints/fast/shift.sdc
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}

# Synthesis
# The delay target is the logic time of an 11.111 ns cycle after uncertainty, setup and clock-to-output.
set abc_delay_target_ps 9400

# Path report groups
# An entry may name the modes in which it is reported. scan_mode holds the west outputs at their safe values in
# shift mode, so they have no path there. The LMS update and the MAC accumulators are the two one-cycle recurrences, and the MAC product and frame decode
# paths are the ones that the faster clock shortened most.
lappend named_paths \
  {lms_update {registers u_lms_engine.*} {registers u_lms_engine.coef*}} \
  {mac_multiply {registers u_fir_decim.*} {registers u_fir_decim.g_mac*.u_mac.product*}} \
  {mac_accumulate {registers u_fir_decim.g_mac*} {registers u_fir_decim.g_mac*.u_mac.accumulator*}} \
  {frame_decode {registers u_decim_ctrl.frame_cycle*} {registers u_fir_decim.*}} \
  {west_inputs {ports {mod_data* mod_chirp}} {registers u_*}} \
  {west_outputs {registers u_*} {ports {mod_reset mod_tone mod_trim_*}} func} \
  {east_outputs {registers u_*} {ports {bb_data* bb_valid bb_chirp}}}

# Clock tree
# The RMS current of a clock net grows with the root of the frequency, and release 2.2's tree at 90 MHz put the
# last trunk inverter, a first-level node and a feeder at 100 to 101% of the kit's rule (run r31). Each node
# estimated over 0.25 pF gets a twin, in up to three rounds, the last trunk inverter gets a twin, and a feeder wire
# estimated over 0.25 pF gets a repeater halfway. The estimate reads about 30% under the extracted load.
set clock_twin_limit 0.25
set clock_twin_rounds 3
set clock_root_twin 1
set clock_feeder_limit 0.25
