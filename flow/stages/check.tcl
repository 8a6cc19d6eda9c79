# Placement checks

source $::env(FLOW_DIR)/lib/flow.tcl
read_timing_views slow
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# Read the constraints and keep every object they fail to match
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
puts "Check: constraints read"

# Find unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    lappend failures "timing setup: $line"
  }
}
puts "Check: timing setup"

# Macros must be placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro not placed: $name"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro outside the core: $name"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro off the manufacturing grid: $name"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros overlap: $name and $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Check: [expr {[llength $boxes] / 2}] macros"

# Every supply pin must be on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Check: $supply_pins supply pins"

# The grid must reach every supply pin
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts "Check: power grid"

# Standard cells must be legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
puts "Check: placement"

# Report
set handle [open $report_dir/check.txt w]
foreach failure $failures {
  puts $handle $failure
}
close $handle
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "Check: [llength $failures] failures, listed in $report_dir/check.txt"
  exit 1
}
puts "Check: passed"
