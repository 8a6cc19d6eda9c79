Modra-RPU floorplan note
========================

This note gives the floorplan, the bank placement and the pin maps as they
are built by the flow's floorplan scripts (``flow/rpu_top/floorplan.tcl``,
``flow/rpu_bank/floorplan.tcl`` and ``flow/rpu_scoreboard/floorplan.tcl``).
The figures were read from the placed databases of runs P2, P3 and T5. The plan
derives the sizes in Modra-RPU plan, section Floorplan; this note gives
what an integrator needs to place the engine beside its stripe cache.

Top level
---------

The die is 448.42 by 299.16 um, a 3:2 box. The north-east quarter
(x above 224.21 um, y above 149.58 um) is left for the stripe cache and is
blocked for placement and on every routing layer. The core fills the die.

==================  ===========  ===========================  ===============
Instance            Orientation  Lower left to upper right    Port edge
                                 (um)
==================  ===========  ===========================  ===============
``u_bank1``         R0           5.62, 5.40 to 144.29, 81.27  north
``u_bank2``         R0           155.09, 5.40 to 293.76,      north
                                 81.27
``u_bank3``         R0           304.56, 5.40 to 443.23,      north
                                 81.27
``u_bank0``         MX           80.35, 217.89 to 219.02,     south
                                 293.76
``u_scoreboard``    R0           5.62, 197.64 to 69.55,       south
                                 293.76
==================  ===========  ===========================  ===============

The three south banks stand in one row with 10.8 um between them, and
``u_bank2`` lies under the notch corner. ``u_bank0`` is mirrored so that its
port edge faces the crossbar band, and the scoreboard sits at the west edge
beside the command and completion pins. The band of top logic runs from
81.27 um up to the north-west partitions and to the notch. It holds the data
port logic at its west end, the parity queue and acceptance west of the notch
corner, and the egress registers east of it, under the ``pqo_`` pins.

Under the notch corner, from x = 218.2 to 230.2 um, the band has no rows.
Every link between the parity queue and the egress, ``u_bank3`` and the east
part of ``u_bank2`` crosses the band there, about 2,300 wires on its 68 um,
and the strip keeps those tracks free of cells (run T4).

.. figure:: images/rpu_top_final.png

   ``rpu_top`` as routed and filled in run T6: the cell-free strip under the
   notch corner and the egress registers east of it under the ``pqo_`` row.

Top pins
~~~~~~~~

All coordinates are pin centres in um. Horizontal pins use M4 and M6, and
vertical pins M5 and M7. The notch pins stand 0.7 um inside the notch edge,
so that the routing tile that reaches each pin lies outside the notch's
blockage.

============================  =====  =========================  ==============
Pins                          Count  Edge                       Span
============================  =====  =========================  ==============
``dat_new_*``                 268    west                       y 81.3 to 149.1
``dat_old_*``                 268    west                       y 82.9 to 149.2
``cmd_*``                     66     west                       y 149.5 to 176.0
``cpl_*``                     34     west                       y 176.4 to 189.8
``rst_n``, ``scan_*``         18     west                       y 190.2 to 197.1
``clk``                       1      notch corner, west inner   y 150.6,
                                     edge, M6                   x = 223.5
``par_*``                     1,035  notch, west inner edge     y 151.6 to 217.6,
                                                                x = 223.5
``pqo_*``                     1,035  notch, south inner edge    x 232.3 to 368.1,
                                                                y = 148.9
============================  =====  =========================  ==============

Bit i of ``par_p``, ``par_q``, ``pqo_p`` and ``pqo_q`` stands beside bit
i + 256 of the same bus, because the two halves of a beat share one link wire
to the banks. The ``pqo_`` row spans twice the band's width, so that the
egress registers under it leave room for the links of ``u_bank3`` that pass
them. The clock enters at the notch corner, so that its trunk reaches the far
bank and the west ports alike within 300 um.

Bank pins
---------

Every signal pin of ``rpu_bank`` lies on its north edge (y = 75.75 um in the
bank's own frame), on M3 and M5. One pin map serves all four placements; in
``u_bank0`` the map is mirrored with the bank.

==============================================  =====  =============
Pins                                            Count  x span (um)
==============================================  =====  =============
data link (``dl_*``)                            268    1.1 to 28.2
parity link (``pl_*``)                          521    28.3 to 133.1
result link (``rl_*``)                          513    29.2 to 133.3
allocation, ready, error (``al_``, ``rd_``,     23     133.4 to 135.6
``er_``)
``clk``, ``rst_n``, ``scan_*``                  19     135.7 to 137.5
==============================================  =====  =============

The parity and result pins interleave over the same span, so a parity half
and its result lie side by side above the GF unit. The eight SRAMs stand in
four back-to-back pairs along the south edge with their pin edges facing the
logic columns between them.

Scoreboard pins
---------------

Every signal pin of ``rpu_scoreboard`` lies on its south edge (y = 0.12 um
in its own frame), on M3 and M5, facing the band.

==========================================  =====  =============
Pins                                        Count  x span (um)
==========================================  =====  =============
completion (``cp_*``)                       34     1.2 to 11.4
update link (``up_*``)                      70     11.7 to 33.0
error link (``er_*``)                       28     33.3 to 41.7
``clk``, ``rst_n``, ``scan_*``              19     42.0 to 47.6
allocation, fetch, last beat, ready         49     47.9 to 62.7
(``al_``, ``fe_``, ``lb_``, ``rd_``)
==========================================  =====  =============

Power
-----

Each partition has its VDD and VSS pins on M6, 17 pairs in a bank and 22 in
the scoreboard, which the top's M7 straps join. M8 and M9 carry power only.
