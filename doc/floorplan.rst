Modra-RPU floorplan note
========================

This note gives the floorplan, the bank placement and the pin maps as they
are built by the flow's floorplan scripts (``flow/rpu_top/floorplan.tcl``,
``flow/rpu_bank/floorplan.tcl`` and ``flow/rpu_scoreboard/floorplan.tcl``).
The figures were read from the databases of runs F9, F10 and V4 (start 10). The plan
derives the sizes in Modra-RPU plan, section Floorplan; this note gives
what an integrator needs to place the engine beside its stripe cache.

Top level
---------

The die is 463.54 by 309.15 um, a 3:2 box of 143,303 um². The north-east
quarter (x above 231.77 um, y above 154.58 um) is left for the stripe cache
and is blocked for placement and on every routing layer. The core fills the
die.

==================  ===========  ===========================  ===============
Instance            Orientation  Lower left to upper right    Port edge
                                 (um)
==================  ===========  ===========================  ===============
``u_bank1``         R0           5.62, 0.00 to 149.26, 81.00  north
``u_bank2``         R0           160.27, 0.00 to 303.91,      north
                                 81.00
``u_bank3``         R0           314.93, 0.00 to 458.57,      north
                                 81.00
``u_bank0``         MX           82.94, 222.75 to 226.58,     south
                                 303.75
``u_scoreboard``    R0           5.62, 198.99 to 71.98,       south
                                 303.75
==================  ===========  ===========================  ===============

The three south banks stand in one row on the die's south edge, on a
154.66 um pitch (11.0 um between them), a multiple of the 0.432 um origin step, so that the grid's
bump columns fall on every bank's centre line. ``u_bank2`` lies under the
notch corner. ``u_bank0`` is mirrored so that its port edge faces the
crossbar band, and the scoreboard sits at the west edge beside the command
and completion pins. The band of top logic runs from 81.00 um up to the
north-west partitions and to the notch. It holds the data port logic at its
west end, the parity queue and acceptance west of the notch corner, and the
egress registers east of it, under the ``pqo_`` pins. The top row of the
band ends at the notch corner, because east of it the row's upper rail would
lie under the notch's blockage. West of the notch, the rows beside its west
edge end 3.024 um (56 sites) short of it, so that the nets from the
``par_*`` pins run south in columns free of cell pins: with cells up to the
edge the router left 5 M2 spacing violations against the notch's
obstruction (run T15), and with 1.026 um one violation remained in those
columns (runs T23 and T24).

Under the notch corner, from x = 225.77 to 237.77 um, the band has no rows.
Every link between the parity queue and the egress, ``u_bank3`` and the east
part of ``u_bank2`` crosses the band there, about 2,900 nets on its
73.58 um, and the strip keeps those tracks free of cells (run T4). The bank
row stands on the die's edge, which makes the band there 5.4 um taller.
Above a 5.4 um edge margin the band was 68.18 um, the global route filled
the junction's horizontal tracks to 75%, and the detailed route did not
converge (record G4). The strip lies between ``u_bank2`` and the notch,
not between two partitions.

Over the junction, from x = 190 to 330 um and from the band's bottom up to
121.0 um, every second pair of rows is left out, and no row stands in the
box's lowest 12 um, along the port edges of ``u_bank2`` and ``u_bank3``. The junction's cells then spread up and west, and their
pins no longer stand under the wires that cross (record G5): the detailed
route of run V4's start 11 converged to one violation, where the full rows
of start 10 held 1,510 after 13 passes.

The top's cells are placed at a density of 0.35, at which they pack beside
their pins. Two placement regions spread the data ports' queues so that no
plain strip is left between partitions. The placement stage moves each
group into its box after the first global placement, keeping the cells'
order, and holds it there while the rest is placed by timing; the placer's
own fences diverged on this top (run G1).

==============================================  ===========================  =====
Cells                                           Box, lower left to upper     Count
                                                right (um)
==============================================  ===========================  =====
third slots, ``u_data_*.u_queue.gen_store[2]``  84.0, 160.6 to 149.0, 220.0  532
other slots and heads                           8.0, 82.6 to 75.0, 164.0     1,596
==============================================  ===========================  =====

The slots fill the band under ``u_bank0``, which is 68 um taller than the
logic west of the notch needs and kept a plain strip of 33.6 um in runs
T23 to T26 against the specification's 12 um. The heads, which an empty
queue loads straight from the data pins, stand beside those pins, so the
band's west end under the scoreboard keeps cells too. The queues'
counters, pointers and clock gates are placed freely, because the valid
inputs reach the counters through logic.

.. figure:: images/rpu_top_final.png

   ``rpu_top`` as routed and filled in run T26: the bank row, the band with
   the cell-free strip under the notch corner and the egress registers east
   of it under the ``pqo_`` row, and the north-west partitions.

Top pins
~~~~~~~~

All coordinates are pin centres in um. Horizontal pins use M4 and M6, and
vertical pins M5 and M7. The notch pins stand 0.7 um inside the notch edge,
so that the routing tile that reaches each pin lies outside the notch's
blockage, and every pin stands on a track that no power strap crosses
within 1.5 um (run F7 had 84 ``pqo_`` pins on the M5 straps).

============================  =====  =========================  ==============
Pins                          Count  Edge                       Span
============================  =====  =========================  ==============
``dat_new_*``, ``dat_old_*``  536    west                       y 86.5 to 154.3
``cmd_*``                     66     west                       y 154.7 to 179.7
``cpl_*``                     34     west                       y 180.2 to 192.7
``rst_n``, ``scan_*``         18     west                       y 193.3 to 199.4
``clk``                       1      notch corner, west inner   y 155.5,
                                     edge, M6                   x = 231.1
``par_*``                     1,035  notch, west inner edge     y 156.6 to 222.5,
                                                                x = 231.1
``pqo_*``                     1,035  notch, south inner edge    x 239.9 to 375.7,
                                                                y = 153.9
============================  =====  =========================  ==============

Bit i of ``par_p``, ``par_q``, ``pqo_p`` and ``pqo_q`` stands beside bit
i + 256 of the same bus, because the two halves of a beat share one link wire
to the banks. The ``pqo_`` row spans twice the band's width, so that the
egress registers under it leave room for the links of ``u_bank3`` that pass
them. The clock enters at the notch corner, so that its trunk reaches the far
bank and the west ports alike within 300 um.

Bank pins
---------

Every signal pin of ``rpu_bank`` lies on its north edge (y = 80.88 um in the
bank's own frame, outline 143.64 by 81.00 um), on M3 and M5. One pin map
serves all four placements; in ``u_bank0`` the map is mirrored with the bank.

==============================================  =====  =============
Pins                                            Count  x span (um)
==============================================  =====  =============
data link (``dl_*``)                            268    1.1 to 29.2
parity link (``pl_*``)                          521    29.3 to 137.9
result link (``rl_*``)                          513    30.3 to 138.1
allocation, ready, error (``al_``, ``rd_``,     23     138.2 to 140.5
``er_``)
``clk``, ``rst_n``, ``scan_*``                  19     140.6 to 142.5
==============================================  =====  =============

The parity and result pins interleave over the same span, so a parity half
and its result lie side by side above the GF unit. The eight SRAMs stand in
four back-to-back pairs along the south edge with their pin edges facing the
logic columns between them.

Scoreboard pins
---------------

Every signal pin of ``rpu_scoreboard`` lies on its south edge (y = 0.12 um
in its own frame, outline 66.37 by 103.95 um), on M3 and M5, facing the
band.

==========================================  =====  =============
Pins                                        Count  x span (um)
==========================================  =====  =============
completion (``cp_*``)                       34     1.2 to 11.8
update link (``up_*``)                      70     12.1 to 34.3
error link (``er_*``)                       28     34.6 to 43.3
``clk``, ``rst_n``, ``scan_*``              19     43.6 to 49.4
allocation, fetch, last beat, ready         49     49.7 to 65.1
(``al_``, ``fe_``, ``lb_``, ``rd_``)
==========================================  =====  =============

Power
-----

Each partition has its VDD and VSS pins on M6 across its whole width, 18 VDD
and 19 VSS straps in a bank and 24 of each in the scoreboard, which the top's
M7 straps cross every 4.32 um, with a group of nine pairs on each
partition's centre line. M8 and M9 carry power only, and the supply feed
stands in columns on the partitions' centre lines (Modra-RPU plan, Layers
and power).
