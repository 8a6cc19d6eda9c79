Run V3: the release run of 1.1, from an empty build folder
=========================================================

Run V3 is ``make signoff`` in a fresh clone of main whose ``build/`` is a
link to a new, empty folder under ``/var/cache``. Every stage runs at its
level's own thread count (4 for each partition, 10 for the top), whatever
the caller gives.

Starts
------

The run began empty and was started again in the same folder eight times,
each time at a newer commit, after a finding that changed the flow or the
top's placement. make then ran only the stages whose inputs had changed;
no product in the folder was made or stamped by hand.

=====  ===========  ========  =================================================================
Start  Commit       Time      What stopped it, and what make ran again
=====  ===========  ========  =================================================================
0      ``8ffbdcd``  03:14:28  The scoreboard's make built the bank's synthesis and floorplan
                              while the bank's own make did (review case R23). Stopped during
                              the partitions' finish, and the folder was emptied.
1      ``11f1107``  03:44:34  From empty. Partitions built side by side, 27 min 50 s to both
                              GDS; the top from 04:12:24. The heads held by the data pins
                              (run P10's boxes) read -49.0 ps on the data pins after placement.
2      ``5e0678f``  04:31:34  The top from synthesis (its settings changed). Run P11's boxes;
                              the route stage's repair rounds stopped at -42.2 ps on the new
                              data queue's head paths.
3      ``1888e6f``  05:03:01  The top from synthesis. Run P12's box; 29.8 um plain under the
                              scoreboard after placement.
4      ``dc37b41``  05:10:54  The top from synthesis. Run P13's boxes; 21.7 and 13.9 um plain.
5      ``81835a8``  05:21:22  The placement stage changed, so every level's placement ran
                              again; the partitions' came out equal, and their later stages
                              did not run. Stopped before the top's placement ended, after
                              probe P14 read 13.8 um plain.
6      ``0d0afbc``  05:31:35  Every level's placement again (equal at the partitions); the top
                              from placement at 05:32:41. This start's top is run P15's.
                              Ended by the session's stop during the detailed route's pass 16.
7      ``2e12241``  09:00:58  Only records changed since start 6. make started the top's route
                              stage again (its product was missing); the partitions were signed
                              off again. Ended by the session's stop during pass 25.
8      ``cb1c459``  18:30:38  The route stage's repair rounds buffer wires over 200 um with
                              20% slew margin (record J1). make ran the top's route stage
                              again from V3's tree; the partitions were signed off again.
=====  ===========  ========  =================================================================

Stage times
-----------

Start 1 built the partitions, and the later starts kept them (their
placement ran again in starts 5 and 6 and came out equal, so no later
stage of theirs ran). Each stage's end, from its log:

==================  ========  =========  ========  ========  ========  ========  ========
Level               synth     floorplan  cts       route     finish    views     GDS
==================  ========  =========  ========  ========  ========  ========  ========
rpu_bank            03:44:47  03:44:54   03:46:50  03:57:25  04:07:25  04:09:11  04:09:15
rpu_scoreboard      03:45:05  03:45:12   03:46:50  03:58:05  04:10:52  04:12:20  04:12:24
==================  ========  =========  ========  ========  ========  ========  ========

Both partitions took 27 min 50 s from an empty folder to their GDS, side by
side. Each view corner takes about 35 s as a table over seven transitions.

Both partitions gave SIGNOFF PASS in the sign-off command, run in the
background while the top was built (28 checks each; frozen, antenna,
rebuilt, levels, goals and faults not applicable), with the figures of runs
F9 and F10: bank setup +4.0 ps and hold +6.0 ps, 81.6 mW; scoreboard setup
+11.7 ps and hold +2.4 ps, 9.9 mW.

The top in start 6:

===================  ========  ============================================
Stage                Start     Result
===================  ========  ============================================
place                05:32:41  setup -6.9 ps, hold +19.9 ps, 47,098 cells
cts                  05:37:34  56,764 cells (3,571 tree, 6,082 hold)
route, round 1       05:41     global route -148.4 ps, repaired -36.0 ps;
                               4,070 repair buffers, 885 hold buffers
route, round 2       05:46:54  global route -99.5 ps, repaired -46.1 ps;
                               20 and 503
route, round 3       05:53:13  global route -129.8 ps, repaired -47.9 ps;
                               18 and 49
route, last global   05:58:06  -54.9 ps, TNS -540.9 ps, hold -3.7 ps, 73
route                          slew pins; no overflow in any round
detailed route       06:03:29
===================  ========  ============================================

Each global route of the whole top took about 5 minutes. The rounds did not
converge in worst slack: each repair met its own figure within -48 ps, and
the next global route, which routes every net again, read the far paths
worse. In round 3 the worst paths ran from ``u_bank3``'s error outputs
(``er_valid``, 485 ps from the clock inside the bank) to the error
collector beside the scoreboard, about 380 um, through SLVT cells and a
detoured wire of 34.5 fF. The last global route's worst are the parity
links into ``u_bank3`` (-54.9 ps from a select copy) and paths out of
``u_bank3`` (-33.2 ps).

In start 7 the partitions were signed off again at ``2e12241``: SIGNOFF
PASS, 28 checks each, with the same figures. The route stage ran again
from the same tree and gave every round's figure above to the tenth of a
picosecond (the last global route -54.9 ps, TNS -540.9 ps, hold -3.7 ps, 73
slew pins), as a pinned thread count should.

The channel script (``scripts/channel_width.tcl``) on the route stage's
global-routed database of start 7 (``5_1_global_route.odb``, 62,372 top
cells; the detailed route moves no cell): plain 2.0 um under ``u_bank0``
and under the scoreboard, 0.0 um between ``u_bank2`` and ``u_bank0``, and
11.0 um in each of the three 11 um channels (``u_bank1``-``u_bank2``,
``u_bank2``-``u_bank3``, scoreboard-``u_bank0``); every gap passes the
12 um limit. This is not the final database's figure, which the project's
scripts read after the change.

Detailed route
--------------

The one detailed route of the top (32 passes at most, 10 threads) began at
06:03:29 in start 6 and at about 09:24 in start 7. Violations after each
pass (start 6 to pass 15; start 7 gave the same counts to pass 15, up to
10 apart in the router's end-of-pass recount):

=====  ======  ======  ======  ======  ======  ======  ======  ======
Pass   0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
       48,292  25,833  24,149  11,481  7,850   6,073   4,934   4,320
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  ======  ======  ======  ======  ======  ======  ======
Pass   8       9       10      11      12      13      14      15
=====  ======  ======  ======  ======  ======  ======  ======  ======
       3,663   3,229   1,927   1,378   963     726     608     530
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
Pass   16      17      18      19      20      21      22      23      24
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
       503     504     359     330     294     286     283     283     274
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

In start 7 passes 11 to 15 took 7 to 12 minutes each, passes 16 to 22 took
9 to 22 minutes, pass 23 took 1 h 15 min (2 h 12 min of processor time,
so mostly on one thread, on a few tiles) and ended at the same 283, and
pass 24 16 minutes. From pass 21 on the route does not converge: about 280
violations stay. Where they lie was not read, because the router wrote its
report only at its end; the route stage now writes it every four passes
(commit ``4d087e4``), so that the next start shows them by pass 4, 8, 12
and so on.

Twenty-four passes took about 5 hours, so the detailed route alone does
not leave the rest of the top (change, its routing, mending, finish, GDS,
hand-off, sign-off, about 3 hours by the earlier runs) room within the
eight hours that any run may last on this machine. The route's
stall is the cause to remove next: its report places the violations, and
the placement or rows there get the fix, judged again at global route.

Start 8: the rounds at 200 um
-----------------------------

Probe J1 (record ``j1_top_junction.rst``) found every violation of the
stalled route in the junction under the notch corner, where the rounds'
buffering of every wire over 120 um had put about 860 more large buffers
into the rows beside the crossing strip. Commit ``cb1c459`` has the rounds
buffer wires over 200 um with 20% slew margin. make ran the top's route
stage again from the tree of start 6 at 18:30:40; the partitions were
signed off again (SIGNOFF PASS, 28 checks each, the same figures).

===================  ========  ============================================
Stage                End       Result
===================  ========  ============================================
route, round 1       18:42     global route -148.4 ps (as before), repaired
                               -30.5 ps; 1,232 slew and wire buffers (V3
                               before: about 4,070), 489 hold buffers
route, round 2       18:48     global route -136.2 ps, repaired -32.2 ps;
                               209 and 205
route, round 3       18:53     global route -73.7 ps, repaired -21.7 ps;
                               93 and 93
last global route    18:53:35  -62.0 ps, TNS -576.3 ps, hold -0.1 ps, 58
                               slew pins, no overflow (probe J1's figures
                               exactly)
===================  ========  ============================================

The channel script on this global-routed database: every gap passes, 2.0
um under ``u_bank0``, 4.0 um under the scoreboard, 11.0 um in the three 11
um channels, 59,268 top cells (start 7: 62,372).

The detailed route began at about 18:54. Violations after each pass (the
router's end-of-pass count), against start 7:

=======  ======  ======  ======  ======  ======  ======  ======  ======
Pass     0       1       2       3       4       5       6       7
=======  ======  ======  ======  ======  ======  ======  ======  ======
Start 7  54,780  26,411  24,534  11,526  7,866   6,083   4,934   4,332
Start 8  48,783  20,415  18,798  7,253   4,544   3,456   2,642   2,318
=======  ======  ======  ======  ======  ======  ======  ======  ======

=======  ======  ======  ======  ======  ======  ======  ======  ======
Pass     8       9       10      11      12      13      14      15
=======  ======  ======  ======  ======  ======  ======  ======  ======
Start 7  3,665   3,229   1,937   1,399   963     726     613     533
Start 8  2,148   1,491   896     612     473     365     334     283
=======  ======  ======  ======  ======  ======  ======  ======  ======

Start 7's counts are those of its log (probe J1's repeat of its route gave
the same to pass 12). Passes 16 and 17 of start 8 read 265 and 276 (start
7: 503 and 504). After pass
17 (about 20:38) the route of start 8 was still running, with most of its
violations at the notch corner and at the crossing strip's edges (pass 12
report: 110 at x 220 to 240, y 140 to 160 um). Whether it converges, and
in what time, is not known at this record.

Not run yet
-----------

At the time of this record the detailed route of start 8 was running.
The top's change (extraction, swaps, drives and buffers), the routing of
the changed nets, the mending stage, the finish, GDS, the hand-off set, the
top's sign-off and the project's scripts on the rebuilt levels have not
run, so run V3 gives no figure for the top beyond its global route, and
release 1.1 is not marked. The run goes on by ``make signoff`` in a clone of
main with ``build/`` linked to the same folder; make then starts again at
the first stage whose inputs changed or whose product is missing. A stop
during the route stage loses the stage: it runs again in full (rounds and
detailed route), since a second routing session on a routed database
restarts the router's schedule (probe J1).

From the stage times so far, a build from empty takes about 28 minutes for
the partitions, 9 minutes for the top's synthesis, floorplan and placement,
4 for its tree, 23 for the repair rounds and then the detailed route, whose
time at the new setting is not known until it ends; with start 7's 5 hours
it did not fit within six hours.
