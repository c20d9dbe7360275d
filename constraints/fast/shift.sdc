# Scan shift mode of sdadc_dbe at 90 MHz

# scan_clk, from the tester, reaches every flop and SRAM through the two clock muxes
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Propagated clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold shift: the clock muxes pass scan_clk, and every scan flop takes SCD
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core pclk scan_clk}]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {mod_reset mod_tone mod_trim_*}]

# Slew limit, which also stands for the SRAM pins' own 0.04 ns limit
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Scan chain ports on the south edge
set_input_delay {*}$scan_reference -max 20.0 [get_ports {scan_in*}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$scan_reference -max 20.0 [get_ports {scan_out*}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out*}]

# Functional ports, which the tester holds or samples against scan_clk
set functional_inputs [get_ports {mod_data* mod_chirp paddr* psel penable pwrite pwdata* pstrb* presetn rst_core_n}]
set functional_outputs [get_ports {mod_reset mod_tone mod_trim_* bb_data* bb_valid bb_chirp prdata* pready pslverr irq}]
set_input_delay {*}$scan_reference -max 20.0 $functional_inputs
set_input_delay {*}$scan_reference -min 0.0 $functional_inputs
set_output_delay {*}$scan_reference -max 20.0 $functional_outputs
set_output_delay {*}$scan_reference -min 0.0 $functional_outputs
