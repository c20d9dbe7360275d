# Sign-off configuration of release 2.2, built from RTL in release 2.1's outline and spare field
include = ["signoff/sdadc_dbe_compact.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe_compact-2v2"
design = "build/sdadc_dbe_2v2/design.json"

# The stage names the database that is judged; the trial at placement gives -D stage=place
[vars]
stage = "final"

[files]
synth = "build/sdadc_dbe_2v2/synth.v"
odb = "build/sdadc_dbe_2v2/$stage.odb"
gds = "build/sdadc_dbe_2v2/final.gds"

# Faults for the field report
# Each build damages the copy's final database in place, and each command is the Makefile's call of the report.
[[fault]]
name = "removed_cluster"
build = "openroad -no_init -no_splash -exit -python tests/faults/removed_cluster.py build/sdadc_dbe_2v2/final.odb build/sdadc_dbe_2v2/final.odb build/sdadc_dbe_2v2/synth.v"
command = "FLOW_SETTINGS=flow/respin/settings.tcl openroad -no_init -no_splash -exit -python flow/spare/field_report.py --database build/sdadc_dbe_2v2/final.odb --chains build/sdadc_dbe_2v2/scan_chains.txt --netlist build/sdadc_dbe_2v2/synth.v"
says = "field_report: ERROR reach"
needs = ["build/sdadc_dbe_2v2/final.odb", "build/sdadc_dbe_2v2/scan_chains.txt", "build/sdadc_dbe_2v2/synth.v"]

[[fault]]
name = "floating_spare_input"
build = "openroad -no_init -no_splash -exit -python tests/faults/floating_spare_input.py build/sdadc_dbe_2v2/final.odb build/sdadc_dbe_2v2/final.odb"
command = "FLOW_SETTINGS=flow/respin/settings.tcl openroad -no_init -no_splash -exit -python flow/spare/field_report.py --database build/sdadc_dbe_2v2/final.odb --chains build/sdadc_dbe_2v2/scan_chains.txt --netlist build/sdadc_dbe_2v2/synth.v"
says = "field_report: ERROR spare_00_sdfxtp/D is unconnected"
needs = ["build/sdadc_dbe_2v2/final.odb", "build/sdadc_dbe_2v2/scan_chains.txt", "build/sdadc_dbe_2v2/synth.v"]
