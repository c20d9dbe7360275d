# Sign-off configuration of release 2.1, release 2.0 with a field of spare cells
include = ["signoff/sdadc_dbe_compact.limits.toml", "signoff/sdadc_dbe.common.toml"]
name = "sdadc_dbe_compact-2v1"
design = "build/sdadc_dbe_1v1/design.json"

# The stage names the database that is judged; the trial at placement gives -D stage=place
[vars]
stage = "final"

[files]
synth = "build/sdadc_dbe_2v1/synth.v"
odb = "build/sdadc_dbe_2v1/$stage.odb"
gds = "build/sdadc_dbe_2v1/final.gds"
