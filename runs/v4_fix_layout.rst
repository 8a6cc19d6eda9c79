Run V4: the fixed design laid out from an empty build folder
============================================================

Run V4 is ``make signoff`` in a fresh clone of main whose ``build/`` is a
link to a new, empty folder under ``/var/cache``, after the RTL and
constraint changes of design review R17 to R20 (commits ``616a039`` and
``269d36f``). Every level changes: the scoreboard's update queue has five
places, the top's ports mark queued beats whose entry is restarted and
register the allocation link at the junction, and both partitions take a
minimum input delay of 20 ps (0 on the scoreboard's ``scan_in``). Every
stage runs at its level's own thread count (4 for each partition, 10 for
the top).

Starts
------

=====  ===========  ========  =================================================================
Start  Commit       Time      What stopped it, and what make ran again
=====  ===========  ========  =================================================================
0      ``616a039``  02:30:19  From empty. Both partitions built side by side to GDS in 32 min
                              17 s; the top from 03:02:36. After the top's clock tree, setup
                              read -140.4 ps (TNS -2,181.6 ps) at the data ports' count bit,
                              from ``dat_new_entry`` through the 64-entry count select to the
                              queue slot placed under ``u_bank0``
                              (``u_data_new.u_queue.gen_store[2].slot_data[260]``). Stopped in
                              the top's route stage.
1, 2   ``01c2b11``  03:24:39  The counts move through one-bit queues of their own (commit
                              ``01c2b11``). The top from synthesis. Both starts were stopped
                              within a minute: the first because processes of its partition
                              sign-off were ended by mistake together with start 0's, the
                              second to give the partition benches the new tests.
3      ``a5c37e4``  03:25:51  The partition benches list the new tests. The top from
                              synthesis; the partitions' stages did not run again, and both
                              were signed off again (scoreboard SIGNOFF PASS; bank SIGNOFF
                              FAIL in record only, its wire 3.2% over the recorded figure,
                              then SIGNOFF PASS with ``--record``). The top placed at
                              -6.4 ps, but the count bit's select, now ending in a one-bit
                              queue, read -65.7 ps by round 2's global route, its capture
                              clock 83 ps early. Stopped in round 3.
4      ``c52b7e0``  04:24:03  Queued beats are marked when their entry is restarted, from
                              registered values only (commit ``269d36f``). The top from
                              synthesis; the partitions were signed off again.
=====  ===========  ========  =================================================================

Partitions
----------

Each stage's end, from its log (start 0):

==================  ========  =========  ========  ========  ========  ========  ========
Level               synth     floorplan  place     cts       route     finish    GDS
==================  ========  =========  ========  ========  ========  ========  ========
rpu_bank            02:30:34  02:30:43   02:32:06  02:32:57  02:47:30  02:58:58  03:01:11
rpu_scoreboard      02:30:57  02:31:05   02:32:09  02:32:58  02:46:28  03:00:33  03:02:36
==================  ========  =========  ========  ========  ========  ========  ========

The flow's own figures after the finish:

==================  ============  ==========  ===========  ============
Level               Setup WNS     Hold WNS    Cells        Utilization
==================  ============  ==========  ===========  ============
rpu_bank            +0.5 ps       +6.1 ps     24,184       53.3%
rpu_scoreboard      +1.8 ps       +5.6 ps     19,155       51.9%
==================  ============  ==========  ===========  ============

The bank's utilization by the project's script is 53.26% against the
target of 53% within one point at or below (the scoreboard 51.85%): the
20 ps minimum input delay took 3,239 hold buffers at the bank's clock
tree, and the core is sized for run F9's growth. It is listed in
``signoff/pending``. Scan shift through every chain passes at both
partitions (8 chains each).

Top global route
----------------

In start 3 each global route of the whole top took about 20 minutes (round
1: 23 min 01 s), against about 5 in run V3, because it ran its extra
iterations against overflow, and the first round read -1,040.7 ps before
its repair (parity link into ``u_bank3`` through a 98 fF detour). A probe
routed start 3's tree once without extra iterations (layer adjustment 0.08,
as the stage): 67,260 overflows (M2 23,915, M4 31,792, M6 9,014), of which
50,253 lie in cells of no capacity inside ``u_bank2`` and ``u_bank3`` just
below their top edges (y 70 to 86 um, x 160 to 340 um) and most of the
rest in the rows just above them. Of the 404 nets named there, 256 are
``dl_data`` nets that reach both ``u_bank2`` and ``u_bank3`` from one
wire buffer west of ``u_bank2``. Run V3's overflow at the same point was
not measured, so whether the fixes or the placement caused it is not
known.
