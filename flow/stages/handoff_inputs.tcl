# Hand-off inputs

# Run with tclsh from the project's root
set build_root $::env(BUILD_ROOT)
set views_dir $::env(VIEWS_DIR)
set top $::env(HANDOFF_TOP)
set partitions $::env(HANDOFF_PARTITIONS)
set modes $::env(HANDOFF_MODES)
set problems {}

proc need {file maker} {
  global problems
  if {![file isfile $file]} {
    lappend problems "missing $file, which $maker writes"
  }
}

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

# Check the final products of every level
foreach level [list $top {*}$partitions] {
  need $build_root/$level/6_final.odb "make finish BLOCK=$level"
  need $build_root/$level/6_final.gds "make gds BLOCK=$level"
  need $build_root/$level/scan_chains.txt "make place BLOCK=$level"
  foreach mode $modes {
    need constraints/${level}_$mode.sdc "the repository"
  }
}

# Check the partition views, and that they were written from the final
# database as it stands
foreach box $partitions {
  set maker "make views BLOCK=$box VIEW_SOURCE=6_final"
  need $views_dir/$box/$box.lef $maker
  foreach corner {slow typical fast} {
    need $views_dir/$box/${box}_$corner.lib $maker
  }
  set stamp $views_dir/$box/views.inputs
  set database $build_root/$box/6_final.odb
  need $stamp $maker
  if {![file isfile $stamp] || ![file isfile $database]} {
    continue
  }
  set handle [open $stamp]
  set source {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^([0-9a-f]{64})\s+(\S+\.odb)$} $line match hash path]} {
      set source [list $hash $path]
    }
  }
  close $handle
  if {![llength $source]} {
    lappend problems "$stamp names no database"
  } elseif {[file tail [lindex $source 1]] ne "6_final.odb"} {
    lappend problems "views of $box come from [lindex $source 1], not the final database; run $maker"
  } elseif {[lindex $source 0] ne [sha256 $database]} {
    lappend problems "views of $box were written from a database other than $database; run $maker"
  } else {
    puts "Handoff: views of $box were written from $database"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "Handoff: FAIL, $problem"
  }
  puts "Handoff: FAIL, [llength $problems] inputs missing or out of date; the hand-off builds no stage itself"
  exit 1
}
puts "Handoff: every final product is in place under $build_root and $views_dir"
