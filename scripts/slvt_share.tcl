# SLVT share per level

# Run from the project's root:
#   DATABASES="build/rpu_top/6_final.odb build/rpu_bank/6_final.odb build/rpu_scoreboard/6_final.odb" \
#     openroad -exit -no_splash scripts/slvt_share.tcl

# The specification's limit, in percent of the cells of a level
set limit 32.0

set databases {build/rpu_top/6_final.odb build/rpu_bank/6_final.odb build/rpu_scoreboard/6_final.odb}
if {[info exists ::env(DATABASES)]} {
  set databases $::env(DATABASES)
}
set failed 0

proc report {ok text} {
  global failed
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failed
  }
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

# Count each level's own cells. Taps, fill and decaps are left out, because
# they are physical only and would dilute the share.
set levels {}
set placements {}
foreach path $databases {
  if {![file exists $path]} {
    report 0 "$path: no database"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db [file normalize $path]
  set block [[$db getChip] getBlock]
  set level [$block getName]
  puts "SLVT share: $level from $path"

  set cells 0
  set slvt 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend placements $name [list $level [$inst getName]]
      continue
    }
    if {[$master isFiller] || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name match vt]} {
      lappend unknown $name
      continue
    }
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
  if {[llength $unknown] > 0} {
    report 0 "$level: [llength $unknown] cells of no known Vt, such as [lrange [lsort -unique $unknown] 0 4]"
  }
  report [expr {$cells > 0 && [share $slvt $cells] <= $limit}] \
    [format "%s: %d SLVT of %d cells, %.1f%% (limit %.0f%%)" $level $slvt $cells [share $slvt $cells] $limit]
  dict set levels $level [list $cells $slvt]
}

# Total over the engine, with each partition counted once per placement
set total_cells 0
set total_slvt 0
set parts {}
dict for {level counts} $levels {
  lassign $counts cells slvt
  set copies 1
  if {[dict exists $placements $level]} {
    set copies [llength [dict get $placements $level]]
  }
  set total_cells [expr {$total_cells + $copies * $cells}]
  set total_slvt [expr {$total_slvt + $copies * $slvt}]
  lappend parts "$copies x $level"
}
dict for {master instances} $placements {
  if {[string match fake* $master]} {
    continue
  }
  report [dict exists $levels $master] "$master: placed [llength $instances] times, database given"
}
report [expr {$total_cells > 0 && [share $total_slvt $total_cells] <= $limit}] \
  [format "total (%s): %d SLVT of %d cells, %.1f%% (limit %.0f%%)" \
    [join $parts ", "] $total_slvt $total_cells [share $total_slvt $total_cells] $limit]

if {$failed > 0} {
  puts "SLVT share: $failed failed"
  exit 1
}
puts "SLVT share: passed"
