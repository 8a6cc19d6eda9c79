# Mean clock arrival of every branch behind a clock gate (eight registers or
# more) and of the free registers, by several clock wire figures against
# the extracted SPEF of the same routed database, to choose the figure that
# the clock stage balances with. Each branch's offset from the free
# registers is compared with the same offset extracted. Each branch's mean
# arrival is listed by every figure and extracted.
#
# Run like a stage, with DATABASE and SPEF set:
#   DATABASE=build/rpu_top/5_route.odb SPEF=build/rpu_top/5_route.spef \
#   FLOW_DIR=flow BLOCK=rpu_top SDC_FILE=constraints/rpu_top_func.sdc ... \
#   openroad -no_splash -exit scripts/clock_estimate_vs_extraction.tcl
# It fails when a file is missing or when no branch has an arrival.

source $::env(FLOW_DIR)/lib/flow.tcl
foreach name {DATABASE SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "Clock estimate: $name is not set or not there"
  }
}
open_stage $::env(DATABASE) {slow}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Registers below a clock net, through the tree's buffers
proc branch_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
set branches {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] < 8} continue
  dict set branches [$inst getName] $sinks
  foreach pin $sinks {
    dict set gated [get_full_name $pin] 1
  }
}
set free {}
foreach pin [get_pins -of [all_registers] -filter "is_clock==1"] {
  if {![dict exists $gated [get_full_name $pin]]} {
    lappend free $pin
  }
}
dict set branches FREE $free

proc mean_arrivals {} {
  global branches
  set means {}
  dict for {name pins} $branches {
    set total 0.0
    set count 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count} {
      dict set means $name [expr {$total / $count}]
    }
  }
  return $means
}

read_spef $::env(SPEF)
set extracted [mean_arrivals]
if {![dict exists $extracted FREE] || [dict size $extracted] < 2} {
  error "Clock estimate: no branch has an extracted arrival"
}
set extracted_free [dict get $extracted FREE]
dict for {branch arrival} $extracted {
  puts [format "Clock estimate: extracted, %s, %d registers, mean arrival %.1f ps" \
    $branch [llength [dict get $branches $branch]] $arrival]
}

# Candidate figures: the platform's clock figure, a layer's own, and a
# layer's with its capacitance scaled
proc layer_figure {layer cap_scale} {
  set handle [open $::platform_dir/setRC.tcl]
  set text [read $handle]
  close $handle
  if {![regexp "set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" $text match r c]} {
    error "Clock estimate: no figure for $layer in the platform's setRC.tcl"
  }
  return [list -resistance $r -capacitance [expr {$c * $cap_scale}]]
}
set candidates [list platform {} \
  M4 [layer_figure M4 1.0] M5 [layer_figure M5 1.0] M6 [layer_figure M6 1.0] M7 [layer_figure M7 1.0] \
  "M5, capacitance x1.10" [layer_figure M5 1.10] "M4, capacitance x1.25" [layer_figure M4 1.25] \
  "M5, capacitance x1.25" [layer_figure M5 1.25]]
foreach {name figure} $candidates {
  source $::platform_dir/setRC.tcl
  if {$figure ne ""} {
    set_wire_rc -clock {*}$figure
  }
  estimate_parasitics -placement
  set estimated [mean_arrivals]
  set estimated_free [dict get $estimated FREE]
  dict for {branch arrival} $estimated {
    puts [format "Clock estimate: %s, %s, mean arrival %.1f ps" $name $branch $arrival]
  }
  set squares 0.0
  set worst 0.0
  set count 0
  dict for {branch arrival} $extracted {
    if {$branch eq "FREE" || ![dict exists $estimated $branch]} continue
    set error [expr {([dict get $estimated $branch] - $estimated_free) - ($arrival - $extracted_free)}]
    set squares [expr {$squares + $error * $error}]
    set worst [expr {max($worst, abs($error))}]
    incr count
  }
  if {$count == 0} {
    error "Clock estimate: no branch has an estimated arrival with $name"
  }
  puts [format "Clock estimate: %-22s free registers %.1f ps (extracted %.1f), branch offset error rms %.1f ps, worst %.1f ps, %d branches" \
    $name $estimated_free $extracted_free [expr {sqrt($squares / $count)}] $worst $count]
}
