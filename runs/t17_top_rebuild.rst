Run T17: the top rebuilt from synthesis with the flow's fixes
==============================================================

Run T17 built the top from synthesis with the committed flow at 8 threads,
on the partitions of runs F9 and F10 (views in ``build/views``), with
``make BLOCK=rpu_top PARTITION_BUILDS=no NUM_THREADS=8 gds``. Against run
T15 it adds:

* the stitch names the chain net that each scan output leaves, so that the
  net on the output port has the output buffer as its only driver;
* the tree hangs each scan lockup latch on the clock net of its launching
  flop and moves it beside that flop;
* the rows beside the notch's west edge end 1.026 um short of it;
* the route stage goes on when the repair's incremental global route ends
  with congestion;
* the repair on the routed top sets the dont-use list and runs in rounds
  until extraction shows no miss, each round routing again the nets of the
  last round's router violations.

Stages
------

======================  =========  ==========  =======  =======  =======  ===========
Stage                   WNS (ps)   TNS (ps)    Hold     Slew     Cells    Utilization
======================  =========  ==========  =======  =======  =======  ===========
floorplan               -68.8      -1,305.9    -7.9     10,144   34,371   41.5%
placement               -4.0       -7.7        17.1     54       42,002   42.3%
clock tree              -15.2      -80.4       5.7      59       55,511   43.2%
route, global estimate  -103.9     -1,573.4    -5.9     718      55,502   43.2%
route, extracted        -181.0     -14,626.8   -13.9    1,554    55,502   43.2%
======================  =========  ==========  =======  =======  =======  ===========

The stitch built 8 chains of 4,151 flops through the five partitions, with
23 lockup latches. On the tree's database each latch stands 0.7 to 4.9 um
from the leaf buffer that clocks it (run T15: up to 157 um), and the two
scan output nets read there, ``scan_out[0]`` and ``scan_out[3]``, have the
output buffer as their one driver.

The tree stage inserted 2,570 hold buffers (run F7: 5,672 at the top). They
sit on inputs into port registers and on partition inputs, whose hold
follows from OCV on about 550 ps of clock latency at both ends (5% of it is
27 ps) with 8 ps of uncertainty.

Routing
-------

Global routing converged after 10 extra passes (run T15: 7) on 1,379,738 um
of wire. The repair against global-route parasitics took setup from
-239.0 ps (``u_bank3/pl_p[239]``) to -64.7 ps. The incremental global
route of the changed nets then ended with congestion (GRT-0115). The first
attempt of the stage stopped there (GRT-0116); the stage now goes on and
leaves what remains to the detailed router, because the incremental router
writes no congestion report and gives no count.

The second attempt of the stage stopped after its detailed routing on an
invalid command, because the stage's own script changed on disk while it
ran and the session read the changed file; its database was lost. The
third attempt is the run of record: detailed routing went from 37,136
violations after the first pass to 109 after 12 (run T15: 167).

Extraction of the routed top read setup -181.0 ps, all on the parity links
into ``u_bank3`` and ``u_bank1``: a select register of the parity queue
drives 55 loads through one buffer with a slew of 668 ps at the far loads,
and the mux output drives 45 fF of link to the bank's pin.

Repair on the routed top
------------------------

Round 1 repaired 820 slew violations with 297 buffers and 238 resized
cells, brought setup to -11.1 ps by its own estimate (two endpoints, at
``u_bank3/pl_q[184]``), inserted 350 hold buffers, and routed the 2,323
changed nets again. Its incremental global route ended with congestion
(GRT-0115), as the route stage's had.

=====================================  ===========================================
Finish attempt                         Detailed routing of round 1 (violations)
=====================================  ===========================================
first, one-pass trial then routing     25,864 after pass 0, 2,857 after pass 1,
                                       stopped in pass 2 on DRT-1231
second, routing restarted on DRT-1231  the same stop in pass 2; with that cell's
                                       nets taken off: 38,901 after pass 0,
                                       16,861 after pass 1, 2,279 after pass 11,
                                       2,131 after pass 20
=====================================  ===========================================

The pin of the first attempt,
``u_data_old.u_queue.gen_store[1].slot_data[94]_reg/SI``, belongs to a flop
whose nets the repair had not touched. The one-pass trial of the repair's
routing had not shown it, so the stage now routes in its own session and
starts again with that cell's nets taken off; the second attempt shows that
the restart works. Its routing then fell by under 10 violations a pass at
7 minutes a pass, and was stopped after pass 20 as not converging. Run T17
therefore has no final database, GDS or sign-off; run F11 (on run T15)
stays the last sign-off of the top.

The restarted routing began with 13,000 more violations after its first
pass than the first attempt's, so the router's stop left its mark on the
database or on the incremental global route that followed. The stall
itself follows the congestion that both incremental global routes of the
run reported and could not count.

Congestion probe
----------------

``scripts/eco_congestion.tcl`` repeats round 1's repair on run T17's
routed database (1,039 new or resized cells), ends its incremental global
route as the stage does, and then routes the same nets globally again over
the routed others, with 50 congestion passes. That global route needed 31 extra
passes and ended with no overflow on 2,323 nets (8.5 minutes)::

    Total          7440906        402401            5.41%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 2323

The probe's first version stopped at its end, because the router writes no
congestion report when no overflow remains; the script now says so. The
repair rounds now route the changed nets globally that way before their
detailed routing.

Third finish attempt
--------------------

With that global route, round 1 of the third finish attempt left 7
overflow, each one net over a tile of no capacity in the band at y = 112
to 116 um, x = 218 to 245 um, where every link crosses it under the notch
corner (``6_eco_round1_congestion.rpt``). Its detailed routing read 27,121
violations after pass 0 and 1,921 after pass 1 (first attempt: 25,864 and
2,857), and then stopped in pass 2 on the same pin without access as
before, so the stage took that cell's nets off and started again. The
restart read 34,752 violations after pass 0 and 13,620 after pass 1,
again far more than before it (1,921). Both restarts began worse than the
routing that the router's stop interrupted, so the restart's own
incremental global route, which has no full congestion passes, is the next
suspect, and the pin's lost access is the cause to remove. The third
attempt was stopped there, in pass 2 of its restart.

Fourth finish attempt: the whole top routed again
--------------------------------------------------

The fourth attempt (commit ``fda5e49``, 12 threads) repaired as before
(820 slew violations, 297 buffers, 238 resized cells; setup by the repair's
own estimate -105.5 ps after the slew repair and -15.6 ps after the setup
repair with 10 ps of margin; 351 hold buffers), then took the wires off all
56,141 routed nets and routed the top again from its placement with the
route stage's layer adjustment of 0.08. Global routing ended with no
overflow, and detailed routing ran its 32 passes in 87 minutes (peak
20.3 GB) without losing a pin's access:

=====  ==========
Pass   Violations
=====  ==========
0      43,813
1      18,017
2      16,106
12     110
16     54
24     21
31     11
=====  ==========

Extraction of that routing read setup -203.5 ps (TNS -22,835.2 ps), hold
-13.0 ps and 647 slew violations: the repair's estimate had been far too
kind, since the new buffers' nets had no parasitics in its view (EST-0027).
The worst paths all start at ``u_parity.upper[3]_reg`` and end at
``u_bank3/pl_q`` and ``pl_p`` (``u_parity.upper[1]_reg`` to ``u_bank1``
next). The register's Q reaches the muxes of all 512 link bits through a
buffer tree that the repair could not rebuild (``makeBufferedNet failed``,
RSZ-0075): 448 ps of slew at one buffer's input and 299 ps at the mux,
850 ps from the clock pin to the bank's pin::

    558.0 ^ u_parity.upper[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
    651.4 v u_parity.upper[3]_reg/QN
    940.0 v place13511/A (BUFx16f_ASAP7_75t_SL)    slew 448.1
   1148.1 v _25690_/A1 (AO21x2_ASAP7_75t_SL)       slew 299.4
   1404.6 v u_bank3/pl_q[190] (rpu_bank)

The second round repaired 416 slew violations (103 buffers, 33 resized) and
reached -97.8 ps by its own estimate, so no repair round on this netlist
would close the links. Its incremental routing of 1,605 nets read 24,337
violations after pass 0 and 64 after pass 6, at 5 to 7 minutes a pass
beside another run, and was stopped there. The cause is in the RTL: one
register per bank selects the upper or lower half for all 512 bits of the
bank's link. Commit ``d3406c4`` gives each 32-bit slice of a link half its
own copy of that register, and run T18 rebuilds the top with it.
