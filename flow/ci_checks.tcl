# Flow checks on the globally placed design, one mode per run

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DATABASE)
read_db $database
source $project_root/flow/libraries.tcl
set failures {}
puts "checks: $mode mode on [file tail $database]"

# Read the constraints and catch any name that matches nothing
tee -variable sdc_log [list read_sdc [set sdc_$mode]]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|\[WARNING STA} $line]} {
    lappend failures "constraints: $line"
  }
}

# Look for unconstrained endpoints, unclocked registers and loops
tee -variable setup_log {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose}
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup reports: [lindex [split [string trim $setup_log] \n] 0]"
}

# Hold every macro inside the core, on the grid, in its orientation and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros"

# Every supply pin must be on its net, and each net must reach its pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not connected"
}
foreach net [list $power_net $ground_net] {
  # Cells are not legal yet at global placement, so only the grid itself is traced
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Report the verdict
foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: $mode mode FAILED with [llength $failures] findings"
  exit 1
}
puts "checks: $mode mode passed"
