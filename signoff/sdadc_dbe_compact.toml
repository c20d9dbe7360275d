# Sign-off configuration of release 2.0, release 1.1's function in the compact outline
include = ["signoff/sdadc_dbe_compact.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe_compact"
design = "build/sdadc_dbe_1v1/design.json"

[files]
synth = "build/sdadc_dbe_compact/synth.v"
odb = "build/sdadc_dbe_compact/final.odb"
gds = "build/sdadc_dbe_compact/final.gds"

# Fault for release 2.0's own floorplan check
# The build damages the copy's final database in place, and the command is the Makefile's call of the check.
[[fault]]
name = "compact_macro_spacing"
build = "openroad -no_init -no_splash -exit -python tests/faults/compact_macro_spacing.py build/sdadc_dbe_compact/final.odb build/sdadc_dbe_compact/final.odb"
command = "FLOW_SETTINGS=flow/compact/settings.tcl openroad -no_init -no_splash -exit -python flow/compact/check_floorplan.py build/sdadc_dbe_compact/final.odb"
says = "FAIL macro spacing"
needs = ["build/sdadc_dbe_compact/final.odb"]
