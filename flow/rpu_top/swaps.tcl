# Modra-RPU top hold swaps in place, with the margins of the swaps, for
# the engineering change (eco.tcl) and for the mending stage (mend.tcl),
# which repeats them after its clock driver swaps for port skew

# Setup margin of the swaps, over the extraction that they are judged on.
# The nets of the few new or resized cells are estimated, and the
# sign-off's own extraction has read within a few ps of the flow's (run F16
# on run T20: -132.0 ps both).
set eco_setup_margin 25

# Hold margin of the swaps alone, which keep every wire. With 5 ps, run
# V4's start 11 read +3.9 ps here and -3.5 ps at FF at sign-off, on data
# pins into the data queues' slots through SLVT input buffers.
set eco_hold_swap_margin 12

# Hold by threshold-voltage swaps in place: on the worst hold path of each
# endpoint under the margin at the fast corner, the cell whose output has the
# most setup slack at the slow corner, if that is over the setup margin by
# the given reserve, is swapped for its RVT flavour of the same footprint.
# No cell is added, so no wire moves. Returns the number of swaps.
proc swap_hold {margin reserve setup_margin} {
  set swaps 0
  set tried {}
  for {set round 1} {$round <= 4} {incr round} {
    # The output pins of each short path, read before any other timing
    # query: a query of setup slack moves the timer's path tables and
    # leaves the hold paths dangling (a crash in PathExpanded::expand)
    set path_pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    if {[llength $path_pins] == 0} {
      break
    }
    set chosen {}
    foreach pins $path_pins {
      set best NULL
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] match base]} {
          continue
        }
        set slower [[ord::get_db] findMaster ${base}R]
        if {$slower eq "NULL" || ![same_master [[$inst getMaster] getName] $slower 1]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $setup_margin + $reserve && ($best eq "NULL" || $slack > $best_slack)} {
          set best $name
          set best_cell $cell
          set best_slack $slack
          set best_master $slower
        }
      }
      if {$best ne "NULL"} {
        dict set tried $best 1
        dict set chosen $best [list $best_cell $best_master]
      }
    }
    # Swap only after every path is read: a swap moves the timer too
    set count 0
    foreach {name choice} $chosen {
      lassign $choice cell master
      replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
      incr count
    }
    puts "Timing: hold round $round, [llength $path_pins] endpoints under $margin ps, $count cells swapped to RVT in place"
    incr swaps $count
    if {$count == 0} {
      break
    }
  }
  return $swaps
}
