# Parasitics of a routed database at one corner

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/extract.tcl

# Extract in a session of its own
# Extraction rewrites the routed wires in memory, and the detailed router cannot read them back (DRT-1010), so
# the database that is extracted here is never written.
read_db $::env(EXTRACT_DATABASE)
extract_corner $::env(CORNER) $::env(SPEF)
puts "eco_extract: $::env(SPEF) written"
