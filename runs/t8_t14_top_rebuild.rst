Runs T8 to T14: the top rebuilt on the resized partitions
=========================================================

Runs T8 to T11 took the top of run F7 through placement and its clock tree
with the fixes of its misses, on the partitions' F5 and F6 views. Run T12
repeated them on the resized partitions of runs F9 and F10, and run T13 is
the top's build in the project's own folder, with the final grid.

Floorplan
---------

The grid is now built before the pins, and every pin row takes only tracks
that no strap crosses. In run F7 the grid's M5 straps ran to 149.33 um, up
to the notch edge, and 84 ``pqo_`` pins at 148.76 to 149.00 um stood on
them. On the floorplans of T8 to T13 the target check reads::

    PASS pins/sides: 0 of 2725 signal pins off their edge
    PASS pins/straps: 0 signal pins touch a power strap

The band's top row now ends at the notch corner, so every row has both
rails outside the notch's blockage.

The plain strip under ``u_bank0`` did not close. The top's cells fill
about 18% of the rows, and the placer packs them beside their pins at the
placement density, which leaves the west part of the junction nearly empty.

=====  ==============================================  =================================
Run    Attempt                                         Plain strip under ``u_bank0``
=====  ==============================================  =================================
T8     density 0.35                                    37.6 um
T9     density 0.22                                    global placement stopped (GPL-0305)
T10    parity port in a region over the junction       global placement stopped (GPL-0305)
T9     density 0.28                                    29.7 um
=====  ==============================================  =================================

The flow keeps 0.28. Setup after placement was -2.5 ps at 0.35 and -3.3 ps
at 0.28.

Clock
-----

In run F7 the egress port registers stood 98.6 ps after the mean arrival.
Their two gates drive over 500 registers each through deeper trees, and the
padding took the gated branches only to the mean of all gated registers.
The padding also read the branches with the M5 wire figure, by which the
egress branches lay within 5 ps of the rest, while the platform's clock
wire figure put them 80 ps late on run T5, much nearer to extraction.

The tree now pads every branch up to the latest one, after its gate, and
then every leaf that drives only registers and comes more than 20 ps early,
all read with the platform's figure. Padding in front of a gate moved the
gate's own clock and left its enable 141 ps short of hold (first T11 run),
and a leaf that also drove gates took whole branches with it (second T11
run), so both now pad below those points. The lockup latches take the
clock net of the flop that launches their data, which removes the upper
net that gave two of them 131.7 ps of slew.

=====  ======================  ========================  ====================
Run    Registers (estimate)    Over 41.65 ps from mean   Hold buffers
=====  ======================  ========================  ====================
T5     532.7 ps, sd 38.3 ps    (egress +80 ps)           5,672
T8     532.1 ps, sd 19.7 ps    432                       1,254
T11    541.2 ps, sd 9.5 ps     7                         9,652
T12    553.2 ps, sd 10.5 ps    48                        124 (gave up at -21 ps)
T13    (not read)                                        8,970
T14    (not read)                                        10,584
=====  ======================  ========================  ====================

The estimates are read after the tree with placement parasitics and the
platform's clock wire figure. The hold repair starts in every run from
about 6,500 endpoints and -94 to -115 ps at the input ports, whose minimum
delay counts from a register at the mean arrival, so the count of buffers
varies with the tree's spread at the fast corner (67 ps between two leaves
of one data queue branch in T11).

Placement density and global routing
------------------------------------

Run T13 placed the top at density 0.28 on the resized partitions, and its
global routing ran over 40 extra passes. A probe of three passes on the
trees of T13, T14 (the same at 0.35) and T5 read the overflow where it
stood:

=====  ========  ============================================================
Run    Overflow  Where
=====  ========  ============================================================
T5     253       band east of the strip 192, strip 54
T13    4,638     band east of the strip 2,850, strip 581, in the notch 1,117
T14    812       band east of the strip 398, strip 253, in the notch 79
=====  ========  ============================================================

At 0.28 the junction's cells spread along the band, and the links from
the parity queue to ``u_bank3`` and the egress crowd the horizontal layers
east of the corner, so that the router takes tiles inside the notch's
blockage. The flow is back at 0.35, and T13 was stopped.
