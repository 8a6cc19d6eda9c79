G3: the top's grid and the detailed route's violations
======================================================

Run V4's starts 5 and 6 did not finish their detailed routes: start 5
held about 550 violations from pass 14 to pass 18 and was ended by the
machine's stop during pass 19, and start 6 was stopped after pass 12 with
1,692 (records V4 and G2). This record reads where those
violations lie and what stands there.

Where the violations lie
------------------------

The router's reports of start 6 after pass 12 and of start 5 after pass
16 were binned by the centre of each violation. In start 6, 1,232 of 1,692
lie in the band between x = 200 and 250 um and y = 90 and 130 um, beside the
crossing strip above ``u_bank2`` (x = 225.8 to 237.8 um), and a further 171
at the notch corner (x = 225 to 240 um, y = 140 to 160 um). Across x they gather in narrow columns: 264 at
x = 242 um, 288 at 243 um, 89 at 217 um, 68 at 212 um, 67 at 221 um, 78 at
290 um. Each of these columns is the place of an M5 strap pair of the
top's grid (pitch 4.32 um from x = 1.0 um: 212.7, 217.0, 221.3, 238.6,
242.9, 247.2 and 290.4 um).

==============================  ==========  ===========================
Report                          Violations  Within 0.6 um of an M5 pair
==============================  ==========  ===========================
start 5, after pass 16          560         269 (48%)
start 6, after pass 12          1,692       918 (54%)
==============================  ==========  ===========================

A band of 0.6 um either side of each pair covers 28% of the area. At
x = 242 to 244.5 um the violations are end-of-line keep-outs and shorts on
M2, M3 and M4 between signal nets (VDD or VSS takes part in about one in
ten).

What stands at a strap
----------------------

The grid fed each M5 strap from the M2 rails through a stack at every rail
crossing: V2, an M3 pad, V3, an M4 pad of 104 x 24 nm, V4. The rails lie
0.27 um apart, so each pair carries an M4 pad every 0.27 um, against an M4
track pitch of 48 nm; by that pitch each pad takes one or two of the 5.6
tracks between two rails. In the junction (x = 200 to 260 um, y = 86 to
154 um) the grid held 2,717 such stacks (count over the floorplan database
of start 8). The global router does not count them: its resource table
derates M4 by 8.70%, about the 0.08 layer adjustment alone (start 8, last
global route), so its guides fill M4 across the straps as if the pads were
not there.

A global-route probe on start 8's saved global-route database held back
0.3 of M4 (0.12 of M3, 0.08 elsewhere, by resistance, as the stage), at 7
threads, and a second also 0.15 of M2. Start 8's own last global route
ended its extra passes against overflow after 23. The probes were still
removing overflow after 34 and 29 extra passes, about two minutes each,
when they were stopped; their final overflow and timing were not reached.
They suggest that the junction does not fit once the pads are counted.

The change, tried and taken out again
-------------------------------------

At commit ``d2532e3`` the top's rails rise through M3 straps of the
kit's narrowest M3 width (0.018 um, a pair at the former M5 places, 4.32
um pitch): a V2 at each rail, and a stack through M4 and M5 only where an
M3 strap crosses an M6 strap, every 4.32 um. The top has no M5 straps.
The partitions' grids do not change. The floorplan of the change holds 416
stacks with an M4 pad in the junction, against 2,717 (count over the
floorplan of a probe of this change on start 8's netlist).

A drop probe read the placed top of each grid with the flow's own drop
analysis (the finish stage's settings: bumps at 40 um, 0.63 V, vectorless
activity, no SRAM power), at 2 threads:

=================================  ==========  ==========
Placed top                         VDD         VSS
=================================  ==========  ==========
start 8 (M5 straps)                12.69 mV    12.90 mV
start 9 (M3 straps, this change)   14.95 mV    14.73 mV
=================================  ==========  ==========

The placed database has no clock tree and no parasitics, so these
figures are for comparison only; the grid was taken out before any finish
stage ran on it.

The detailed route of start 9
-----------------------------

Run V4's start 9 built the top on this grid from synthesis (the settings
changed): the rounds' last global route read -18.0 ps (TNS -29.6 ps, hold
+2.7 ps, 48 slew pins, no overflow), and its resource table gives M5
1,821,883 against 1,692,878 with the straps. The detailed route, at 14
threads:

======  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
Pass    0       1       2       3       4       5      6      7      8      9      10
======  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
V4 s6   52,210  25,244  24,303  \-      8,972   \-     6,587  \-     5,445  4,847  2,957
V4 s9   48,490  23,578  24,319  14,198  10,870  8,726  7,769  7,218  6,687  5,870  4,020
======  ======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====

Start 9 was stopped at 01:55 during pass 11, since it fell more slowly
than start 6 at every pass from the fourth.

After pass 4, 7,927 of start 9's violations lie in the junction (x = 190
to 270 um, y = 86 to 130 um) against 6,575 of start 6's, 298 of all name
VDD or VSS against 807, and 43% of the junction's lie within 0.6 um of a
strap column against 46%. The columns remain where the M3 straps now
stand: each carries a V2 at every rail, with an M3 pad 90 nm wide. Of
the 2,755 nets named in the junction's violations, 1,390 span more than 50
um; their drivers are wire buffers (580 BUFx16f, 91 BUFx12f), placement
buffers (881 of BUFx2, BUFx3 and BUFx5), the link muxes (430 AO21) and
the partitions' outputs (192). After pass 8 the junction's three 20 um
squares above ``u_bank2`` (x = 200 to 260 um, y = 100 to 120 um) held 4,211
of 6,687, against 3,108 of start 6's 5,445.

Commit ``7c7c371`` returns the grid to M5 straps fed from the rails: the
M3 straps did not lower the junction's violations, they still gathered at
the strap columns, and the drop probe read higher. Whether start 9's
different placement and rounds (its last global route -18.0 ps against
-1.6 ps) or the grid made its route worse was not separated.

The junction's demand
---------------------

The guides that each global route stores in its database were summed by
layer over the junction (x = 200 to 260 um, y = 86 to 130 um), each guide
counted as one wire along its layer's direction:

=====  ============  ============  ==========================
Layer  Start 8       Start 9       Tracks x length in the box
=====  ============  ============  ==========================
M2     57,210 um     59,513 um     67,700 um (pitch 39 nm)
M4     46,971 um     49,252 um     55,000 um
M6     29,022 um     29,844 um     41,300 um
M3     48,198 um     47,714 um     73,300 um
M5     24,308 um     24,067 um     55,000 um
M7     3,998 um      3,712 um      41,300 um
=====  ============  ============  ==========================

The horizontal layers carry 133,203 um (start 8) and 138,609 um (start
9) against 164,000 um of tracks, 81% and 85%, before the rails (one M2
track in about seven) and the M6 straps (about 18% of M6) are taken off;
with them, about 90% and 94% of what remains. The vertical layers carry
half of theirs. About 2,000 nets have pins on both sides of x = 236 to
250 um (start 8, count by pin place), and each of them crosses the whole
box on a horizontal layer. The junction's horizontal demand, not the
grid, sets how far the detailed route can go there.

Probes toward less demand
-------------------------

Each probe is one global route with the route stage's settings (by
resistance, 50 extra passes against overflow, 0.08 of every layer held
back unless named), at 7 threads, on a saved database:

============================================  =========================  ==========================================
Probe                                         Result                     Junction, horizontal guides
============================================  =========================  ==========================================
start 9's last global route, 0.3 of M3 held   no overflow, -11.6 ps      139,763 um (start 9: 138,609 um); M3
back                                          (TNS -22.8 ps, hold +2.4   42,463 um against 47,714 um, M5 28,251 um
                                              ps, 55 slew pins)          against 24,067 um
start 8's last global route, 0.25 of every    stopped after 19 extra     \-
layer held back (the platform's own figure)   passes (45 minutes),
                                              overflow not yet removed
start 8's clock tree, as round 1 of the       no overflow, -56.3 ps      133,473 um
stage                                         (TNS -228.6 ps), equal to
                                              start 8's round 1
============================================  =========================  ==========================================

Holding back M3 moves vertical wiring to M5 and leaves the horizontal
demand as it was; holding back every layer did not reach a route without
overflow in 45 minutes. Over the band from x = 180 to 280 um and y = 86 to
154 um, the same round-1 route uses 71% of the horizontal tracks' length
(301,041 um of 422,000 um) against 81% in the junction's lower part, so
the band above the junction still has room.

A further probe widens the cell-free crossing strip from 12 to 36 um
(x = 213.8 to 249.8 um), where the crossing nets find every M2 track free
of rails and cell pins. In a copy of start 8's build folder with that
setting alone, the top placed at -3.1 ps and read -5.2 ps after its tree
(hold +5.1 ps, 59,360 cells after the tree, against 57,320 on the tree
of starts 5 to 8). Its first global route, as round 1 of the stage,
took 34 min 25 s against 19 min 05 s for the 12 um strip at the same
threads, and ended without overflow:

================  ==============  ==============
                  12 um strip     36 um strip
================  ==============  ==============
Setup WNS         -56.3 ps        -112.1 ps
Setup TNS         -228.6 ps       -2,032.0 ps
Hold WNS          -5.2 ps         -3.4 ps
Slew pins         800             677
Wire length       1,532,552 um    1,581,400 um
Junction, M2      55,952 um       50,230 um
Junction, M4      46,565 um       44,534 um
Junction, M6      30,956 um       32,112 um
Junction, M3      46,405 um       31,317 um
M7, whole top     51,823 (4.7%)   103,700 (9.3%)
================  ==============  ==============

The wider strip lowers the junction's horizontal guides by 5% (126,876
um against 133,473 um) and frees its M2 of rails and cell pins across 36
um, but reads twice the setup miss before any repair round. Its detailed
route was not run.
