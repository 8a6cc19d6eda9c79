# Modra-RPU top clock tree

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Take the partitions' clock pins off the tree for now. The builder puts
# them on one macro tree with the clock gates and delays every gate by a
# partition's insertion delay (327 ps), so the gated registers came 150 ps
# after the partitions' own and up to 800 ps after the root.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# Build the tree of the top's own registers and clock gates
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Add a clock buffer at a point, driven from a net, and return its output net
proc clock_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master clkbuf_$name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Feed the partitions from the clock port along a trunk in the band, below
# the notch, with one buffer every 60 um and a tap beside each partition's
# clock pin. The builder's own tree for these five pins was centred on the
# die and reached the far bank 100 ps after the near one.
set trunk_y 145.0
set trunk_step 60.0
set port_box [[lindex [[lindex [$clock_port_net getBTerms] 0] getBPins] 0] getBBox]
set net [clock_buffer trunk_0 1.0 [ord::dbu_to_microns [$port_box yMin]] $clock_port_net]
set trunk_nets [list 0.0 $net]
set pin_points {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
set trunk_end [tcl::mathfunc::max {*}[dict keys $pin_points]]
for {set x $trunk_step} {$x < $trunk_end} {set x [expr {$x + $trunk_step}]} {
  set net [clock_buffer trunk_[expr {int($x)}] $x $trunk_y $net]
  lappend trunk_nets $x $net
}

# Tap the trunk at the nearest buffer to each clock pin, with the tap
# buffer just inside the top's rows beside the pin
set taps {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set nearest [lindex [lsort -real -index 1 [lmap {point net} $trunk_nets {
    list $net [expr {abs($point - $x)}]
  }]] 0 0]
  set inside [expr {$y < $trunk_y ? $y + 1.5 : $y - 2.0}]
  set tap [clock_buffer tap_$name $x $inside $nearest]
  $iterm connect $tap
  dict set taps $name [list $iterm $tap]
}

# Insertion delay of a partition, midway between the minimum and maximum
# of its slow view (188 and 327 ps in the bank). Its port registers lie
# between the two, about 200 ps for the inputs and 285 ps for the outputs
# by the view's arcs, so the builder's own use of the maximum left the top
# late against them.
proc insertion_delay {master} {
  set handle [open $::env(BLOCK_VIEWS)/$master/${master}_slow.lib]
  set text [read $handle]
  close $handle
  set total 0.0
  foreach kind {min max} {
    set pattern {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    regexp [string map [list KIND $kind] $pattern] $text match delay
    set total [expr {$total + $delay}]
  }
  return [expr {$total / 2}]
}
set insertion {}
foreach iterm $partition_pins {
  dict set insertion [[$iterm getInst] getName] [insertion_delay [[[$iterm getInst] getMaster] getName]]
}

# Clock arrival at each partition's registers, by its pin's arrival and the
# insertion delay of its view, and the mean arrival at the top's registers
proc partition_arrivals {} {
  global insertion
  set_propagated_clock [get_clocks clk]
  estimate_parasitics -placement
  set arrivals {}
  dict for {name delay} $insertion {
    dict set arrivals $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $delay}]
  }
  return $arrivals
}
proc top_mean_arrival {} {
  global insertion
  set total 0.0
  set count 0
  set partitions [lmap name [dict keys $insertion] {string cat $name /clk}]
  foreach pin [get_pins -of [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [get_full_name $pin] ni $partitions} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Put one more buffer in front of a cell's clock input
proc delay_buffer {inst {pin A}} {
  global delay_count
  set input [$inst findITerm $pin]
  set upstream [$input getNet]
  $input disconnect
  set box [$inst getBBox]
  set net [clock_buffer delay_[incr delay_count] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] $upstream]
  $input connect $net
}
set delay_count 0

# Registers below a clock net, through the tree's buffers
proc branch_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Delay the gated branches to the free registers. The builder balances them
# against each other only coarsely, and left the gated registers up to 50 ps
# ahead of the free ones.
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set gated_pins {}
set branches {}
foreach gate $gates {
  set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
  dict set branches $gate $sinks
  foreach pin $sinks {
    dict set gated_pins [get_full_name $pin] 1
  }
}
set free_pins [lmap pin [get_pins -of [all_registers] -filter "is_clock==1"] {
  if {[dict exists $gated_pins [get_full_name $pin]] || [get_property $pin arrival_max_rise] eq ""} continue
  set pin
}]
set free_mean [mean_arrival $free_pins]

# A BUFx12f in a chain adds about 17 ps at the slow corner
set chain_delay 17.0
foreach gate $gates {
  set count [expr {int(round(($free_mean - [mean_arrival [dict get $branches $gate]]) / $chain_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    delay_buffer $gate CLK
  }
}

# Balance the partitions to the latest one by buffers in front of their taps
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $chain_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_buffer [[[lindex [dict get $taps $name] 1] getFirstOutput] getInst]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
dict for {name arrival} [partition_arrivals] {
  puts [format "Clock: %s registers at %.0f ps (estimate)" $name $arrival]
}

# Delay the earlier of the top's tree and the trunk at its root until the
# partitions' registers and the top's are clocked together
set trunk_root [$block findInst clkbuf_trunk_0]
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne $trunk_root} {
    set top_root [$iterm getInst]
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [partition_arrivals]
  set partition_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set top_mean [top_mean_arrival]
  puts [format "Clock: top registers at %.0f ps, partition registers at %.0f ps (estimate)" $top_mean $partition_mean]
  set late [expr {$partition_mean - $top_mean}]
  set count [expr {int(round(abs($late) / $chain_delay))}]
  if {$count == 0} {
    break
  }
  for {set index 0} {$index < $count} {incr index} {
    delay_buffer [expr {$late > 0 ? $top_root : $trunk_root}]
  }
}
