# Flow settings for release 2.1, the spare field

# Start from release 2.0's settings
source [file join [file dirname [info script]] .. compact settings.tcl]

# Build folder
set build_name sdadc_dbe_2v1
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}

# Spare clusters
# Each cluster holds these cells and a tie cell for their inputs, about 118 um2. The grid's pitch gives a largest
# distance of pitch / sqrt(3) from a node, and clusters are added until every functional cell lies within the reach
# less its margin, which covers the moves of legalization and the cells that the tree and repair add later.
set spare_cells {
  sdfxtp_1 1 nand2_1 2 nor2_1 2 inv_1 2 and2_1 1 or2_1 1 xnor2_1 1 mux2_1 1 a21oi_1 1 o21ai_1 1 buf_4 1
  dlygate4sd3_1 1 diode_2 2
}
set spare_pitch 240.0
set spare_reach 150.0
set spare_reach_margin 15.0
set spare_cluster_margin 0.5
set spare_share_range {0.015 0.025}
set spare_pclk_units {u_apb_regs u_cdc_bridge}
