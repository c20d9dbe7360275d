# Parasitic extraction

# Extraction rules of each corner
set rc_rules(ss) max
set rc_rules(tt) nom
set rc_rules(ff) min

# Cut resistances in ohms, from the kit's extraction rules
# The technology LEF gives the cut layers no resistance, and extraction would count every via as a short.
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Extract the routed database at one corner into a SPEF file
proc extract_corner {corner spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::rc_rules($corner).calibre
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extract: no parasitics written at $corner"
  }
}
