# Sign-off configuration of release 2.2, the metal-only ECO on release 2.1's final database
include = ["signoff/sdadc_dbe_compact.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe_compact-2v2"
design = "build/sdadc_dbe_2v2/design.json"

[files]
synth = "build/sdadc_dbe_2v2/synth.v"
odb = "build/sdadc_dbe_2v2/final.odb"
gds = "build/sdadc_dbe_2v2/final.gds"
