# Floorplan and scan targets

# Level and placed database, from the environment
set block_name $::env(BLOCK)
set database $::env(DATABASE)
puts "Targets: $block_name from $database"

# Read the flow's settings and the placed design
source flow/$block_name/setup.tcl
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Specification targets of each level, with pin layers by port name
set targets {
  rpu_bank {
    utilization 53 port_edge north top_layer M6 supply_layer M6
    pin_layers {* {M3 M5}}
  }
  rpu_scoreboard {
    utilization 52 port_edge south top_layer M6 supply_layer M6
  }
  rpu_top {
    top_layer M7 supply_layer M9
    pin_layers {par_* {M4 M6} pqo_* {M5 M7} * {M4 M6}}
    partitions {u_bank0 south u_bank1 north u_bank2 north u_bank3 north u_scoreboard south}
  }
}
set target [dict get $targets $block_name]
if {![dict exists $target pin_layers] && [info exists pin_layers]} {
  dict set target pin_layers [list * $pin_layers]
}

# The core is sized for the growth up to sign-off, so the placed figure is
# the target less that growth. Port buffers and placement repair move it by
# about two points, so it may lie 3 points either side.
set utilization_tolerance 3.0

# A lone SRAM needs this much room on its pin side for its registers and
# hold buffers.
set pin_room 5.0

set passed 0
set failed 0

# Print one result and count it
proc report {name ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $name: [string trim $text]"
    incr passed
  } else {
    puts "FAIL $name: [string trim $text]"
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# The database holds no Liberty, so the kit's cells go by name
proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_inverter {master_name} {
  return [string match INV* $master_name]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master_name]
}

# Side of an instance that its signal pins face, by their mean position
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

# Driver of a net through buffers and inverters, as {kind term inversions}
# with kind port, pin or none
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![is_inverter $master_name]} {
      return [list pin $driver $inversions]
    }
    if {[is_inverter $master_name]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# Check utilization, as cells, taps and macros over the core without fill
if {[dict exists $target utilization]} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set planned [dict get $target utilization]
  set measured [expr {100.0 * $used_area / $core_area}]
  report utilization/setting [expr {abs($utilization * 100 - $planned) < 0.01}] \
    [format "flow sizes the core for %.1f%%, target %d%%" [expr {$utilization * 100}] $planned]
  set placed_target [expr {$planned / (1 + ([info exists sign_off_growth] ? $sign_off_growth : 0))}]
  report utilization/placed [expr {abs($measured - $placed_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, placed target %.1f%% (%d%% at sign-off) within %.0f points" $measured $core_area \
    $placed_target $planned $utilization_tolerance]
}

# Check that macros lie in the core
set macros_placed {}
set outside {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  lappend macros_placed $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
report macros/inside [expr {[llength $outside] == 0}] \
  "[llength $outside] of [llength $macros_placed] macros reach outside the core $outside"

# Check that no cell but a tap or end cap lies in a macro's keep-out
if {[info exists macro_halo]} {
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros_placed {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  report macros/keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
}

# Check that SRAMs stand in back-to-back pairs, or alone with room on their pin side
set rams {}
foreach inst $macros_placed {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend rams $inst
  }
}
if {[llength $rams] > 1} {
  set unpaired {}
  foreach ram $rams {
    set box [$ram getBBox]
    set side [pin_side $ram]
    set partner ""
    foreach other $rams {
      set other_box [$other getBBox]
      if {$other eq $ram || [$other_box yMin] != [$box yMin]} {
        continue
      }
      if {($side eq "west" && [$other_box xMin] == [$box xMax]) || ($side eq "east" && [$other_box xMax] == [$box xMin])} {
        set partner $other
      }
    }
    if {$partner eq "" || [pin_side $partner] eq $side} {
      lappend unpaired "[$ram getName] ([$ram getOrient], pins $side)"
    }
  }
  report macros/back_to_back [expr {[llength $unpaired] == 0}] \
    "[llength $unpaired] of [llength $rams] SRAMs abut no partner back to back [lrange $unpaired 0 3]"
} elseif {[llength $rams] == 1} {
  set ram [lindex $rams 0]
  set box [$ram getBBox]
  set side [pin_side $ram]
  set room [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
  report macros/pin_room [expr {[microns $room] >= $pin_room}] \
    [format "[$ram getName] has %.1f um of core on its %s pin side, at least %.1f um" [microns $room] $side $pin_room]
}

# Check that every partition faces the crossbar band, u_bank0 mirrored
if {[dict exists $target partitions]} {
  dict for {name edge} [dict get $target partitions] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report partitions/$name 0 "no instance $name"
      continue
    }
    set side [pin_side $inst]
    report partitions/$name [expr {$side eq $edge}] "port edge $side ([$inst getOrient]), target $edge"
  }
}

# Check the edge of every signal pin. At the top, the notch is the north-east
# quarter of the die, and its inner edges run along the die's centre lines.
# Pins there stand up to a micron inside the edge, clear of its blockage.
set misplaced {}
set counted 0
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set on_line [expr {round(0.01 * $dbu)}]
set inside [expr {round(1.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  incr counted
  if {$block_name ne "rpu_top"} {
    set edge [dict get $target port_edge]
    set ok [dict get [list north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}]] $edge]
    set edge "$edge edge"
  } elseif {[string match par_* $name] || $name eq "clk"} {
    set edge "notch west inner edge"
    set ok [expr {[$box xMax] <= $notch_x + $on_line && [$box xMax] >= $notch_x - $inside
      && [$box yMin] >= $notch_y - $on_line}]
  } elseif {[string match pqo_* $name]} {
    set edge "notch south inner edge"
    set ok [expr {[$box yMax] <= $notch_y + $on_line && [$box yMax] >= $notch_y - $inside
      && [$box xMin] >= $notch_x - $on_line}]
  } else {
    set edge "west edge"
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name off the $edge"
  }
}
report pins/sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $counted signal pins off their edge [lrange $misplaced 0 4]"

# Check that no signal pin touches a power strap on its layer, which the
# router reports as a short (84 P'/Q' pins in run F7)
set strap_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend strap_boxes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name]
      }
    }
  }
}
set on_straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $strap_boxes $layer]} {
        continue
      }
      foreach strap [dict get $strap_boxes $layer] {
        lassign $strap x1 y1 x2 y2 net_name
        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
          lappend on_straps "[$bterm getName] on $net_name ($layer)"
          break
        }
      }
    }
  }
}
report pins/straps [expr {[llength $on_straps] == 0}] \
  "[llength $on_straps] signal pins touch a power strap [lrange $on_straps 0 4]"

# Check the flow's routing layers
set top_layer [dict get $target top_layer]
set top_level [layer_number $top_layer]
foreach setting {signal_layers clock_layers} {
  set highest [lindex [split [set $setting] -] end]
  report layers/$setting [expr {[layer_number $highest] <= $top_level}] "[set $setting], at most $top_layer"
}

# Check the layers of the signal pins
set high_pins {}
set stray_pins {}
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} {
    continue
  }
  set allowed {}
  if {[dict exists $target pin_layers]} {
    foreach {pattern layers} [dict get $target pin_layers] {
      if {[string match $pattern [$bterm getName]]} {
        set allowed $layers
        break
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
      if {[llength $allowed] > 0 && [$layer getName] ni $allowed} {
        lappend stray_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
report layers/pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
if {[dict exists $target pin_layers]} {
  report layers/pin_layers [expr {[llength $stray_pins] == 0}] \
    "[llength $stray_pins] signal pins off their layers [dict get $target pin_layers] [lrange $stray_pins 0 4]"
}

# Check the layers of the power grid
set supply_layer [dict get $target supply_layer]
set high_supply {}
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
      if {[$layer getRoutingLevel] > [layer_number $supply_layer]} {
        dict set high_supply [$net getName] [$layer getName]
      }
    }
  }
}
report layers/supply [expr {$highest_supply > 0 && [dict size $high_supply] == 0}] \
  "grid reaches M$highest_supply, at most $supply_layer [dict keys $high_supply]"

# Check that every flop is a scan flop, and that scan_en drives every scan
# and test enable. Latches may only serve as lockups, checked with the chains.
set plain {}
set flops {}
set latches {}
set detached {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_macro $inst] || ![is_sequential $master_name]} {
    continue
  }
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DLL|DHL)} $master_name]} {
    lappend latches $inst
    continue
  } elseif {![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }
  lassign [net_source [[$inst findITerm SE] getNet]] kind source inversions
  if {$kind ne "port" || [$source getName] ne $scan_enable || $inversions % 2 != 0} {
    lappend detached [$inst getName]
  }
}
report scan/flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain] other flops [lrange $plain 0 4]"
report scan/enable [expr {[llength $detached] == 0}] \
  "[llength $detached] scan flops or clock gates not enabled by $scan_enable [lrange $detached 0 4]"

# Trace each chain from scan_out back to its own scan_in, through lockup
# latches and the partitions' chain segments, and count its flops
set chained [dict create]
set lockups [dict create]
set segments [dict create]
set chain_lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$out_term eq "NULL"} {
    lappend chain_faults "no port scan_out\[$chain\]"
    continue
  }
  set net [$out_term getNet]
  set length 0
  while {1} {
    lassign [net_source $net] kind source inversions
    if {$kind eq "none"} {
      set end "an undriven net"
      break
    }
    if {$kind eq "port"} {
      set end [$source getName]
      break
    }
    set inst [$source getInst]
    set pin [[$source getMTerm] getName]
    if {[is_macro $inst] && [regexp {^scan_out\[(\d+)\]$} $pin match index]} {
      if {[dict exists $segments [$inst getName]/$index]} {
        set end "a loop at [$inst getName]/$pin"
        break
      }
      dict set segments [$inst getName]/$index $chain
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      continue
    }
    if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]] && $pin eq "Q"} {
      if {[dict exists $lockups [$inst getName]]} {
        set end "a loop at [$inst getName]"
        break
      }
      dict set lockups [$inst getName] $chain
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]] || $pin ne "QN"} {
      set end "[$inst getName]/$pin"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      set end "a loop at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  lappend chain_lengths $length
  if {$end ne "scan_in\[$chain\]"} {
    lappend chain_faults "scan_out\[$chain\] reaches $end"
  }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
set stray_latches [expr {[llength $latches] - [dict size $lockups]}]
set through [expr {[dict size $segments] > 0 ? ", through [dict size $segments] partition segments" : ""}]
report scan/chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $stray_latches == 0}] \
  "$scan_chains chains of [join $chain_lengths {, }] flops with [dict size $lockups] lockup latches$through,\
  $unchained flops and $stray_latches latches in none [lrange $chain_faults 0 3]"

puts "Targets $block_name: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
