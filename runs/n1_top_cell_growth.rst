Run N1: the top's cell growth by class
=====================================

Run N1 counts the standard cells of every stage of run T24's build folder
(the top signed off as F21) by the command or stage that made them, with
``scripts/cell_growth.tcl``. The script classes each cell by its instance
name prefix, which each OpenROAD command gives its own cells (``place`` for
the timing-driven placer's repair, ``wire`` and ``load_slew`` for
``repair_design``, ``hold`` for hold repair, ``clkbuf_`` and ``clkload`` for
the tree), and lists every prefix with its class, so that nothing is folded
in unseen. No cell was left unclassified at any stage.

===================  ======  =====  ======  ======  =======  ======
Class                synth   place  cts     route   reroute  final
===================  ======  =====  ======  ======  =======  ======
synthesis logic      24,305  20,845 20,845  20,845  20,845   20,845
synthesis registers  10,332  10,332 10,332  10,332  10,332   10,332
scan                 0       23     23      23      23       23
port buffers         0       2,722  2,722   2,722   2,722    2,722
placement repair     0       11,079 11,054  11,054  14,526   14,526
setup repair         0       14     44      44      71       71
clock tree           0       0      3,506   3,506   3,506    3,506
hold buffers         0       0      7,060   7,060   11,417   11,419
standard cells       34,638  45,016 55,587  55,587  63,443   63,445
===================  ======  =====  ======  ======  =======  ======

Causes
------

- Placement repair. The timing-driven global placement runs
  ``repair_design`` and a rebuffering itself and keeps the result (GPL-0100,
  "virtual: false"): 8,160 ``place`` buffers, which also replace 3,460 of the
  netlist's own buffers. The stage's two ``repair_design`` runs then add
  2,896, of which about 521 come from the 200 um wire limit (a probe that took
  them out and repaired again with and without the limit). The full reroute
  added 3,472 more at a 120 um limit. Of all buffers, 10,025 lie on the
  partitions' links (u_bank3, the farthest, 4,059).
- Hold buffers. 6,816 of the 11,419 lie between input ports and their port
  registers, about 4.2 a bit on ``par_``, ``dat_`` and ``cmd_data``. Every
  input's minimum delay is 0 from the mean clock arrival, while a port
  register is clocked within the port skew limit of that mean, so each input
  path needs the hold time, the 8 ps uncertainty and the repair's margin in
  wire and cells. 1,719 lie on scan shift paths alone, 88 on paths into
  partition inputs, and 2,796 elsewhere. The reroute's repair added 4,357
  at a 15 ps margin.
- What the top's tree does about them. The clock stage
  (``flow/rpu_top/clock.tcl``) pads every gated branch to the latest by the
  estimate, delays the leaves that come early, and then delays the top's
  registers as a whole to the partitions' registers (in run V3's tree, by
  the estimate: branches padded to 502 ps, leaf registers from 479 to 527 ps
  around 501 ps, then the top's registers at 533 ps against the partitions'
  531 ps). It does nothing for the port registers beyond that: each stands
  within the port skew limit (41.65 ps) of the mean arrival that the port
  budgets count from, so a port register clocked 26 ps after the mean needs
  26 ps plus its hold time and the 8 ps of uncertainty on its input path,
  which the hold repair builds from buffers. Balancing the partitions'
  registers against the top's, which the clock stage does, keeps the paths
  into and out of the partitions from needing the same.
- Clock tree. 1,933 buffers built by the tree builder, 91 by the top's own
  trunk and delay buffers, and 1,445 dummy loads (``clkload``), 41% of the
  tree, which the builder adds to balance its branches.
- Port buffers. ``buffer_ports`` gives each of the 2,722 ports one buffer.

Cuts tried on the rebuild's floorplan
-------------------------------------

Placement probes on the rebuild's floorplan, at the flow's 10 threads:

====================================  ========  ===========  =======  ================
Placement                             cells     repair area  WNS, ps  widest plain
                                                                      strip, um
====================================  ========  ===========  =======  ================
as committed                          48,491    2,037 um2    -2.9     11.9
placer's repair not kept              46,164    2,341 um2    -8.2     17.9
(``-keep_resize_below_overflow 0``)
====================================  ========  ===========  =======  ================

With the placer's own repair left virtual, the explicit ``repair_design``
put in 7,538 larger repeaters for 11,366 smaller buffers: 2,327 fewer cells
but 15% more repair area, 5.3 ps less setup slack and a plain strip over the
limit under the scoreboard. The flow keeps the placer's repair.

The route-once flow takes out the full reroute and its 3,472 repair buffers
and 4,357 hold buffers, and repairs in rounds against the global route
instead, at the clock stage's 6 ps of hold margin.

In the rebuild (run V3), by stage so far:

===================  ======  ======  ======
Class                synth   place   cts
===================  ======  ======  ======
synthesis logic      24,305  20,845  20,845
synthesis registers  10,332  10,332  10,332
scan                 0       23      23
port buffers         0       2,722   2,722
placement repair     0       13,147  13,115
setup repair         0       28      73
clock tree           0       0       3,571
hold buffers         0       0       6,082
standard cells       34,638  47,098  56,764
===================  ======  ======  ======

The placement regions cost 2,068 placement repair buffers over run T24's
placement (the queues' third slots stand about 150 um from the rest), and
the tree stage's hold repair puts in 978 fewer buffers. The route stage's
rounds added 4,108 repair buffers and 1,437 hold buffers by their own
counts (run V3 record).
