T1 to T4: the top's notch corner, its clock root and its input check
=====================================================================

Runs T1 to T4 took ``rpu_top`` from the floorplan of runs C3 and G1 to the
one that run T5 routes. Each ran to its clock tree, and T1 and T4 were judged
by five passes of global routing on the tree's database. Timing is the clock
tree stage's own report at the slow corner, with placement parasitics.

T1: pin order and delay cells
-----------------------------

The ``par_`` and ``pqo_`` pins were reordered so that bit i of each 512-bit
bus stands beside bit i + 256, which shares its link wire, and both rows were
kept 2 um off the corner. The kit's RVT delay cells were freed for hold
repair. Global routing got worse, not better::

  Total          7686100       2110412           27.46%            22 / 19 / 8901

Of the 8,901 overflows, 4,720 lie inside the notch, nearly all within
20 um of the corner, on ``rl_p``, ``rl_q`` and ``par_q`` nets. The links
cannot pass the corner above the band, so every wire between the parity
queue (west of the corner) and the egress registers, ``u_bank3`` and the east
part of ``u_bank2`` (east of it) crosses the band there: about 2,300 wires
on 68 um, with the junction's cells on the same tracks. The delay cells
(HB4xp67, 34 ps at FF but 105 ps at SS) broke setup on the inputs that they
delayed (-127.6 ps on ``cmd_valid``), so they were taken out again.

T2: clock at the corner
-----------------------

The clock port moved from the west edge to the notch corner, and the
partitions' trunk runs both ways from it. The common latency fell from
677 ps to 517 ps and hold repair from 9,255 to 8,854 buffers. Setup got worse
on ``par_entry`` into the parity check (-141.8 ps), because the check's
register was clocked 160 ps before the mean that the input budget counts
from.

T3: gated and free registers
----------------------------

The clock script now pads the free registers' tree at its root when the
gated registers come later, and the parity check takes the input and the
store apart (commit ``f0ac570``). The check still missed by 155.5 ps. The
cause was in the clock script: the builder drives the register tree and the
clock-gate tree from the port apart, and the script delayed only one of
them at the end, so the free registers stayed about 80 ps early. The
input check itself also had 420 ps of logic, because synthesis had mapped
the 64-entry select into a chain of one gate an entry.

T4: crossing strip and one clock root
-------------------------------------

The band lost its rows on a 12 um strip under the corner, the ``pqo_`` pins
moved east of it, and the builder's roots hang from one buffer at the port,
so that the last balancing step delays the whole top tree.

================================  ========  ========  ========  ========
Figure                            T1        T2        T3        T4
================================  ========  ========  ========  ========
setup WNS after the tree (ps)     -127.6    -141.8    -155.5    -70.3
setup TNS after the tree (ps)     -9,387    -373.8    -730.5    -137.1
hold buffers                      \*        8,854     9,477     6,414
cells after the tree              47,314    52,630    53,272    50,618
common clock latency (ps)         677       517       531       486
global route overflow, 5 passes   8,901     \-        \-        6,641
of it inside the notch            4,720     \-        \-        2,568
================================  ========  ========  ========  ========

\* In T1 hold repair stopped early (RSZ-0064) once the delay cells that it
had placed broke setup, and reported 2 buffers.

In T4 the strip itself stays clear, and the overflow moved to the west end
of the egress registers (x = 228 to 240 um), where the links enter a block
of cells 70 um wide that holds the whole egress. The only setup misses left
are the parity check (-70.3 ps) and ``cmd_valid`` into the command queue's
count (-11.7 ps). Run T5 spreads the ``pqo_`` row over 136 um, moves the
notch pins one routing tile inside the notch edge, gives the top's routing
layers 15% adjustment in place of 25%, and maps the parity check through
kept OR gates (commit ``680eea3``).

Not run in T1 to T4: detailed routing, extraction and sign-off.
