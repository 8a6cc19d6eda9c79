# Modra-RPU top wire figures for every estimate before extraction
#
# The platform's per-layer and average figures, read from the kit's own
# script at run time, with two corrections measured on the routed top
# against its extraction (scripts/estimate_vs_extraction.tcl and the clock
# branch comparison in runs/t20_top_rebuild.rst, both on run T19's route
# stage):
# - signal wire capacitance times signal_cap_scale: on nets over 10 fF the
#   extracted wire capacitance was 1.24 times the placement estimate at the
#   median (1.65 at the 90th percentile), and the worst load slew 1.22
#   times (1.78);
# - clock wires at the figure of clock_layer with its capacitance times
#   clock_cap_scale: with the platform's clock figure the mean arrivals of
#   the 24 branches behind the clock gates and of the free registers, which
#   the clock stage balances, stood up to 50.9 ps from where extraction put
#   them (28.6 ps rms); M5's figure with a quarter more capacitance gave
#   23.2 ps at most (13.6 ps rms), the least of the seven figures tried.
# The level's setup sets the three; this script only applies them.

set platform_rc [open $::platform_dir/setRC.tcl]
set platform_text [read $platform_rc]
close $platform_rc
set scaled 0
set clock_rc {}
foreach line [split $platform_text \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[0-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
         $line match layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $::signal_cap_scale}]
    incr scaled
    if {$layer eq $::clock_layer} {
      set clock_rc [list -resistance $resistance -capacitance [expr {$capacitance * $::clock_cap_scale}]]
    }
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
               $line match resistance capacitance]} {
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $::signal_cap_scale}]
    incr scaled
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
  }
}
# M1 to M7 and the signal average: a kit whose script reads otherwise
# would leave the estimate at figures that nobody measured
if {$scaled != 8 || $clock_rc eq ""} {
  error "Wire figures: $scaled of 8 signal figures found in the platform's setRC.tcl, clock layer $::clock_layer [expr {$clock_rc eq "" ? "not found" : "found"}]"
}
set_wire_rc -clock {*}$clock_rc
