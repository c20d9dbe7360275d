# Worst paths and SRAM slacks

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
source $project_root/flow/sram_clocks.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set database [expr {[info exists ::env(PATH_DATABASE)] ? $::env(PATH_DATABASE) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/handoff/${design}_$corner.spef"}]
set output_dir [expr {[info exists ::env(PATH_REPORT_DIR)] ? $::env(PATH_REPORT_DIR) : $report_dir}]
set sdc [set sdc_$mode]
puts "path_report: $mode at $corner, $database"

# Stop on a missing input
foreach {label file} [list "constraints of mode $mode" $sdc database $database "parasitics of $corner" $spef] {
  if {![file exists $file]} {
    puts "path_report: FAIL, no $label ($file)"
    exit 1
  }
}
if {![info exists corner_lib($corner)]} {
  puts "path_report: FAIL, no Liberty for corner $corner"
  exit 1
}

# Load the corner
read_db $database
set corners [list $corner]
source $project_root/flow/libraries.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "path_report: parasitics from $spef"

# Categories, first match wins
# Each rule is {category field pattern}, with the field one of start, end, either or group. The crossings are
# the set_max_delay paths of the path delay group that neither start nor end at a port.
set category_rules {
  {port     either {^[^/]+$}}
  {crossing group  {^path delay$}}
  {scan     end    {/SCD$}}
  {sram     either {\.u_macro/}}
  {sram     either {^u_capture_buf\.g_macro\[\d+\]\.u_sram\.dout\[|^u_fir_decim\.u_delay_[ab]\.read_data[01]\[}}
  {lms      either {^u_lms_engine\.}}
  {fir      end    {^u_fir_decim\.}}
  {halfband end    {^hb[12]\.}}
  {cic      end    {^u_cic_decim\.}}
  {frame    end    {^u_decim_ctrl\.}}
  {tone     end    {^u_tone_gen\.}}
  {monitor  end    {^u_stab_mon\.}}
  {capture  end    {^u_capture_buf\.}}
  {west     end    {^u_mod_if\.}}
  {east     end    {^u_bb_if\.}}
  {registers end   {^u_(apb_regs|core_regs)\.}}
  {bridge   end    {^u_cdc_bridge\.}}
  {reset    end    {^u_(core|apb)_reset_sync\.}}
}

# Return the category of a path from its start and end pins and its group
proc category {start end group} {
  foreach rule $::category_rules {
    lassign $rule name field pattern
    set values [dict get {start 0 end 1 either {0 1} group 2} $field]
    foreach index $values {
      if {[regexp $pattern [lindex [list $start $end $group] $index]]} {
        return $name
      }
    }
  }
  return other
}

# Return a path as a dict of the timer's own lines and figures
# The excerpt keeps the timer's start, end, group, arrival, required and slack lines. A report without any of
# them stops the script, because a figure that is not read must never be taken as met.
sta::set_report_path_format full
sta::set_report_path_digits 3
proc path_figures {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set lines [split $text \n]
  set patterns {
    startpoint {^Startpoint: (\S+)}
    endpoint {^Endpoint: (\S+)}
    group {^Path Group: (.+)$}
    arrival {^\s+(-?[0-9.]+)\s+data arrival time$}
    required {^\s+(-?[0-9.]+)\s+data required time$}
    slack {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$}
  }
  set figures [dict create]
  set excerpt {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    dict for {key pattern} $patterns {
      if {![dict exists $figures $key] && [regexp $pattern $line -> value]} {
        dict set figures $key $value
        lappend excerpt [string trimright $line]
        if {$key in {startpoint endpoint}} {
          lappend excerpt [string trimright [lindex $lines [expr {$index + 1}]]]
        }
      }
    }
  }
  foreach key [dict keys $patterns] {
    if {![dict exists $figures $key]} {
      error "path_report: no $key in the timer's report of a path\n$text"
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  dict set figures start_pin $start
  dict set figures end_pin $end
  dict set figures category [category $start $end [dict get $figures group]]
  dict set figures excerpt $excerpt
  return $figures
}

set rows {}
set negative {}
set text {}

# Record a path in the TSV rows and the list of misses
proc record {section check name group figures} {
  lappend ::rows [list $::mode $::corner $check $section $name $group [dict get $figures slack] \
    [dict get $figures arrival] [dict get $figures required] [dict get $figures start_pin] \
    [dict get $figures end_pin] [dict get $figures category]]
  if {[dict get $figures slack] < 0} {
    lappend ::negative "$check $section $name $group [dict get $figures slack] ns"
  }
}

# Five worst paths: setup at ss, hold at ff, whatever the group
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set path_ends [lrange [find_timing_paths -path_delay [expr {$check eq "hold" ? "min" : "max"}] \
  -group_path_count 5 -sort_by_slack] 0 4]
if {[llength $path_ends] < 5} {
  puts "path_report: FAIL, [llength $path_ends] $check paths in $mode at $corner, 5 expected"
  exit 1
}
lappend text "Five worst $check paths, $mode at $corner" ""
set rank 0
foreach path_end $path_ends {
  set figures [path_figures $path_end]
  incr rank
  record path $check $rank [dict get $figures group] $figures
  lappend text "$rank. [dict get $figures category]" {*}[lmap line [dict get $figures excerpt] {string cat "   " $line}] ""
  puts [format "path_report: %s %d %-9s %8.3f ns  %s -> %s" $check $rank [dict get $figures category] \
    [dict get $figures slack] [dict get $figures start_pin] [dict get $figures end_pin]]
}

# Named path groups of the settings, worst setup at ss and worst hold at ff
# A settings file may list named_paths, each {name from to ?modes?}. Each end is {registers GLOB} for the clock or
# data pins of the flops whose names, without escapes, match, or {ports GLOB} for the ports. An entry that names
# its modes is reported in those only.
proc group_ends {end side} {
  lassign $end kind pattern
  if {$kind eq "ports"} {
    return [get_ports $pattern]
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend pins [sta::find_pin "[$inst getName]/[expr {$side eq "from" ? "CLK" : "D"}]"]
    }
  }
  return $pins
}
set named_lines {}
foreach entry [expr {[info exists named_paths] ? $named_paths : {}}] {
  lassign $entry name from to modes
  if {[llength $modes] > 0 && $mode ni $modes} {
    continue
  }
  set from_pins [group_ends $from from]
  set to_pins [group_ends $to to]
  set path_end ""
  if {[llength $from_pins] > 0 && [llength $to_pins] > 0} {
    set path_end [lindex [find_timing_paths -from $from_pins -to $to_pins \
      -path_delay [expr {$check eq "hold" ? "min" : "max"}] -group_path_count 1 -sort_by_slack] 0]
  }
  if {$path_end eq ""} {
    puts "path_report: FAIL, no $check path for $name ([llength $from_pins] start and [llength $to_pins] end pins)"
    exit 1
  }
  set figures [path_figures $path_end]
  record named $check $name [dict get $figures group] $figures
  lappend named_lines [format "%-16s %9.3f   %s -> %s" $name [dict get $figures slack] [dict get $figures start_pin] \
    [dict get $figures end_pin]]
  puts [format "path_report: %s %-16s %8.3f ns  %s -> %s" $check $name [dict get $figures slack] \
    [dict get $figures start_pin] [dict get $figures end_pin]]
}
if {[llength $named_lines] > 0} {
  lappend text "Named path groups, worst $check, $mode at $corner" "" {*}$named_lines ""
}

# Pin groups into each macro
set pin_groups {
  address {addr0 addr1}
  data {din0}
  mask {wmask0}
  enable {csb0 csb1 web0}
}

# Return the macro's pins of one group as {timed tied}, where a tied pin hangs on a tie cell alone
proc group_pins {macro pins} {
  set timed {}
  set tied {}
  foreach iterm [$macro getITerms] {
    set name [regsub {\[.*} [[$iterm getMTerm] getName] ""]
    set net [$iterm getNet]
    if {$name ni $pins || $net eq "NULL"} {
      continue
    }
    set drivers [lmap driver [$net getITerms] {
      expr {[$driver isOutputSignal] ? [[[$driver getInst] getMaster] getName] : [continue]}
    }]
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    if {[llength $drivers] > 0 && [lsearch -not -glob $drivers *__conb_*] < 0} {
      lappend tied $pin
    } else {
      lappend timed $pin
    }
  }
  return [list $timed $tied]
}

# Worst setup and hold slack of each macro's inputs, read path and read registers' fan-out
# The read path runs from the falling edge at the macro's clock pin into its read registers, and the fan-out
# from those registers into the logic that follows. Both checks are taken at every corner.
set sram_lines {}
foreach macro [sram_instances] {
  set name [regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] ""]
  set registers [concat [sram_read_registers $macro 0] [sram_read_registers $macro 1]]
  set register_names [lmap register $registers {$register getName}]
  set groups {}
  dict for {group pins} $pin_groups {
    lassign [group_pins $macro $pins] timed tied
    if {[llength $timed] == 0 && [llength $tied] > 0} {
      dict set groups $group [list tied $tied]
    } else {
      dict set groups $group [list -to $timed]
    }
  }
  dict set groups read [list -to [lmap register $register_names {sta::find_pin $register/D}]]
  dict set groups after_read [list -from [lmap register $register_names {sta::find_pin $register/CLK}]]
  dict for {group selection} $groups {
    lassign $selection direction pins
    if {$direction eq "tied"} {
      foreach sram_check {setup hold} {
        lappend rows [list $mode $corner $sram_check sram $name $group tied {} {} {} {} tied]
      }
      lappend sram_lines [format "%-34s %-10s %9s %9s   %d pins on tie cells" $name $group tied tied [llength $pins]]
      continue
    }
    foreach {sram_check delay} {setup max hold min} {
      set path_end ""
      if {[llength $pins] > 0} {
        set path_end [lindex [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1 \
          -sort_by_slack] 0]
      }
      if {$path_end eq ""} {
        puts "path_report: FAIL, no $sram_check path for $group of $name in $mode at $corner"
        exit 1
      }
      set figures [path_figures $path_end]
      record sram $sram_check $name $group $figures
      dict set slacks $sram_check [dict get $figures slack]
      dict set slacks ${sram_check}_path "[dict get $figures start_pin] -> [dict get $figures end_pin]"
    }
    lappend sram_lines [format "%-34s %-10s %9.3f %9.3f   %s" $name $group [dict get $slacks setup] \
      [dict get $slacks hold] [dict get $slacks setup_path]]
  }
  puts "path_report: $name, [llength $registers] read registers, [dict size $groups] groups"
}
lappend text "SRAM slacks, $mode at $corner" ""
lappend text [format "%-34s %-10s %9s %9s   %s" instance group "setup ns" "hold ns" "worst setup path"]
lappend text {*}$sram_lines ""

# Delay of every clock balance cell, functional mode only
# The tree stage names its delay buffers clkdelay_<pin> and clkdelay_pclk, the balance at global routing and the
# post-route ECO name theirs clkpad_<stage> and clkdrive_<stage>, and the ECO's pclk chain buffers are
# clkdelay_pclk_eco. They balance the tree and are no scheduled offsets.
set delay_rows {}
if {$mode eq "func"} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^clk(delay|drive|pad)_} $name]} {
      continue
    }
    if {[regexp {^(clkpad_eco_|clkdrive_eco_|clkdelay_pclk_eco_)} $name]} {
      set stage eco
    } elseif {[regexp {^(clkpad_grt_|clkdrive_grt_)} $name]} {
      set stage grt
    } else {
      set stage tree
    }
    set output [$inst findITerm X]
    set loads [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    set input_time [get_property [sta::find_pin $name/A] arrival_max_rise]
    set output_time [get_property [sta::find_pin $name/X] arrival_max_rise]
    lappend delay_rows [list $corner $name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""] $stage \
      [join $loads " "] [format %.3f [expr {$output_time - $input_time}]]]
  }
  if {[llength $delay_rows] == 0} {
    puts "path_report: FAIL, no clock balance cells in $database"
    exit 1
  }
  lappend text "Clock balance cells, $mode at $corner" ""
  foreach row $delay_rows {
    lassign $row - name master stage loads delay
    lappend text [format "%-64s %-9s %-4s %6s ns   %s" $name $master $stage $delay $loads]
  }
  lappend text ""
  puts "path_report: [llength $delay_rows] clock balance cells"
}

# Write the text report
file mkdir $output_dir
set report_file $output_dir/paths_${mode}_$corner.txt
set channel [open $report_file w]
puts $channel "Paths of $mode at $corner, [file tail $database] with [file tail $spef]"
puts $channel ""
puts $channel [join $text \n]
close $channel

# Write rows into a TSV in place of its earlier rows with the same leading fields
proc merge_tsv {file header key rows} {
  set kept {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [lrange [split [string trimright [read $channel] \n] \n] 1 end] {
      if {[lrange [split $line \t] 0 [expr {[llength $key] - 1}]] ne $key} {
        lappend kept $line
      }
    }
    close $channel
  }
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach line $kept {
    puts $channel $line
  }
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# Merge the figures of this mode and corner
merge_tsv $output_dir/paths.tsv \
  {mode corner check section name group slack_ns arrival_ns required_ns startpoint endpoint category} \
  [list $mode $corner] $rows
puts "path_report: wrote $report_file and [llength $rows] rows into $output_dir/paths.tsv"
if {$mode eq "func"} {
  merge_tsv $output_dir/clock_delays.tsv {corner instance cell stage drives delay_ns} [list $corner] $delay_rows
  puts "path_report: wrote [llength $delay_rows] clock balance cells into $output_dir/clock_delays.tsv"
}

if {[llength $negative] > 0} {
  puts "path_report: FAIL, negative slack in $mode at $corner:"
  foreach miss $negative {
    puts "path_report:   $miss"
  }
  exit 1
}
puts "path_report: PASS, $mode at $corner"
