G5: thinned rows over the junction
==================================

Record G4 found that the global route fills the band's lowest 30 um over
the junction under the notch corner to 80-84% of the horizontal tracks,
and that the junction's cells stand in the same rows at about 8 signal
pins per um², so the detailed route did not converge there. This run
spreads those cells out of the band's lowest rows.

Change
------

The floorplan leaves rows out of a box over the junction, from x = 190 to
330 um and from the band's bottom (81.0 um) to 121.0 um (``junction_box``
in the top's settings). Every second pair of rows in the box has no row,
which halves the cells that the box can take and removes the M1 and M2
rail between the two rows of each missing pair. In probe qb the box's
lowest 12 um (``junction_plain``) has no row at all, so the wires that
cross there run over no cell pins. The rest of the flow is unchanged.

A partial placement blockage over the box (``create_blockage -max_density``)
was tried first. Global placement ran, but the detailed placer then failed
on 271 cells in the box::

    [INFO DPL-0034] Detailed placement failed on the following 271 instances:
    [ERROR DPL-0036] Detailed placement failed.

Both probes were built from the floorplan on start 10's cached partitions,
side by side at the flow's pinned thread counts, and their detailed routes
ran side by side at 7 threads each (commit ``5e00cc0`` holds probe qb's
settings, which the flow keeps).

Global route
------------

======================================  ==============  ==============  ==============
Figure                                  start 10        probe qa        probe qb
======================================  ==============  ==============  ==============
rows left out in the box                none            every 2nd pair  every 2nd pair
                                                                        and the lowest
                                                                        12 um
placed, setup WNS / TNS (ps)            -5.5 / -35.5    -5.6 / -11.1    -5.7 / -43.6
after the tree, setup WNS (ps)          0.0             -613.0          -513.6
last global route, WNS / TNS (ps)       -5.7 / -6.7     -55.9 / -112.0  -43.2 / -73.4
last global route, hold WNS (ps)        +5.1            +3.8            +3.5
slew pins, last global route            29              18              3
overflow                                0               0               0
cells                                   58,238          58,101          57,462
global-route stage (min)                38              32              33
======================================  ==============  ==============  ==============

After the tree both probes read their worst path on a scan lockup latch
(``scan_lockup_4_0``) that joins an egress register to a decoder queue
slot near the scoreboard. In probe qb the rounds buffered it to +0.0 ps.
In probe qa it stayed the worst path, at -55.9 ps at the last global
route. Probe qb's last global route reads its worst paths from
``u_data_new.checked_valid_reg`` to the data ports' clock gate enables
(-43.2 ps), whose leaf buffer drives 46.2 fF at 71 ps of slew. These are
at the band's west end, not at the junction.

The guides of the last global route over x = 200 to 300 um, in slabs of
4.6 um from the band's bottom (M2, M4 and M6 against their track length,
rails and straps not taken off):

================  ============  ============  ============
Slab (um)         start 10      probe qa      probe qb
================  ============  ============  ============
81.0 to 85.6      78%           70%           62%
85.6 to 90.2      84%           78%           66%
90.2 to 94.8      85%           75%           64%
94.8 to 99.4      83%           68%           69%
99.4 to 104.0     84%           58%           64%
104.0 to 108.6    91%           72%           72%
108.6 to 113.2    74%           60%           58%
113.2 to 131.6    42 to 69%     54 to 60%     57 to 59%
131.6 to 154.6    40 to 46%     40 to 50%     41 to 54%
================  ============  ============  ============

Signal pins per um² of cells placed in a window, on the databases of the
last global route:

================================  ============  ============
Window (um)                       start 10      probe qb
================================  ============  ============
x 200 to 225.7, y 81 to 121       7.8           3.3
x 200 to 225.7, y 100 to 120      7.7           5.0
x 190 to 230, y 121 to 141        5.0           7.0
x 150 to 190, y 100 to 120        0.9           3.8
================================  ============  ============

The cells moved up out of the box and west into the band beside
``u_bank2``'s west half, which start 10 had left almost empty.

Detailed route
--------------

Violations after each pass (start 10 at 14 threads, the probes at 7):

======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
Pass    0       1       2       3       4      5      7      9      13     32
======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====
s10     46,199  20,803  19,343  11,014  8,521  6,983  5,539  4,344  1,510  \-
qa      31,216  7,078   5,156   378     132    84     \-     \-     \-     \-
qb      30,535  6,161   4,725   240     91     32     12     11     11     1
======  ======  ======  ======  ======  =====  =====  =====  =====  =====  =====

Probe qb's detailed route is the flow's ``5_route`` stage of commit
``5e00cc0`` (run V4, start 11). It ran from 15:45 to 16:35, 49 min 39 s
of routing at 7 threads, and left one violation, an M2 spacing against
the notch's obstruction at (231.76, 160.45) um. Its net runs from a wire
repeater at the notch's west edge (``wire26125`` at x = 227.3 um,
y = 171.7 um) to one under the notch corner. The timing report of the
stage, on a placement estimate, read setup -35.3 ps (TNS -97.8 ps) and
hold -1.9 ps. Probe qa was stopped during pass 6, since probe qb led at
every pass.

Not done
--------

The box and the 12 um were chosen from the slabs and pin densities of
record G4 and were not varied further. Probe qa's scan lockup path shows
that the stitch order follows the placement, and a lockup latch between
the egress and the decoder can end up far from one of its flops. The
wires that cross the junction were not reduced in number.
