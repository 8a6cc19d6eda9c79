J1: where the top's detailed route stalls, and the repair that crowds it
======================================================================

Run V3's one detailed route of the top stalled at about 280 violations from
pass 21 and took about 5 hours for 24 passes (record V3). Probe J1 read
where the violations lie and why, on V3's own databases, and chose the
change that the route stage now makes (commit ``cb1c459``). Every probe ran
in a folder of its own under the build cache and wrote nothing into the
release run's folder; the commands are the flow's own, with the setting
under test changed in a copy of the flow.

Where the violations lie
------------------------

The route stage's global-routed database of V3 (``5_1_global_route.odb``)
routed in detail again at 10 threads, 12 passes, with the router's report
after every pass. Its end-of-pass counts (the router's DRT-0199 line, which
every table here gives) equal those of V3's start 7: 54,780 after pass 0,
963 after pass 12. Violations by 20 um square, after pass 8 (3,665 in all):

=========  =======  =======  =======  =======  =======  =======
y \\ x um  180-200  200-220  220-240  240-260  260-280  280-300
=========  =======  =======  =======  =======  =======  =======
140-160    0        0        265      164      2        3
120-140    0        0        136      333      0        0
100-120    37       770      439      884      280      160
80-100     0        11       48       81       0        1
=========  =======  =======  =======  =======  =======  =======

3,614 of the 3,665 lie in these squares. Every cluster lies in the junction under the notch
corner (231.8, 154.6 um), in the band between the bank row (top at 86.4 um)
and the notch, at the two edges of the cell-free crossing strip (225.8 to
237.8 um). Most are end-of-line keep-out, shorts and spacing on M2 (1,400), M3
(1,029) and M4 (766); 260 of the 3,665 name a supply net.

The band carries about 2,900 nets across x = 232 um on 68 um of height. By
the global route's guides: M2 1,150, M4 1,120, M6 663 (run T21's reroute:
1,116, 1,080, 664), against about 1,750, 1,420 and 1,070 tracks. Of these
nets 418 go to a bank, 119 come from one, 28 are ports and 32 cross only
for a scan connection; the rest are links between the parity queue, west of
the corner, and the egress registers east of it.

Why V3 more than T21
--------------------

Over the whole top the cell area and pin count of
V3's global-routed top are within 1 per cent of run T21's rerouted top
(10,216 against 10,159 um2, 190,556 against 192,693 pins), and both have
their link muxes (AO222) in the same squares. What differs is where the
repair's cells stand. In the strip of the band's bottom rows over the banks
(x 180 to 300 um, y 86 to 102 um) V3's tree database holds 501 wire-length
buffers and its global-routed one 1,360, mostly BUFx12f and BUFx16f,
because each round buffers every wire over 120 um (T21's reroute: 1,316,
from its own repair at 120 um, on a different placement). The junction's
rows (x 195 to 225.7 and 237.8 to 265 um) went from 0.40 and 0.39 of their
area after the tree to 0.46 and 0.46. The box at x 200 to 205 um, y 100 to
110 um holds 36 AO222x2 and 25 BUFx16f (T21: none and 10); the square at
(240, 110) um, with 316 violations after pass 8, holds five clock leaf
buffers among parity and egress registers (T21: one). So the same load
packs tighter in V3 where the links leave the crossing strip.

What was tried
--------------

==================================  ==========================================
Probe                               Result
==================================  ==========================================
M2 capacity held back by 30% over   853 overflows after 50 extra passes and
the junction's rows (region         1 h 13 min, wire 1,799,069 um against
adjustment in the global route)     1,580,559: the crossing has no spare
                                    tracks on M4 and M6 to take M2's load.
                                    The 50% case was stopped at its 46th extra
                                    pass. Not taken.
A second detailed route session on  With the flow's retry for a pin without
the database after pass 12          access (DRT-1231), which routes globally
                                    again, pass 0 began at 54,852: the whole
                                    top again. Taking off only the wires of
                                    that cell's nets, the session resumed at
                                    1,114, but its pass 1 read 2,235 and the
                                    next six passes fell by about 60 each,
                                    slower than V3's own passes 13 to 16.
                                    Not taken.
Rounds buffer wires over 200 um     Junction rows 0.41 and 0.39; 531 wire
(placement's figure)                buffers in the bottom strip; last global
                                    route -59.0 ps, TNS -366.5 ps, hold
                                    -7.9 ps, 367 slew pins (up to 545.6 ps at
                                    link mux inputs), no overflow. Detailed
                                    route: 1,549 after pass 8 and 382 after
                                    pass 12 (V3: 3,665 and 963), 12 passes in
                                    64 min (V3: 77 min); 135 of the 382 lie
                                    at the notch corner (220 to 240, 140 to
                                    160 um).
The same with 20% slew margin       Junction rows 0.43 and 0.41; 744 wire
                                    buffers in the bottom strip; last global
                                    route -62.0 ps, TNS -576.3 ps, hold
                                    -0.1 ps, 58 slew pins, no overflow. Taken
                                    (commit ``cb1c459``); its detailed route
                                    is the one of V3's start 8.
==================================  ==========================================

Detailed route passes of the first two columns, violations after each
pass:

======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
Pass    0       1       2       3       4      5      6      7      8      9      10     11     12
======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
V3      54,780  26,411  24,534  11,526  7,866  6,083  4,934  4,332  3,665  3,229  1,937  1,399  963
200 um  48,072  20,083  17,649  6,961   4,295  3,113  2,242  1,839  1,549  1,369  703    523    382
======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

The change stage's slew repair, which runs only where swaps leave a pin
over the limit, takes the same 200 um and 20% margin, so that it does not
buffer again the links that the route stage leaves whole.

Not run: the detailed route of the taken setting beyond what run V3's start
8 shows, and the rest of the top on it.
