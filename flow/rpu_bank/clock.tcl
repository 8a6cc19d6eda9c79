# Delta bank clock tree

# Estimate clock wires on M5, where the tree is routed, and not at the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the tree. Nearly every register sits behind a
# clock gate, and the builder puts gates and SRAMs on one tree, so the SRAMs
# come out within the spread of the registers. Taken off and hung on the few
# free registers' leaves, they were clocked up to 300 ps late.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Give each register that the builder left on a trunk net among leaf buffers
# a leaf buffer of its own, as its neighbours have. Two such registers were
# clocked a buffer early, 34 ps before the mean at SS, and one of them saw
# 65 ps of clock slew at the typical corner, over the 60 ps that sign-off
# allows (run F4).
set block [ord::get_db_block]
set trunk_sinks {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks {}
  set leaves 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr leaves
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$leaves > 0} {
    lappend trunk_sinks {*}$sinks
  }
}
set index 0
foreach iterm $trunk_sinks {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  lassign [$inst getLocation] x y
  puts "Clock: leaf buffer for $pin_name"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sink_$index -net_name clknet_sink_$index
  incr index
}
