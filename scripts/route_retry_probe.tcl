# Probe of detailed routing attempts in one session (record D1)
#
# openroad -exit scripts/route_retry_probe.tcl on a routed database, with
#   PROBE_DB   the routed database (run D1: build/rpu_scoreboard/5_route.odb)
#   PROBE_MODE gr_twice | second_call | obstruction | obstruction_pa | no_access
#   PROBE_OUT  a folder for the router's reports
# Each mode takes the wires off 20 nets of two to four pins and routes for
# three passes; the log's DRT-0199 lines give the violations of each pass.
#   gr_twice        an incremental global route started twice and ended
#                   around the wire removal, as the mending stage and the
#                   earlier retry did, before the routing
#   second_call     a second routing in the same session, after the wires of
#                   20 other nets are taken off
#   obstruction     a first routing with M1 to M3 obstructions over a scan
#                   flop whose nets are unwired; the obstructions are taken
#                   out of the database and the routing runs again
#   obstruction_pa  the same, with pin_access between the two routings
#   no_access       a first routing without pin access analysis, with the
#                   preferred access points of a scan flop's pins cleared
#                   and its nets unwired, as a try to stop the router on
#                   DRT-1231; then a routing with pin access analysis
# Every mode ends with the kept-wire check of route_detailed on a bad input
# (one wired net's wire taken off), which must stop.

set output_dir $::env(PROBE_OUT)
set report_dir $::env(PROBE_OUT)
read_db $::env(PROBE_DB)
set_thread_count 2
source [file join [file dirname [file normalize [info script]]] .. flow rpu_top routed.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set mode $::env(PROBE_MODE)

proc guide_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}

# 20 wired signal nets of two to four pins, spread over the block
proc spread_nets {offset} {
  set picked {}
  set index 0
  foreach net [[ord::get_db_block] getNets] {
    incr index
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins [llength [$net getITerms]]
    if {$pins < 2 || $pins > 4 || ($index + $offset) % 500 != 0} {
      continue
    }
    lappend picked $net
    if {[llength $picked] == 20} {
      break
    }
  }
  return $picked
}

proc unwire {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc attempt {number} {
  set wired [wired_nets]
  puts "Probe: routing $number, [dict size $wired] nets with wires"
  set failed [catch {detailed_route -droute_end_iter 3 -verbose 1} message]
  puts "Probe: routing $number ended, failed $failed $message"
  check_kept_wires probe $number $wired
}

puts "Probe: mode $mode, [guide_count] guides"
switch $mode {
  gr_twice {
    global_route -start_incremental
    global_route -start_incremental
    unwire [spread_nets 0]
    global_route -end_incremental -allow_congestion
    puts "Probe: [guide_count] guides after the incremental global route"
    attempt 1
  }
  second_call {
    unwire [spread_nets 0]
    attempt 1
    unwire [spread_nets 250]
    attempt 2
  }
  obstruction - obstruction_pa {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match *SDF* [[$inst getMaster] getName]] && [incr count] == 400} {
        break
      }
    }
    puts "Probe: obstructed flop [$inst getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unwire [list $net]
      }
    }
    set box [$inst getBBox]
    set obstructions {}
    foreach layer {M1 M2 M3} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    attempt 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    puts "Probe: obstructions taken out of the database"
    if {$mode eq "obstruction_pa"} {
      pin_access
    }
    attempt 2
  }
  no_access {
    set count 0
    foreach inst [$block getInsts] {
      if {[string match *SDF* [[$inst getMaster] getName]] && [incr count] == 400} {
        break
      }
    }
    puts "Probe: flop [$inst getName] without preferred access points"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unwire [list $net]
        $iterm clearPrefAccessPoints
      }
    }
    set wired [wired_nets]
    set failed [catch {detailed_route -droute_end_iter 3 -verbose 1 -no_pin_access} message]
    puts "Probe: routing 1 without pin access analysis ended, failed $failed $message"
    check_kept_wires probe 1 $wired
    attempt 2
  }
  default {
    error "Probe: no mode $mode"
  }
}

set wired [wired_nets]
odb::dbWire_destroy [[lindex [dict values $wired] 100] getWire]
if {[catch {check_kept_wires probe bad $wired} message]} {
  puts "Probe: the kept-wire check stopped on the bad input: $message"
} else {
  error "Probe: the kept-wire check passed a net whose wire was taken off"
}
