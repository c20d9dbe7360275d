# Flow settings for release 2.2, the metal-only ECO

# Start from release 2.1's settings
source [file join [file dirname [info script]] .. .. flow spare settings.tcl]

# Build folder, and the RTL of the patched copy that make metal-source writes
set build_name sdadc_dbe_2v2
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set rtl_files [lsort [glob -nocomplain $build_dir/project/rtl/*.sv]]
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}

# Start database and the layers that the ECO may change
set start_dir $project_root/build/sdadc_dbe_2v1
set eco_layers {met1 met3}
set frozen_layers {via3 met4 via4 met5}
set spare_map_reach 150.0

# Path report groups
# The rewired paths of the ECO are named beside release 2.0's groups: the tone into mod_tone_q, the restart into
# tone_gen's active register, and the ID read into the two low bits of prdata.
lappend named_paths \
  {mod_tone_input {registers u_*} {registers u_mod_if.mod_tone_q*}} \
  {tone_restart {registers u_*} {registers u_tone_gen.active*}} \
  {id_read {ports {paddr* psel penable pwrite}} {registers {u_apb_regs.prdata\[[01]\]*}}}
