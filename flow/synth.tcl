# Synthesis of sdadc_dbe

yosys -import
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
file mkdir $report_dir

# Read cells and SRAM macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $synth_lib {*}$sram_libs

# Read the RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map arrays to one register per word
# Run it before synth, because memory_share packs the words of an array into one wide word, and the flops then get names and bit numbers that are not the RTL's.
yosys proc
memory_map

# Start every flop at zero until mapping
# Without a start value, opt_dff turns a register bit that is only ever loaded with 1 into a constant (u_tone_gen.last_phase[0]), and the netlist loses a register of the RTL.
setundef -zero -init t:\$dff t:\$adff

# Map generic logic, keeping the hierarchy for the per-unit report
# Adders are built as prefix trees and sums as carry-save trees, because ripple chains miss the clock at ss.
synth -top $design -noabc -booth -arith_tree -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register it holds
yosys rename -wire
opt_clean -purge

# Map flops, then logic for delay
setattr -unset init
set dont_use_args {}
foreach pattern [concat $dont_use_cells $synth_flop_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $synth_lib {*}$dont_use_args -constr $constraint_file -D $abc_delay_target_ps

# Clean up the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Report cells and area by unit
check -assert -mapped
set stat_args [list -liberty $synth_lib]
foreach lib $sram_libs {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args -top $design
tee -o $report_dir/synth_check.txt check

# Write the flat netlist
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
