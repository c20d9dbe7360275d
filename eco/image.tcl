# Picture of release 1.1 with the cells that the ECO added

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $build_dir/final.odb

# Highlight the cells of the netlist patch and of the repair
set count 0
foreach file {eco_changes.txt eco_repair_func.txt eco_repair_shift.txt} {
  set channel [open $build_dir/$file]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "added" && [[ord::get_db_block] findInst [lindex $fields 1]] ne "NULL"} {
      gui::highlight_inst [lindex $fields 1] 0
      incr count
    }
  }
  close $channel
}
puts "image: $count added cells highlighted"

# Draw the cells without the wiring, so that the highlighted ones stand out
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
save_image -width 900 {*}$options $build_dir/eco.png
