# Sign-off configuration of release 1.1, the monitor ECO on release 1.0's final database
include = ["signoff/sdadc_dbe.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe-1v1"
design = "build/sdadc_dbe_1v1/design.json"

[files]
synth = "build/sdadc_dbe_1v1/work/sdadc_dbe/synth.v"
odb = "build/sdadc_dbe_1v1/work/sdadc_dbe/final.odb"
gds = "build/sdadc_dbe_1v1/work/sdadc_dbe/final.gds"
