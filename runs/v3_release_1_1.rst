Run V3: the release run of 1.1, from an empty build folder
=========================================================

Run V3 is ``make signoff`` in a fresh clone of main whose ``build/`` is a
link to a new, empty folder under ``/var/cache``. Every stage runs at its
level's own thread count (4 for each partition, 10 for the top), whatever
the caller gives.

Starts
------

The run began empty and was started again in the same folder six times,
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

Detailed route
--------------

The one detailed route of the top (32 passes at most, 10 threads) began at
06:03:29. Violations after each pass:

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

The passes took 7 to 12 minutes each, the later ones the longest, and pass
16 had begun at about 07:55. Where the violations lie was not read: the
router writes its report only at its end.

Not run yet
-----------

At the end of this record's session the detailed route was still running.
The top's change (extraction, swaps, drives and buffers), the routing of
the changed nets, the mending stage, the finish, GDS, the hand-off set, the
top's sign-off and the project's scripts on the rebuilt levels have not
run, so run V3 gives no figure for the top beyond its global route, and
release 1.1 is not marked. The run goes on by ``make signoff`` in a clone of
the same commit with ``build/`` linked to the same folder; make then starts
again at the first stage whose product is missing, the detailed route among
them if it had not ended.

From the stage times so far, a build from empty takes about 28 minutes for
the partitions, 9 minutes for the top's synthesis, floorplan and placement,
4 for its tree, 22 for the repair rounds and over 2 hours for the detailed
route, so the six hours are taken mostly by the detailed route and by the
routing of the change after it.
