Run T18: the top rebuilt with a select copy per link slice
=========================================================

Run T18 rebuilds the top from synthesis at commit ``d3406c4``, where each
32-bit slice of a parity link half takes its select from its own copy of
the upper-half register (64 copies, kept apart by synthesis). It ran with
``make BLOCK=rpu_top BUILD_DIR=build/rpu_top_r PARTITION_BUILDS=no`` on
the partitions of runs F9 and F10, at 8 threads up to the route stage and
14 threads for the finish (commit ``f6ceb27``: one repair round that
routes the whole top again).

==============================  ================================  ================================
Stage                           Run T17                           Run T18
==============================  ================================  ================================
synthesis                       34,376 cells                      34,433 cells
placement                       setup -4.0 ps, hold +17.1 ps      setup -2.4 ps, hold +17.3 ps
clock tree                      setup -15.2 ps, 2,570 hold        setup -42.2 ps, hold -31.1 ps,
                                buffers                           54 hold buffers
global route                    0 overflow, 10 extra passes       0 overflow, 5 extra passes
route-stage repair (estimate)   -239.0 to -64.7 ps, 1 h 40 min    -184.4 to +0.0 ps, 5 min
detailed route, 12 passes       109 violations                    30 violations (43 min)
extracted after route           setup -181.0 ps, hold -13.9 ps,   setup -121.8 ps, hold -13.0 ps,
                                1,554 slew                        1,901 slew
==============================  ================================  ================================

The link selects no longer lead the worst paths. The worst extracted paths
of the route stage now run from ``u_egress.stage_entry[0][30]_reg`` to the
``pqo_p`` and ``pqo_q`` registers: the decoded stage select reaches 45 of
the egress muxes through one ``BUFx3`` on 55.6 fF of load, with 460 ps of
slew and 150 ps of wire delay at the far mux.

Estimate against extraction
---------------------------

The route stage's repair read -7.9 ps by its estimate and extraction -121.8
ps, as in every earlier top run (run T15: -36.3 ps before routing the
repair, -1,617.9 ps after; run T17: -64.7 and -181.0 ps). On the select net
above, the placement estimate gives 21.65 fF of wire and a slew of 237 ps
at the far mux input, extraction 33.74 fF and 486 ps, and the path's slack
reads +91.7 ps by the estimate and -121.8 ps extracted
(``scripts/estimate_vs_extraction.tcl`` on run T18's ``5_route``)::

    Estimate: all, 53725 nets, extracted over estimated wire capacitance: median 1.07, 90th percentile 1.41
    Estimate: over 10 fF, 6535 nets, extracted over estimated wire capacitance: median 1.20, 90th percentile 1.58

The platform's layer figures thus understate the long nets on which repair
acts by a fifth at the median, and their delay by more, since the far slew
doubles. The repair before routing works against those figures, and the
repair on the routed top gives its new buffers' nets no wire at all
(EST-0027). Calibrating the estimate to extraction is the next step of the
top's timing closure.

Finish
------

The finish (commit ``f6ceb27``, 14 threads) repaired against the route
stage's extraction: 912 slew violations with 375 buffers and 124 resized
cells, setup to +10.2 ps by its own estimate (10 ps of margin), and 516 hold
buffers. It then took the wires off all 54,656 routed nets and routed the
top again: no overflow, and detailed routing went from 42,168 violations
after pass 0 to 67 after pass 12, 8 after pass 16 and **0 after pass 30**
(51 minutes, peak 23.5 GB). Extraction of the result:

==============================  =====================================
Figure                          Run T18, final
==============================  =====================================
setup, SS                       -150.0 ps (TNS -4,004.4 ps)
hold, FF                        -6.5 ps
slew violations                 934
router violations               0
cells                           54,861 standard cells, 5 macros
utilization                     43.2%, SLVT 2.4%
==============================  =====================================

The repair fixed the link selects and then read its own new buffers'
nets as free of wire again (EST-0027): the egress select kept -150.0 ps,
and 934 pins stay over the slew limit, among them link muxes that drive
about 300 um of link to a bank's pin with no buffer (445 ps of slew and
359 ps of wire delay in flat timing). Two fixes follow for run T19:

* the egress gives each 32-bit slice of each result half its bank select
  from registers of its own, decoded a stage early (commit ``efcd0c0``);
* slew repair buffers every wire over 200 um, in placement and on the
  routed top (``repair_design -max_wire_length 200``), and the parity
  port's own select register is held apart from its slice copies, since
  synthesis had merged it into one of them (commit ``a47bb5c``).
