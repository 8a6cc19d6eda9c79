Run T15: the top routed and repaired against its own extraction
==============================================================

Run T15 took the tree of run T14 (density 0.35, the resized partitions)
through routing and the new repair stage, to GDS.

Global routing
--------------

Run T14 held back 0.15 of every layer and needed 34 extra passes, and its
links came out long enough that repair after global routing began at
-1,292.9 ps. Run T15 held back 0.08 and converged in 7 passes::

    Total          9764583       2185632           22.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1379103 um

========================  ===========  ===========
Figure                    T14 (0.15)   T15 (0.08)
========================  ===========  ===========
extra passes              34           7
wire length               1,471,782    1,379,103
setup before repair       -1,292.9 ps  -251.6 ps
setup after repair        \-           -112.3 ps
========================  ===========  ===========

Detailed routing stopped after its 12 passes with 167 violations (44,522
after the first).

Repair against extraction
-------------------------

The new repair stage extracted the routed top and read setup -120.8 ps,
hold -23.9 ps and 2,024 slew violations. It inserted 383 buffers on 697
nets and 323 hold buffers, which left setup at -36.3 ps by its own estimate
(two endpoints, the scan hop into ``u_bank3/scan_in[3]``), then routed the
2,561 changed nets again after one trial pass that found no pin without
access. After 32 passes 9 router violations remained.

The final extraction then read::

    Timing: setup WNS -1617.9 ps, TNS -246666.6 ps, hold WNS -23.4 ps, 1256 slew and 326 capacitance violations

The worst path runs through ``wire28711``, an ``HB1xp67`` that drives
114 fF with a slew of 2.8 ns. The finish stage sets no dont-use list, so the
repair took the kit's weakest cells for its 338 long-net buffers, which
every earlier stage keeps out. The repair stage now sets the list itself.
Run T16 repeats the finish of T15 with it.

The flow's own drop estimate at the end of the stage (6.8% on each rail)
feeds a regular 40 um bump grid and does not match the bump map, so only
the sign-off's figure counts.

The stream-out of T15 did not end: the step that moves the mirrored bank to
its DEF place walked the top's instances while it moved one. It now moves
the blocks after the walk, and streamed T15 in 1.5 minutes.
