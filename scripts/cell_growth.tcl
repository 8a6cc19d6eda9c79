# Cell growth by origin

set_thread_count 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl

proc fail {message} {
  puts "FAIL cell growth: $message"
  exit 1
}

# Classes in report order. Partitions and macros are listed apart and are
# not standard cells.
set classes {
  synth_logic     "synthesis logic"
  synth_registers "synthesis registers"
  scan            "scan"
  ports           "port buffers"
  placement       "placement repair"
  setup           "setup repair"
  clock           "clock tree"
  hold            "hold buffers"
  eco             "engineering change"
  taps            "tap cells"
  ties            "tie cells"
  fill            "fill and decap"
  unclassified    "unclassified"
}

# Instance name prefixes of the tools and of the flow's own scripts
set name_rules {
  {^scan_lockup_}                                      scan
  {^(clkbuf_|clkload[0-9]|delaybuf_[0-9]|clkinv_)}     clock
  {^hold[0-9]}                                         hold
  {^eco_}                                              eco
  {^(input|output)[0-9]}                               ports
  {^(place|wire|max_length|load_slew|max_cap|fanout)[0-9]} placement
  {^(rebuffer|split|clone)[0-9]}                       setup
}

# Prefix of a name: what comes before its first digit, index or separator
proc name_prefix {name} {
  if {[regexp {^_[0-9]+_$} $name]} {
    return "_N_"
  }
  regexp {^[^0-9\[.]*} $name prefix
  return $prefix
}

# Origin class of one instance. A name is compared without the escapes that
# the database puts before brackets, so that netlist and database agree.
proc origin {name master} {
  global name_rules
  set master_name [$master getName]
  if {[$master isBlock]} {
    return partition
  }
  if {[string match TAPCELL* $master_name] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return taps
  }
  if {[$master isFiller] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    return fill
  }
  if {[string match TIEHI* $master_name] || [string match TIELO* $master_name]} {
    return ties
  }
  foreach {pattern class} $name_rules {
    if {[regexp $pattern $name]} {
      return $class
    }
  }

  # Synthesis names: the mapper's _N_, flattened hierarchy, or a register
  if {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [regexp {_reg(\[[0-9]+\])*$} $name]} {
    if {[$master isSequential]} {
      return synth_registers
    }
    return synth_logic
  }
  return unclassified
}

# Parts of a kit cell name: function, drive and Vt flavour
proc cell_parts {master_name} {
  if {[regexp {^([A-Z][A-Z0-9]*?)x(p?[0-9][0-9p]*[A-Za-z]*)_ASAP7_75t_(SL|L|R)$} $master_name \
         match function drive vt]} {
    return [list $function $drive $vt]
  }
  return [list $master_name "" ""]
}

# Read a netlist's instances as {name master_name} pairs, with the module's
# name. Every statement must parse.
proc read_netlist_instances {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path: $handle"
  }
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text { } text
  regsub -all {\mendmodule\M} $text {;} text

  set modules {}
  set instances {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    set keyword [lindex [regexp -inline {^\S+} $statement] 0]
    switch -- $keyword {
      module {
        regexp {^module\s+(\S+?)\s*[(#]} $statement match module
        lappend modules $module
        continue
      }
      input - output - inout - wire - reg - assign - supply0 - supply1 - parameter - localparam {
        continue
      }
    }
    if {![regexp {^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement \
            match master name]} {
      fail "unparsed statement in $path: [string range $statement 0 79]"
    }
    lappend instances [list [string map {\\ ""} $name] $master]
  }
  if {[llength $modules] != 1} {
    fail "$path holds [llength $modules] modules, a flat netlist of one module is needed"
  }
  return [list [lindex $modules 0] $instances]
}

# Kit LEF, for the masters of a netlist
proc read_kit_masters {} {
  global tech_lef
  if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach vt {LVT RVT SLVT} {
      read_lef [kit_cell_lef $vt]
    }
  }
}

# Black boxes and macros of a level, from its flow settings
proc level_setting {design name} {
  global flow_dir
  set setup $flow_dir/$design/setup.tcl
  if {![file exists $setup]} {
    return {}
  }
  set settings [interp create]
  $settings eval [list source $setup]
  set value [$settings eval [list expr "\[info exists $name\] ? \$$name : {}"]]
  interp delete $settings
  return $value
}

# Load the instances of a database or netlist as {name master} pairs, where
# master is a database master, or a block name for a netlist's partitions
proc load_instances {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [ord::get_db]
  set loaded {}
  switch -glob -- $path {
    *.odb {
      if {[catch {read_db $path} message]} {
        fail "cannot read database $path: $message"
      }
      set block [ord::get_db_block]
      if {$block eq "NULL"} {
        fail "$path holds no block"
      }
      foreach inst [$block getInsts] {
        lappend loaded [list [string map {\\ ""} [$inst getName]] [$inst getMaster]]
      }
    }
    *.v {
      read_kit_masters
      lassign [read_netlist_instances $path] design instances
      set boxes [level_setting $design black_boxes]
      foreach macro [level_setting $design macros] {
        if {[$db findMaster $macro] eq "NULL"} {
          read_lef [kit_macro_lef $macro]
        }
      }
      set unknown {}
      foreach instance $instances {
        lassign $instance name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          if {$master_name ni $boxes} {
            dict incr unknown $master_name
            continue
          }
          set master "box:$master_name"
        }
        lappend loaded [list $name $master]
      }
      if {[dict size $unknown] > 0} {
        fail "$path instantiates masters that are neither kit cells nor black boxes of $design: [dict keys $unknown]"
      }
    }
    default {
      fail "$path is neither a database (.odb) nor a netlist (.v)"
    }
  }
  return $loaded
}

# Class, area and master name of a loaded instance
proc describe {master name} {
  if {[string match box:* $master]} {
    return [list partition 0.0 [string range $master 4 end]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  return [list [origin $name $master] $area [$master getName]]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# Count the database or netlist
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  fail "DATABASE is not set"
}
set database $::env(DATABASE)
puts "Growth: reading $database"
set instances [load_instances $database]
if {[llength $instances] == 0} {
  fail "$database holds no instances"
}

foreach {class label} $classes {
  dict set counts $class 0
  dict set buffers $class 0
  dict set areas $class 0.0
}
set partitions {}
set prefixes {}
set unclassified {}
set current {}
foreach instance $instances {
  lassign $instance name master
  lassign [describe $master $name] class area master_name
  dict set current $name [list $class $master_name]
  if {$class eq "partition"} {
    dict incr partitions $master_name
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  if {[is_buffer $master_name]} {
    dict incr buffers $class
  }
  set prefix [name_prefix $name]
  dict incr prefixes "$class $prefix"
  if {$class eq "unclassified"} {
    dict incr unclassified $prefix
  }
}

# Report the classes
set total 0
set total_buffers 0
set total_area 0.0
puts [format "Growth: %-22s %8s %8s %12s" class cells buffers "area um2"]
foreach {class label} $classes {
  puts [format "Growth: %-22s %8d %8d %12.2f" $label [dict get $counts $class] [dict get $buffers $class] \
    [dict get $areas $class]]
  incr total [dict get $counts $class]
  incr total_buffers [dict get $buffers $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
set placed [expr {$total - [dict get $counts taps] - [dict get $counts fill]}]
puts [format "Growth: %-22s %8d %8d %12.2f" "all instances" $total $total_buffers $total_area]
puts [format "Growth: %-22s %8d" "standard cells" $placed]
dict for {master_name count} $partitions {
  puts [format "Growth: partition or macro %s, %d placed, not counted" $master_name $count]
}

# Show each class's prefixes, and every unclassified one
foreach key [lsort [dict keys $prefixes]] {
  lassign $key class prefix
  if {$class in {synth_logic synth_registers}} {
    continue
  }
  puts [format "Growth: prefix %-24s %8d %s" $prefix [dict get $prefixes $key] [dict get $classes $class]]
}
dict for {prefix count} $unclassified {
  puts [format "Growth: unclassified prefix %s, %d cells" $prefix $count]
}

# Compare with an earlier stage
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference $::env(REFERENCE)
  puts "Growth: comparing with $reference"

  # Keep the current stage's design loaded: a second database replaces it
  if {[string match *.odb $reference]} {
    if {![file readable $reference]} {
      fail "cannot read $reference"
    }
    set earlier {}
    set reference_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $reference_db $reference} message]} {
      fail "cannot read database $reference: $message"
    }
    foreach inst [[[$reference_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      lassign [describe $master [string map {\\ ""} [$inst getName]]] class area master_name
      dict set earlier [string map {\\ ""} [$inst getName]] [list $class $master_name]
    }
  } else {
    set earlier {}
    foreach instance [load_instances $reference] {
      lassign $instance name master
      lassign [describe $master $name] class area master_name
      dict set earlier $name [list $class $master_name]
    }
  }

  set kept 0
  set resized 0
  set swapped 0
  set rebuilt 0
  set added {}
  set added_prefixes {}
  set removed {}
  dict for {name entry} $current {
    lassign $entry class master_name
    if {$class in {partition fill}} {
      continue
    }
    if {![dict exists $earlier $name]} {
      dict incr added $class
      dict incr added_prefixes "$class [name_prefix $name]"
      continue
    }
    incr kept
    set earlier_master [lindex [dict get $earlier $name] 1]
    if {$earlier_master eq $master_name} {
      continue
    }
    lassign [cell_parts $master_name] function drive vt
    lassign [cell_parts $earlier_master] earlier_function earlier_drive earlier_vt
    if {$function ne $earlier_function} {
      incr rebuilt
    } elseif {$drive eq $earlier_drive} {
      incr swapped
    } else {
      incr resized
    }
  }
  dict for {name entry} $earlier {
    lassign $entry class master_name
    if {$class in {partition fill} || [dict exists $current $name]} {
      continue
    }
    dict incr removed $class
  }

  puts [format "Growth: %d instances kept, %d resized (other drive), %d swapped (other Vt, same footprint), %d of another function" \
    $kept $resized $swapped $rebuilt]
  foreach {class label} $classes {
    set plus [expr {[dict exists $added $class] ? [dict get $added $class] : 0}]
    set minus [expr {[dict exists $removed $class] ? [dict get $removed $class] : 0}]
    if {$plus > 0 || $minus > 0} {
      puts [format "Growth: %-22s %8d added %8d removed" $label $plus $minus]
    }
  }
  foreach key [lsort [dict keys $added_prefixes]] {
    lassign $key class prefix
    puts [format "Growth: added prefix %-18s %8d %s" $prefix [dict get $added_prefixes $key] [dict get $classes $class]]
  }
}

puts "Growth: done, $placed standard cells in $database"
