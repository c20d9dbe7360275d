# Flow settings for sdadc_dbe

# Design and build folders
# The flow reads this file unless FLOW_SETTINGS names another, and the build folder's name is a setting of its own,
# so that a second outline of the same top module builds beside this one.
set design sdadc_dbe
set build_name sdadc_dbe
set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $project_root/build/$build_name
set view_dir $build_dir/views
set report_dir $build_dir/reports
set rtl_files [lsort [glob -nocomplain $project_root/rtl/*.sv]]
set sdc_func $project_root/constraints/func.sdc
set sdc_shift $project_root/constraints/shift.sdc

# Kit views, read in place
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_script $platform_dir/setRC.tcl
set capture_macro sky130_sram_2kbyte_1rw1r_32x512_8
set delay_line_macro sky130_sram_1kbyte_1rw1r_32x256_8
set sram_macros [list $capture_macro $delay_line_macro]

# Run-time copies of the SRAM views, written by flow/views.py
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $view_dir/$macro.lef
  lappend sram_libs $view_dir/${macro}_TT_1p8V_25C.lib
}

# Corners: setup at ss, hold at ff, tt for power and IR
set corners {ss ff}
set corner_lib(ss) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(ff) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib(tt) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# Cells kept out of synthesis and repair
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Synthesis
# Every flop is mapped to dfxtp, the only flop with a plain scan twin (sdfxtp).
set synth_lib $corner_lib(ss)
set synth_flop_dont_use {
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}
set abc_script $project_root/flow/abc_delay.script
set abc_delay_target_ps 11000
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_cell sky130_fd_sc_hd__conb_1

# Floorplan
set start_utilization 0.45
set aspect_ratio 1.6
set site unithd
set row_height 2.72
set site_width 0.46
set core_margin_x 10.12
set core_margin_y 10.88
# Core size {width height} in um, frozen at RTL freeze from the scan netlist of 40,366 cells (252,963 um2)
set frozen_core_size {2518.04 1566.72}

# Macro rows
# The delay-line pair sits on the centreline east of the capture rows.
set macro_arrangement centreline
set macro_edge_offset 20.0
set macro_spacing 60.0
set macro_halo 5.0
set macro_top_grid 6.9
set macro_top_offset 0.8
set mac_band_min 60.0

# Scan replacement
set plain_flop_pattern {^sky130_fd_sc_hd__dfxtp_([124])$}
set scan_flop_prefix sky130_fd_sc_hd__sdfxtp_
set scan_enable_port scan_en

# Pins: layer, and range along the edge in um from the west or south die edge
set pin_layer(west) met3
set pin_layer(east) met3
set pin_layer(north) met2
set pin_layer(south) met2
set pin_pitch(west) 6.8
set pin_pitch(east) 6.8
set apb_pin_range {1600.0 2000.0}
set scan_pin_range {1600.0 1700.0}
set west_pins {mod_trim_fb1* mod_trim_fb2* mod_trim_fb3* mod_trim_eld* mod_reset mod_tone clk_core mod_chirp mod_data*}
set east_pins {bb_data* bb_valid bb_chirp}
set north_pins {pclk presetn rst_core_n paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr irq}
set south_pins {scan_clk scan_mode scan_en scan_in* scan_out*}

# Taps and power grid
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 40.0
set strap5_width 1.6
set strap5_pitch 27.2

# Placement
set place_density 0.60
set port_buffer_cell sky130_fd_sc_hd__buf_4
set tie_separation 5

# Routing layers, and the capacity that global routing leaves free on each
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set route_adjustment {met1 0.45 met2 0.35 met3 0.15 met4 0.15}

# OpenROAD threads
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
