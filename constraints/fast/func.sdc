# Functional mode of sdadc_dbe at 90 MHz

# clk_core, the modulator clock divided by 8, enters at the west edge
create_clock -name clk_core -period 11.111 [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# pclk, from the MCU subsystem
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.0 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off: the clock muxes pass clk_core and pclk, and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival pclk]

# West port, where the modulator abuts
set_input_delay {*}$core_reference -max 5.7 [get_ports {mod_data* mod_chirp}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {mod_data* mod_chirp}]
set_output_delay {*}$core_reference -max 5.1 [get_ports {mod_reset mod_tone mod_trim_*}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {mod_reset mod_tone mod_trim_*}]

# East port, across the channel from the baseband block
set_output_delay {*}$core_reference -max 6.4 [get_ports {bb_data* bb_valid bb_chirp}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {bb_data* bb_valid bb_chirp}]

# APB port on the north edge
set_input_delay {*}$apb_reference -max 20.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set_output_delay {*}$apb_reference -max 18.0 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {prdata* pready pslverr irq}]

# Crossings between clk_core and pclk
# Each crossing ends on a two-flop synchronizer, or is a transfer register that stays still until the synchronized
# request or acknowledge samples it. The clocks have no phase relation, so each path is bounded to 11 ns, below the
# clk_core period, without clock latency, and its hold check is dropped. The response data registers carry the name
# of the bridge output that they drive (done_data).
set core_synchronizers [get_pins {u_cdc_bridge.u_sync_req.stage1*/D}]
set apb_synchronizers [get_pins {u_cdc_bridge.u_sync_ack.stage1*/D u_cdc_bridge.g_event_sync*.u_sync_event.stage1*/D}]
set request_registers [get_cells {u_cdc_bridge.request_*}]
set response_registers [get_cells {u_cdc_bridge.done_data* u_cdc_bridge.response_error_q*}]

# Request into clk_core
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# Request address, write flag, data and page, sampled by clk_core once the request is seen
set_max_delay 11.0 -ignore_clock_latency -from $request_registers -to [get_clocks clk_core]
set_false_path -hold -from $request_registers -to [get_clocks clk_core]

# Acknowledge and the four event toggles into pclk
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk_core] -to $apb_synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $apb_synchronizers

# Response data and error, sampled by pclk once the acknowledge is seen
set_max_delay 11.0 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
set_false_path -hold -from $response_registers -to [get_clocks pclk]

# Asynchronous resets
# rst_core_n enters synchronizers in both domains and presetn one in pclk. Each gets a zero input delay on the clock
# of its own synchronizer only so that its paths have a start, and the bound below replaces the clock relation.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 11.0 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Scan inputs
# They reach only the scan input of each chain's first flop, which scan_en deselects here, and the specification
# gives them no functional budget. They are treated like the resets: a zero delay on clk_core for a start, and a
# bound in place of the clock relation, since the head of one chain is on pclk.
set_input_delay 0.0 -clock clk_core [get_ports {scan_in*}]
set_max_delay 11.0 -ignore_clock_latency -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]

# Scan lockup latch
# The one chain that passes from the pclk tree to the clk_core tree does so through a lockup latch on pclk, whose
# only load is the scan input of the next flop. scan_en deselects that input here, but the timer still times it
# between the unrelated clocks, so it is bounded like the other crossings. The latch exists only after stitching.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 11.0 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
  set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
}
