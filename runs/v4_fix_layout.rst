Run V4: the fixed design laid out from an empty build folder
============================================================

Run V4 is ``make signoff`` in a fresh clone of main whose ``build/`` is a
link to a new, empty folder under ``/var/cache``, after the RTL and
constraint changes of commits ``616a039`` and ``01c2b11`` (design review
R17 to R20). Every level changes: the scoreboard's update queue has five
places, the top's ports carry each beat's entry count and register the
allocation link at the junction, and both partitions take a minimum input
delay of 20 ps (0 on the scoreboard's ``scan_in``). Every stage runs at its
level's own thread count (4 for each partition, 10 for the top).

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
                              were signed off again.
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
