# Port group slack of the block, its stand-alone constraints or its timing models

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)

if {$side in {flat standalone}} {

  # Time the routed block as sign-off does, on the mode's constraints or their stand-alone copy
  read_db $::env(DATABASE)
  set corners [list $corner]
  source $project_root/flow/libraries.tcl
  set_thread_count 2
  read_spef $handoff_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc [expr {$side eq "flat" ? [set sdc_$mode] : "$handoff_dir/${design}_$mode.sdc"}]

} else {

  # Time a top that holds only the block, its early model for hold and its late model for setup
  read_liberty $corner_lib($corner)
  read_liberty -min $::env(MODEL_EARLY)
  read_liberty -max $::env(MODEL_LATE)
  read_verilog $work_dir/top.v
  link_design ${design}_top

  # Read the stand-alone constraints, with each reference moved to the block's clock pin
  # The model already carries the block's derates, so the derate lines are left out, as are the exceptions,
  # which name cells inside the block.
  set figures {}
  set channel [open $handoff_dir/clock_reference_$mode.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] eq $corner} {
      dict set figures [lindex $fields 0] [lrange $fields 6 7]
    }
  }
  close $channel
  set channel [open $handoff_dir/${design}_$mode.sdc]
  set kept 0
  set moved 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]+\}\] -(max|min) (\S+) (.+)$} \
        $line -> command clock limit delay ports]} {
      lassign [dict get $figures $clock] early late
      set offset [expr {$limit eq "max" ? $late : $early}]
      set delay [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      set pin [get_full_name [get_property [get_clocks $clock] sources]]
      eval [list $command -clock $clock -reference_pin [get_pins u_block/$pin] -$limit $delay] $ports
      incr moved
    } elseif {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) } $line]
              || [regexp {^set \w+ \[get_ports [^\]]+\]$} $line]} {
      eval $line
      incr kept
    }
  }
  close $channel
  puts "model_check: $mode $corner model, $kept constraints kept and $moved port budgets moved to the block's clock pin"
}

# Worst setup and hold slack of each port group
set groups(func) {
  west_inputs {from {mod_data* mod_chirp}}
  west_outputs {to {mod_reset mod_tone mod_trim_*}}
  east_outputs {to {bb_data* bb_valid bb_chirp}}
  apb_inputs {from {paddr* psel penable pwrite pwdata* pstrb*}}
  apb_outputs {to {prdata* pready pslverr irq}}
}
set groups(shift) {
  scan_inputs {from {scan_in*}}
  scan_outputs {to {scan_out*}}
}
set channel [open $work_dir/${side}_${mode}_$corner.tsv w]
foreach {group spec} $groups($mode) {
  lassign $spec direction patterns
  foreach {check path_delay} {setup max hold min} {
    set slack ""
    foreach path_end [find_timing_paths -$direction [get_ports $patterns] -path_delay $path_delay -group_path_count 1] {
      set value [expr {[$path_end slack] * 1e9}]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      set slack none
    }
    puts $channel [join [list $group $check $slack] \t]
    puts "model_check: $side $mode $corner $group $check $slack"
  }
}
close $channel

# Clock insertion of the flat block on each side, from the clock at the block's pin
# The driving cell's delay to the port's loads is taken off, because a model carries no driver.
if {$side eq "flat"} {
  set channel [open $work_dir/insertion_${mode}_$corner.tsv w]
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    set registers [all_registers -clock $clock -clock_pins]
    if {![llength $loads] || ![llength $registers]} {
      error "model_check: [get_property $clock name] has no port loads or no registers"
    }
    foreach transition {rise fall} {
      foreach {early_late limit} {early min late max} {
        set property arrival_${limit}_$transition
        set start [tcl::mathfunc::max {*}[lmap load $loads {get_property $load $property}]]
        set arrivals [lmap register $registers {get_property $register $property}]
        foreach {bound function} {min min max max} {
          set value [expr {[tcl::mathfunc::$function {*}$arrivals] - $start}]
          puts $channel [join [list $port ${early_late}_$bound $transition $value] \t]
          puts "model_check: $side $mode $corner $port insertion ${early_late}_$bound $transition $value"
        }
      }
    }
  }
  close $channel
}
