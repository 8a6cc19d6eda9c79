Runs T22 and T23: the top's reroute stage, and a change on it that keeps the wires
==================================================================================

Both runs start from run T21's first round, which routed the whole top
again after a repair against the route stage's extraction and read, by the
flow's extraction, setup -89.0 ps (TNS -1,365.5 ps), hold -4.7 ps at FF,
44 slew pins and 14 router violations (record ``t21_top_finish.rst``).

The finish in two stages
------------------------

Commit ``e48594e`` splits the top's finish:

- ``5_reroute`` (``flow/stages/reroute.tcl`` with
  ``flow/rpu_top/reroute.tcl``): extraction of the route stage's database,
  repair of slew, setup and hold against it with the changed nets
  estimated, legalization, and the whole top routed again from its
  placement. Its commands and their order are those of run T21's first
  round (commit ``b6d9c66``); only file names and the place of shared
  procedures (``flow/rpu_top/routed.tcl``) changed. It writes
  ``5_reroute.odb`` and its extraction ``5_reroute.spef``.
- ``6_final`` (``flow/stages/finish.tcl``, which now opens
  ``5_reroute.odb`` at a level that has a reroute script, and
  ``flow/rpu_top/eco.tcl``): an engineering change against the reroute's
  extraction, then fill, the final extraction and reports as before.

The partitions have no reroute script; their finish stage reads its
changed script, so both were finished again at 4 threads: ``6_final.odb``,
``.v``, ``.def`` and ``.gds`` came out equal byte for byte to the signed-off
F9 and F10 databases, and ``6_final.spef`` equal but for its date line.

Run T22 and run T23 take run T21's first-round database and extraction
(``6_eco_round1.odb`` and ``.spef``) as the reroute stage's products in a
copy of run T21's folder, because the stage's commands are those that made
them at the same thread count (12); the stage was not run again, which
would take about four hours. Its input stamp was written by make's own rule
and the database's date set after it, so that make takes the stage as
built. A machine without the build cache runs the stage.

Setup by threshold-voltage swaps in place
-----------------------------------------

Every worst path of the reroute runs on the parity links to the far banks,
whose segments extract at 1.5 times the estimate's capacitance. Each
repair that added buffers on the routed top and routed their nets again
moved the timing that it had repaired against (runs T17, T20, T21). A
threshold-voltage swap keeps the cell's footprint, pins and place, so no
wire moves and the extraction stays valid for every net. The kit's LVT,
RVT and SLVT flavours of one cell have the same size and pin shapes; the
change checks this for every swap (``same_master`` in
``flow/rpu_top/routed.tcl``) and counts a cell that took another footprint
as resized, to be legalized and routed again.

Probes on run T21's first round, without routing:

- ``repair_timing -setup -sequence vt_swap`` with a 25 ps margin: 217 cells
  swapped, setup -89.0 ps to +20.3 ps (three endpoints stay under the
  margin). The resizer's swaps call the global router, which must hold the
  routed top: without ``global_route -start_incremental`` the first swap
  stopped the session in ``GlobalRouter::addDirtyNet``. With the pin swaps
  of that repair left on, 6 cells had pins swapped, which changes their
  nets, so the change turns them off.
- Slew: the resizer's ``repair_design`` left 11 of the 44 pins, since it
  buffers a net by its own estimate of the wire; swapping each remaining
  driver to SLVT in place took 10 under the limit, and the last, a BUFx3
  that drives the input of a BUFx16f, needed a larger drive.
- Hold: of the 55 endpoints under 5 ps at FF, every one had a cell on its
  path with more than 40 ps of setup slack; swapping it to RVT in place
  raised them all. In run T23 all 56 cells so swapped are launching scan
  flops (SDFHx1, LVT to RVT), since the other cells on those paths are RVT
  already (59% of the top's cells).

Run T22: the resizer's buffers for slew and hold
------------------------------------------------

Commit ``e48594e``'s change: slew by ``repair_design`` (18 buffers in 27
nets, 14 cells resized, 11 pins left by its estimate), setup by swaps (172
cells to SLVT, +19.6 ps), hold by ``repair_timing -hold`` (56 buffers for
55 endpoints at a 5 ps margin), so 194 nets changed. Run with ``make
BLOCK=rpu_top PARTITION_BUILDS=no NUM_THREADS=10 gds`` in
``build/rpu_top_t22``.

The incremental global route of the 194 nets ended with congestion
(GRT-0115). The detailed route began at 6,082 violations (the first pass
works over the whole top, 42 minutes of processor time) and ended after 32
passes with 4, 2 h 43 min in all (10 threads), with one tile held for about 20
minutes in one thread in several passes. Extracted after routing: setup
-455.6 ps (TNS -2,590.0 ps), hold +4.4 ps, 22 slew pins. The worst path
runs into ``u_bank3/dl_data[168]`` through ``wire38048``, a BUFx16f that
the slew repair added, whose net the congested global route carried
around: 95.8 fF, 517.9 ps of wire delay and 1,558 ps of slew at its load.
This is the failure of run T21's second round again, at a smaller scale: a
new net routed over the routed top through a congested region detours.
Run T22 is not signed off.

Run T23: swaps first, buffers only for what they leave
------------------------------------------------------

Commit ``cd520a3``'s change: the driver of each pin over the slew limit is
swapped in place to SLVT, or takes the next larger drive of its family
where it is SLVT already (``mend_slew``); the resizer buffers only what that
leaves. Setup by SLVT swaps. Hold first by RVT swaps in place on each short
path, of the cell with the most setup slack where that exceeds the setup
margin by 15 ps (``swap_hold``), in both modes, and the resizer's buffers
for the rest. Run as the finish stage, with the environment that make
gives it, in ``build/rpu_top_t23`` beside run T22 (``build/t23_run.sh`` in
the build cache, 8 threads). The folder then became ``build/rpu_top``, make's
rule wrote the finish stage's input stamp (it differs from run T22's only
in ``flow/rpu_top/eco.tcl``, commit ``cd520a3``), the database's date was
set after it, and ``make gds`` ran the stream-out.

- slew: 32 drivers swapped to SLVT in place, 5 larger drives on 3 cells, 0
  pins left, no buffer;
- setup: 217 cells swapped to SLVT, +20.3 ps;
- hold: 56 cells swapped to RVT (55 in the first pass), 2 hold buffers,
  +5.0 ps;
- 302 cells swapped in place, 4 resized, 14 nets to route again; the
  incremental global route left no overflow.

The detailed route began at 6,649 violations (the first pass again works
over the whole top, 48 minutes of processor time, although 14 nets
changed) and ended with 4 after 30 passes, 2 h 28 min (8 threads), with one tile
held for 15 to 25 minutes in one thread in several passes. Extracted after
routing (``6_eco``) and again after the fill (``6_final``), by the flow at
SS and FF:

========================  =====================  =====================  =====================
Figure                    Reroute (T21 round 1)  Run T22                Run T23
========================  =====================  =====================  =====================
setup WNS, SS             -89.0 ps               -455.6 ps              +16.8 ps
setup TNS                 -1,365.5 ps            -2,590.0 ps            0
hold WNS, FF              -4.7 ps                +4.4 ps                +4.7 ps
slew pins over 320 ps     44                     22                     0
capacitance violations    0                      0                      0
nets routed again         (all)                  194                    14
router violations         14                     4                      4
standard cells            63,443                 63,517                 63,445
SLVT share                1.8%                   2.1%                   2.2%
utilization               44.4%                  44.4%                  44.4%
========================  =====================  =====================  =====================

Run T23's worst setup path runs from ``u_bank1/rl_q[17]`` through seven
repeaters, now SLVT, to ``u_egress.pqo_q[273]_reg`` (+16.8 ps); the parity
links to ``u_bank3``, the worst paths of every run since T17, stand above
it. Its four router violations are two shorts (``net31680`` with VSS on M4
at x = 242.9, y = 110.7 um; ``par_p[112]`` with ``net26808`` on M2 at x =
238.5, y = 153.4 um) and two spacing violations on M4 and M2 near x = 232
to 239 um, in the band west of the notch corner, where runs T20 and T21
left theirs too.

What the runs show
------------------

- On the routed top, a cell swapped in place for another flavour keeps
  every wire, so the extraction stays true and the repair's own figure
  holds after routing (+20.3 ps before, +16.8 ps after). Every repair that
  added buffers there moved the timing that it had repaired against.
- New nets routed over the routed top detour wherever the incremental
  global route meets congestion (run T22, as run T21's second round).
- The detailed router's first pass after any change on the routed top
  works over the whole design (6,082 and 6,649 violations after pass 0
  with 194 and 14 nets changed), and the last few violations take about
  as long as a full reroute: 2 h 43 min and 2 h 28 min, where run T21's
  full reroute took 2 h 45 min.

Probes on run T21's first round after run F17 (8 threads, one pass each)
find the cause. Routed again with nothing changed (incremental global
route, detailed route), the first pass finds only the 14 violations that
were there. With 300 RVT cells swapped to SLVT in place, written to the
database, and routed in a new session, it again finds only those 14. The
routing guides in the database stay the same through the swaps and the
incremental global route (all 65,833 nets). So the rework of runs T22 and
T23 comes from making the swaps in the session that routes; that the
router there takes the nets of the swapped cells (766 nets for 300 cells)
as changed is likely but was not measured. The change should write its database after the swaps and the
legalization, and route the changed nets and the nets of the reroute's
violations in a session of its own; that is not built yet.

A last probe rerouted the 5 nets of run T23's 4 violations on its
``6_eco.odb`` in a session of its own (8 threads): the first pass found 119
violations, the router came down to 4 after 5 passes and stopped after 11
(1,359 s) with 4 at the same places (the M4 short of ``net31680`` to VSS,
an M2 short near x = 238.5 um, an M4 spacing to VSS and the M2 spacing to
an obstruction). Those spots need their cells or pins moved, not another
routing round.
