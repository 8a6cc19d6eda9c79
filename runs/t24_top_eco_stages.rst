Run T24: the top's change in stages of their own, and its last violations mended
================================================================================

Run T24 starts from the same reroute database as runs T22 and T23 (run
T21's first round, record ``t22_t23_top_eco.rst``) and makes the same
change on it, but in three stages, each a session of its own (commit
``7cbbfe1``):

- ``6_eco_cells`` (``flow/stages/eco.tcl`` with ``flow/rpu_top/eco.tcl``):
  the swaps, the few resized and added cells and their legalization, as in
  run T23; the changed nets lose their wires, and the database is written
  with the list of their names (``6_eco_nets.txt``). 4 minutes.
- ``6_eco_routed`` (``flow/stages/eco_route.tcl`` with
  ``flow/rpu_top/eco_route.tcl``): the listed nets routed, 32 passes at 8
  threads, with the router's count and report of violations.
- ``6_eco`` (``flow/stages/mend.tcl`` with ``flow/rpu_top/mend.tcl``): the
  violations that the routing leaves, mended (below), the database
  extracted, and pins over the slew limit mended by swaps in place.

The finish stage (``flow/stages/finish.tcl``) opens ``6_eco.odb`` at a level
that has ``eco_route.tcl`` and then fills and reports as before. The
partitions have no such script; their finish stage reads its changed
script, so both were finished again at 4 threads: ``6_final.odb``, ``.v``
and ``.def`` equal byte for byte to the signed-off F9 and F10 products,
``.sdc`` and ``.spef`` equal but for their date lines, and ``make gds`` ran
nothing.

Run in ``build/rpu_top_t24``, a copy of run T23's folder up to the reroute
stage, with ``make BLOCK=rpu_top PARTITION_BUILDS=no NUM_THREADS=8`` for
each stage in turn; the build folder's link ``build/rpu_top`` points at it,
so the stamps are make's own.

The change and its routing
--------------------------

The change stage made the same choices as run T23: 302 cells swapped in
place, 4 resized, 2 hold buffers, 14 nets to route again.

Routed in a session of its own, the router's first pass began at 1,001
violations (run T23, routing in the session of the swaps: 6,649), and after
32 passes (68 minutes in all, against 2 h 28 min) 2 were left, both at
places where run T23 had left violations:

- ``net34176`` (a hold buffer net from ``hold34185`` at x = 218.5, y =
  171.7 um to ``hold28558`` at x = 243.9, y = 153.9 um) runs 15 um along
  an M4 track at y = 152.316 um and passes 1 nm from the M4 landing of
  the VSS via stack at the M5 strap at x = 238.6 um (M4 spacing);
- ``net28000`` (``hold28009`` at x = 230.3, y = 167.9 um, beside the
  notch's west edge, to ``hold27801`` below the corner) comes down the
  last M3 track before the notch's routing keep-out and turns onto M2 at
  its top, 13 nm from the keep-out (M2 spacing).

The stage's script says that it marks the listed nets for the incremental
global router. A probe after the run found that the global router, run in a
session of its own, reroutes none of the nets that it is given (GRT-0009,
0 nets: on run T23's database with a pin of each net taken off and put
back; on the scoreboard's database also with cells moved and moved back,
or their masters set again), so the detailed router routed the listed nets in the
guides that the database held. The change's 2 new hold buffer nets held
none, and the router left them without wire (it reported no violation for
them). The mending stage gives such nets guides (below). The script's
comments were corrected after the run, with its commands as they were; the
stage's stamp was then written by make's own rule and its database's date
set after it, so that make takes the stage as built on a machine with the
build cache.

Probes on the last violations
-----------------------------

Each in a session of its own, on run T23's ``6_eco.odb`` (4 violations) or
run T24's ``6_eco_routed.odb`` (2):

==================================================  ====================================================
Probe                                               Result
==================================================  ====================================================
every net within 3 um routed again (1,264 nets),    18,930 violations after the first pass, 6,072 after
T23                                                 the second; stopped by DRT-1231 (a pin without
                                                    access point) in the third
every net within 0.5 um (220 nets), T23             4,996, then 1,627, 1,148, 878 ... 134 after 12
                                                    passes; stopped
the 2 nets in guides one tile wider, T24            2 at the same places after 20 passes (936 s)
the same, and the 41 nets within 0.3 um, T24        691, then 97 after 13 passes; stopped
the 5 nets marked for the incremental global        the global router rerouted 0 nets; guides unchanged
router (pin taken off and put back), T23
VSS via stack taken out; net28000 in new guides     1 violation each: net28000 back on the edge's last
two columns west of the edge (M3/M5, M2/M4) or on   M3 track, M2 spacing to the keep-out at y = 159.3
M5 in its pin's column, T24                         and 160.1 um
net34176 in M6 guides above the M6 straps, T24      60 after a few passes at 4 threads; stopped
the edge's last M3 track north of the corner        9 violations after 20 passes, shorts in the columns
blocked (1 net on it), T24                          beside the edge
VSS via stack taken out; hold28009 moved below      0 after 20 passes (944 s, 7 threads)
the corner, its 2 nets in guides of one bend, T24
==================================================  ====================================================

The columns beside the notch's west edge carry the band's nets from the
parity pins on that edge southward, and near the corner every M2 to M4
track is taken: a net turned away from the edge found its way back to it,
and blocking the edge's last track moved the shorts into the next ones. A
net that need not come down past the corner leaves the crowd.

The mending stage
-----------------

``flow/rpu_top/mend.tcl`` does what the last probe did, chosen by the kind
of each violation in the report, at a fixed 7 threads:

- An M4 violation against a supply net takes out that supply's via stack
  beside it: the small via that the violation touches and every small
  shape of the net within it, at most 4 (VIA23, the M3 landing, VIA34,
  VIA45). Run T24: the VSS stack at x = 238.60, y = 152.28 um. The rail
  keeps its stacks at every other M5 strap, 4.32 um apart on either side;
  sign-off's drop analysis with it taken out reads as before (run F18: VDD
  0.89%, VSS 1.09%).
- A violation against the notch's keep-out moves the net's cell that
  stands beside the edge north of the corner to six rows below the corner,
  legalized around every other cell (which stay put), and its two nets get
  guides of one bend. Run T24: ``hold28009`` from x = 230.26, y = 167.94 to
  x = 222.64, y = 152.82 um (the legalizer found the first free sites 7.6
  um west), ``net37063`` and ``net28000`` routed again.
- Nets that hold neither wire nor guides get guides of one bend: run T24's
  2 new hold buffer nets, ``net38029`` and ``net38030``.
- After the extraction, the driver of each pin over the slew limit is
  swapped in place to its SLVT flavour of the same footprint.

Its procedure that reads the drivers of pins over the slew limit is a copy
of ``eco.tcl``'s, since the mending stage cannot source ``eco.tcl`` (which
runs the change) and ``routed.tcl``, the shared file, is an input of the
reroute stage, whose stamp a change there would renew (about four hours of
routing). The two copies are to move into one file at the next change of
the change stage.

The first try of the stage chose the via that the violation touches from
all the supply's vias, took the rail's own 225 um via and with it would
have taken out every stack along that rail (212 shapes); it was stopped
before it wrote anything. The stage now chooses among vias under 0.2 um
and stops when more than 4 shapes would come out. A second try mended
both violations (0 router violations) but read 13 pins over the slew limit
(worst 329.4 ps, the 66 pins of a link select copy driven by ``place17212``,
a BUFx5 in LVT, whose net the routing had moved), and the 2 unrouted nets
were found after it; the third try, as committed:

- router: 51 violations after the first pass, 0 after 20 passes;
- 0 nets of two or more pins without wire;
- slew: ``place17212`` swapped to SLVT in place, 0 pins over the limit;
- by the flow's extraction at SS and FF (``6_eco``): setup +10.9 ps, TNS
  0, hold +4.8 ps, 0 slew and 0 capacitance violations.

The finish stage then filled the rows and extracted again (``6_final``);
figures in record ``f18_top_signoff.rst``.
