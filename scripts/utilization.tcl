# Signed-off utilization

# Run from the project's root:
#   DATABASE=build/rpu_bank/6_final.odb TARGET=53 openroad -exit -no_splash scripts/utilization.tcl

# Report a failure and stop
proc fail {text} {
  puts "FAIL utilization: $text"
  exit 1
}

# Read the inputs
foreach name {DATABASE TARGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DATABASE)
set target $::env(TARGET)
if {![string is double -strict $target] || $target <= 0 || $target > 100} {
  fail "TARGET '$target' is no percentage"
}
if {![file readable $database]} {
  fail "cannot read $database"
}
puts "Utilization: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot load $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Measure the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "$database has no core area"
}

# Sum the cells by kind. Utilization counts cells, taps and macros over the
# core without fill, as the floorplan and scan target check does, and the
# instance names tell the flow's additions apart.
set kinds {logic macros taps clock hold ports repair lockup}
foreach kind $kinds {
  dict set area $kind 0.0
  dict set count $kind 0
}
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $cell_area}]
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(clkbuf_|clkload|delaybuf_|clkinv)} $name]} {
    set kind clock
  } elseif {[regexp {^(hold|eco_hold_)[0-9]} $name]} {
    set kind hold
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set kind ports
  } elseif {[regexp {^(place|load_slew|wire|rebuffer|split|clone|max_cap|max_length)[0-9]} $name]} {
    set kind repair
  } elseif {[string match scan_lockup* $name]} {
    set kind lockup
  } else {
    set kind logic
  }
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  dict incr count $kind
}

# Report each kind in um2 and in points of the core
set used_area 0.0
foreach kind $kinds {
  set used_area [expr {$used_area + [dict get $area $kind]}]
  puts [format "Utilization: %-8s %6d cells %9.1f um2 %6.2f points" $kind [dict get $count $kind] \
    [dict get $area $kind] [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "Utilization: fill %.1f um2 left out" $fill_area]
set measured [expr {100.0 * $used_area / $core_area}]
puts [format "Utilization: %.1f um2 of a %.1f um2 core, %.2f%%" $used_area $core_area $measured]

# Judge against the target, which the layout may undershoot by one point
if {$measured > $target || $measured < $target - 1.0} {
  fail [format "%.2f%%, target %.1f%% within one point at or below" $measured $target]
}
puts [format "PASS utilization: %.2f%%, target %.1f%% within one point at or below" $measured $target]
