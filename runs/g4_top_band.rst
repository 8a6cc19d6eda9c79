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

Probe b's detailed route is the flow's 5_route stage at 14 threads, in run
V4 start 10.

===========  ==========  ==========  ==========
Pass         start 6     start 9     start 10
===========  ==========  ==========  ==========
0            52,210      48,490      46,199
===========  ==========  ==========  ==========

Not done
--------

The partitions keep their layouts of run V4, so the bank's utilization
stays at 53.26% against 53%. The nets that cross were not reduced; their
groups above are the candidates if the band runs short again.
