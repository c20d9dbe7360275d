# Flow settings for release 2.0, the compact outline

# Start from release 1.0's settings
source [file join [file dirname [info script]] .. settings.tcl]

# Build folder, and the RTL of release 1.1
# The RTL is the patched copy that make eco-source writes, so release 2.0 builds release 1.1's function.
set build_name sdadc_dbe_compact
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set rtl_files [lsort [glob -nocomplain $project_root/build/sdadc_dbe_1v1/project/rtl/*.sv]]
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}

# Outline
# The die is sized from its area target at the ratio, and the core size below is the one that this gives.
set macro_arrangement column
set die_area_target 2600000.0
set aspect_ratio 1.6
set aspect_ratio_range {1.5 1.7}
set frozen_core_size {2019.40 1251.20}
set row_min 14.0

# Pins
# The west pins keep release 1.0's order at the widest pitch that fits the centre band. The APB and scan pins
# lie over the channels between the capture rows and the delay-line column (1456.82 to 1517.08 um), on met2
# tracks at least a micron inside them. Each range holds the pins' shapes, 0.14 um wide.
set pin_pitch(west) 4.8
set apb_pin_range {1457.90 1516.00}
set scan_pin_range {1477.68 1495.30}

# Clock balance
# The window ends a margin after the latest flop of the first round and holds for the later rounds, and no
# leaf within the guard of an edge decides a pad.
set balance_margin 0.02
set balance_guard 0.005

# Path report groups
# The port-1 words of the delay-line column travel round the macros to MAC2 and MAC3, and the APB nets run through
# the north channel.
set named_paths {
  {port1_mac2 {registers u_fir_decim.u_delay_?.read_data1*} {registers {u_fir_decim.g_mac\[2\].*}}}
  {port1_mac3 {registers u_fir_decim.u_delay_?.read_data1*} {registers {u_fir_decim.g_mac\[3\].*}}}
  {apb_inputs {ports {paddr* psel penable pwrite pwdata* pstrb*}} {registers u_*}}
  {apb_outputs {registers u_*} {ports {prdata* pready pslverr}}}
}
