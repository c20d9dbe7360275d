# FIR stage of release 3.0 against release 2.2's, one cycle later
[tasks]
delayed
reach
late_start

[options]
delayed: mode prove
delayed: depth 8
reach: mode cover
reach: depth 100
late_start: mode bmc
late_start: depth 40
late_start: expect fail
multiclock on

[engines]
delayed: smtbmc z3
reach: smtbmc z3
late_start: smtbmc z3

[script]
read_slang --top fir_stage dbe_filter_pkg.sv cell_clock_gate.sv sram_256x32.sv fir_mac.sv fir_decim.sv decim_ctrl.sv fir_mac_reference.sv fir_decim_reference.sv decim_ctrl_reference.sv models.sv fir_stage.sv
read_verilog -formal fir_stage_clock.v
hierarchy -top fir_stage_clock
proc
# Drive the macro read data that the kit model leaves open, so that it is free in every step
setundef -undriven -anyseq
prep -top fir_stage_clock
# Cut the MAC multipliers free, since the wrapper ties the product sums of both releases together
cutpoint t:$mul r:A_WIDTH=17 %i
memory_map
opt -fast

[files]
$FIR_STAGE/design/dbe_filter_pkg.sv
$FIR_STAGE/design/cell_clock_gate.sv
$FIR_STAGE/design/sram_256x32.sv
$FIR_STAGE/design/fir_mac.sv
$FIR_STAGE/design/decim_ctrl.sv
delayed: $FIR_STAGE/design/fir_decim.sv
reach: $FIR_STAGE/design/fir_decim.sv
late_start: $FIR_STAGE/late_start/fir_decim.sv
$FIR_STAGE/reference/fir_mac_reference.sv
$FIR_STAGE/reference/fir_decim_reference.sv
$FIR_STAGE/reference/decim_ctrl_reference.sv
tests/formal/models.sv
tests/formal/fir_stage.sv
tests/formal/fir_stage_clock.v
