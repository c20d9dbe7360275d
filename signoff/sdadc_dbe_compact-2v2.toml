# Sign-off configuration of release 2.2, the metal-only ECO on release 2.1's final database
include = ["signoff/sdadc_dbe_compact.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe_compact-2v2"
design = "build/sdadc_dbe_2v2/design.json"

[files]
synth = "build/sdadc_dbe_2v2/synth.v"
odb = "build/sdadc_dbe_2v2/final.odb"
gds = "build/sdadc_dbe_2v2/final.gds"

# Base layers, pins, outline and clock tree of release 2.1, and its wiring from via3 up
[frozen]
start = "build/sdadc_dbe_2v1/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]

# Targets of the metal-only ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Fault for the project's own comparison of the upper layers
[[fault]]
name = "changed_upper_wire"
build = "openroad -no_init -no_splash -exit -python tests/faults/changed_upper_wire.py build/sdadc_dbe_2v2/final.odb build/sdadc_dbe_2v2/final.odb"
command = "openroad -no_init -no_splash -exit -python eco/metal/compare_layers.py build/sdadc_dbe_2v1/final.odb build/sdadc_dbe_2v2/final.odb"
says = "compare_layers: FAIL"
needs = ["build/sdadc_dbe_2v1/final.odb", "build/sdadc_dbe_2v2/final.odb"]

# Fault for the spare mapping
# The build takes every spare gate within reach of the tone register off the free list of the copy's start
# database, and the command is the Makefile's call of the mapping.
[[fault]]
name = "used_spares"
build = "openroad -no_init -no_splash -exit -python tests/faults/used_spares.py build/sdadc_dbe_2v1/final.odb build/sdadc_dbe_2v1/final.odb"
command = "mkdir -p build/metal_fault && FLOW_SETTINGS=eco/metal/settings.tcl openroad -no_init -no_splash -exit -python eco/metal/map_spares.py --start build/sdadc_dbe_2v1/final.odb --netlist build/sdadc_dbe_2v2/synth.v --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --output build/metal_fault/eco_map.odb --changes build/metal_fault/eco_changes.txt --nets build/metal_fault/eco_nets.txt --reach 150"
says = "map_spares: FAIL"
needs = ["build/sdadc_dbe_2v1/final.odb", "build/sdadc_dbe_2v2/synth.v"]
