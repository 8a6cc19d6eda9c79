G4: the band under the notch corner
===================================

The top's detailed route on the fixed RTL did not converge in run V4
(starts 5, 6 and 9), and its violations lay in the junction beside the
crossing strip above ``u_bank2`` (record G3). This record measures what
the band carries there and what a taller band gains.

What the junction carries
-------------------------

The saved global route of start 8 was read net by net. 2,900 signal nets
have pins on both sides of x = 231.8 um, the notch's west edge, and every
one of them crosses the band between the bank row and the notch corner.
Traced through buffers and inverters to the registers and pins at their
ends, the largest groups are:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - From, to
     - Nets
   * - data arbiter to the data links of ``u_bank2`` and ``u_bank3``
     - 256
   * - result links of ``u_bank0`` and ``u_bank1`` to the egress
     - 832
   * - parity queue and the parity port's other registers to logic east of the corner
     - 417
   * - logic to the parity links of ``u_bank2`` and ``u_bank3``
     - 429
   * - ``par_`` pins to the parity queue
     - 166

Over the junction (x = 200 to 260 um, from the band's bottom at 86.4 um to
the notch corner at 154.58 um) the guides of that global route fill the
horizontal layers to 75.3% of their tracks' length (M2 74%, M4 84%, M6
66%) and the vertical layers to 35.1%. Rails and straps are not taken off.
The junction's cells are mostly registers of the parity queue and the
egress, and buffers: 911 wire repeaters, 1,775 buffers from the placement
repair and 602 hold buffers in that window.

The wires that cross are set by where the pins are. The ``par_`` pins and
the parity queue lie west of the corner, the ``pqo_`` pins and the egress
registers east of it, ``u_bank0`` and ``u_bank1`` west, ``u_bank3`` east.
The band's height there is the only supply that the floorplan can change.
The outline is held at its goal (143,400 um²), so the width and height stay
as they are, and the banks' size follows from their area.

Change
------

The bank row now stands on the die's south edge, so that the band above it
takes the 5.4 um edge margin: 73.58 um at the junction against 68.18 um,
7.9% more horizontal tracks. The partitions do not change. A second
change was tried with it: slew repair at placement, in the repair rounds
and in the change buffers wires over 260 um instead of 200 um, since
repeaters stand in the junction's rows (record J1).

Both were built from the floorplan on start 8's cached partitions
(commit ``9125a98`` with the change), side by side at the flow's pinned
thread counts. Probe a moves the bank row only; probe b also buffers at
260 um and is the committed flow (commit ``6aeafd3``).

======================================  ==============  ==============  ==============
Figure                                  start 8         probe a         probe b
======================================  ==============  ==============  ==============
placed, setup WNS / TNS (ps)            -3.3 / -8.0     -45.1 / -58.4   -5.5 / -35.5
after the tree, setup WNS (ps)          -17.2           -23.4           0.0
round 1 global route, WNS / TNS (ps)    -56.3 / -228.6  -46.8 / -1,869  -22.5 / -787.7
round 2                                 -3.0 / -6.5     -10.4 / -20.3   -7.8 / -15.4
round 3                                 -28.3 / -161.7  -1.8 / -1.8     -17.9 / -21.3
last global route, WNS / TNS (ps)       -1.6 / -2.5     -8.4 / -8.4     -5.7 / -6.7
last global route, hold WNS (ps)        +5.2            +6.0            +5.1
slew pins, last global route            55              43              29
overflow                                0               0               0
cells                                   59,344          58,438          58,238
global-route stage (min)                88              38              38
junction, horizontal guides             75.3%           68.0%           67.9%
junction, vertical guides               35.1%           31.4%           30.7%
junction, wire repeaters                911             680             619
nets with pins on both sides of         2,924           2,887           2,888
x = 231.8 um, clock nets too                                                            
======================================  ==============  ==============  ==============

The number of nets that cross is unchanged; the taller band spreads them
over more tracks, and the global route needs fewer passes to remove
overflow. Buffering at 260 um took 61 more repeaters out of the junction
and gave the better timing, so probe b was taken.

Detailed route
--------------

Probe b's detailed route is the flow's 5_route stage at 14 threads, run V4
start 10, from 05:01. It fell no faster than start 6's and was stopped
during pass 14 at 07:48, after 2 h 47 min. Passes 11 to 13 took 17 to 28
minutes each, at about 3.3 cores of the 14.

======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
Pass    0       1       2       4      6      8      9      10     11     12     13
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
s6      52,210  25,244  24,303  8,972  6,587  5,445  4,847  2,957  2,277  1,692  \-
s10     46,199  20,803  19,343  8,521  6,007  5,021  4,344  3,184  2,566  1,919  1,510
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

After pass 12, 1,199 of start 10's 1,919 violations lie at x = 200 to
240 um and y = 100 to 120 um, beside the crossing strip's west edge and in
it, and 594 more at y = 80 to 100 um between x = 200 and 300 um. They are
end-of-line keep-outs (793), shorts (579) and spacing on M2 to M4.

Why the taller band did not help
--------------------------------

The guides were summed again in slabs of 4.6 um across the band, over x =
200 to 300 um (M2, M4 and M6 against their track length):

==============  ============  ============
Band, from its  start 8       probe b
bottom (um)     (68.18 um)    (73.58 um)
==============  ============  ============
0 to 4.6        77%           77%
4.6 to 27.6     80 to 83%     80 to 84%
27.6 to 32.2    73%           70%
32.2 to 36.8    66%           57%
36.8 to 73.6    51 to 63%     42 to 48%
==============  ============  ============

The global route fills the band's lowest 30 um, between the port edges of
``u_bank1``, ``u_bank2`` and ``u_bank3``, to the same share in both, and the
added tracks stay empty near the notch corner. The junction's cells stand in
the same rows: in x = 200 to 225.7 um and y = 100 to 120 um, 1,230 cells
(636 logic cells, 346 placement buffers and 98 wire repeaters) carry 8.0
signal pins per um², and 40 um further west, x = 150 to 190 um, the band
carries 0.9.

A global-route probe on probe b's saved global route held back 0.35 of M2,
M4 and M6 in x = 160 to 330 um and y = 81 to 113 um, at 2 threads. It was
still removing overflow after 34 extra passes in 1 h 29 min and was
stopped: the cells in those rows need the tracks that it took away.

Not done
--------

The partitions keep their layouts of run V4, so the bank's utilization
stays at 53.26% against 53%. The nets that cross were not reduced; their
groups above are the candidates if the band runs short again. The junction's
cells have to spread out of the band's lowest rows, or the crossing wires
have to be steered above them, before a detailed route can converge.
