# Sign-off configuration of release 1.1, the monitor ECO on release 1.0's final database
include = ["signoff/sdadc_dbe.limits.toml", "signoff/sdadc_dbe.common.toml", "eco/frozen.toml"]
name = "sdadc_dbe-1v1"
design = "build/sdadc_dbe_1v1/design.json"

[files]
synth = "build/sdadc_dbe_1v1/work/sdadc_dbe/synth.v"
odb = "build/sdadc_dbe_1v1/work/sdadc_dbe/final.odb"
gds = "build/sdadc_dbe_1v1/work/sdadc_dbe/final.gds"

# The frozen table names the cells that the netlist patch removes, so a rebuild must remove the same ones
[[rebuilt]]
committed = "eco/frozen.toml"
built = "build/sdadc_dbe_1v1/work/sdadc_dbe/frozen.toml"

# Targets of the ECO on the frozen figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

# Faults for the checks of the ECO stages
[[fault]]
name = "unknown_start_register"
build = "openroad -no_init -no_splash -exit -python tests/faults/unknown_start_register.py build/sdadc_dbe/final.odb build/sdadc_dbe/final.odb"
command = "mkdir -p build/eco_fault && openroad -no_init -no_splash -exit -python eco/patch_netlist.py --start build/sdadc_dbe/final.odb --netlist build/sdadc_dbe_1v1/work/sdadc_dbe/synth.v --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --output build/eco_fault/eco_patch.odb --changes build/eco_fault/eco_changes.txt"
says = "patch_netlist: FAIL start registers missing"
needs = ["build/sdadc_dbe/final.odb", "build/sdadc_dbe_1v1/work/sdadc_dbe/synth.v"]
