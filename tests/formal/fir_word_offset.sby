# FIR word index offset against the design
[tasks]
offset
unchanged

[options]
mode prove
multiclock on
unchanged: expect fail

[engines]
abc scorr; pdr

[script]
read_slang --top fir_word_offset dbe_filter_pkg.sv cell_clock_gate.sv sram_256x32.sv fir_mac.sv fir_decim.sv fir_decim_offset.sv models.sv fir_word_offset.sv
prep -top fir_word_offset
zinit -all
memory_map
opt -fast
techmap
opt -fast
setundef -zero

[files]
rtl/dbe_filter_pkg.sv
rtl/cell_clock_gate.sv
rtl/sram_256x32.sv
rtl/fir_mac.sv
rtl/fir_decim.sv
offset: build/formal/offset/fir_decim_offset.sv
unchanged: build/formal/unchanged/fir_decim_offset.sv
tests/formal/models.sv
tests/formal/fir_word_offset.sv
