Modra-RPU design review
=======================

Before design work the plan was reviewed by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show. A
second reading of the plan found six more cases, R11 to R16, and a reading of
the built design four more, R17 to R20. Every case below
held for the plan as it then stood, and the fix now stands in Modra-RPU plan
and Modra-RPU interface.

Every bench run in the last column passes in the sign-off command's
``bench`` check (run V4 at the partitions, and the landing checks at the
top; runs F21 and V2 passed the bench of their time at the top),
and both Murphi models pass with each counterexample failing
(``make model``). The plain strip of R7 measured 33.6 um on the top of runs
T23 to T26; the rebuilt top's placement regions leave at most 4.0 um after
placement (run P15), and its final figure comes with run V4's final top.
The runs of R19 and R20 that need the top's layout (its timing with the
partitions' views, flat timing) have not run on the fixed design.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Updates W (stripe X), V (stripe Y) and U (stripe X) arrive in
       consecutive cycles. U reads the table before W's row is written and
       compares only with V, so U either fetches the same old parity as W,
       which loses a delta, or links behind a stale tail and W never
       completes.
     - S1 also compares with the updates in S2 and S3. The youngest match
       wins, in the order S2, S3, then the table's tail.
     - Pipeline model (``make model``). ``+test=chains`` with X, Y, X and
       X, idle, X and X, X, X at one command per cycle.
   * - R2
     - serious
     - New data leads old data by two beats. The two queue heads are for one
       bank but never form a pair, so with strict turns each port runs at
       half rate, about 30 cycles per sector. A lead of four entries does the
       same.
     - Each port sends an entry's beats in order and its entries in ALLOC
       order. When the heads differ, the stream that has forwarded fewer
       beats advances (see R15).
     - ``+test=skew`` with the old stream two beats and four sectors behind,
       each printing sector_cycles.
   * - R3
     - serious
     - The coefficient lived only in the single-port attribute SRAM, which
       S3 writes every cycle during a burst. Read at acceptance, it reached
       the bank one edge after the GF input register had loaded.
     - S3 sends slot and coefficient on the allocation link to a 16 x 8
       coefficient register file in the bank.
     - ``+test=config`` with mixed strip indices and CONFIG between updates,
       Q' checked against the reference model.
   * - R4
     - serious
     - With both ports in lock step a merged beat looks like one
       contribution, so a count of 32 stops at 16 and the slot never becomes
       ready. A repeated beat completes the count early and corrupts P' and
       Q' without a report.
     - The data link carries a kind (new, old or both). Each half-row has a
       new-seen and an old-seen bit, a slot is ready when all are set, and a
       beat whose bit is set is dropped and reported.
     - ``+test=workload`` (lock step). ``+test=errors`` with a repeated and a
       missing beat.
   * - R5
     - serious
     - FETCH went out with ALLOC. On a stripe cache hit the parity arrives
       before the data phase ends, waits at the head of the parity queue past
       8 cycles and blocks every other bank.
     - FETCH is sent only when the delta is ready and no earlier update to
       the stripe is in flight.
     - ``+test=latency`` with a zero-latency stripe cache, checking the
       bound and the order.
   * - R6
     - serious
     - The eight parity beats of one sector go back to back to one bank. The
       bank takes one beat every two cycles, so the latency grows from 7 to
       14 cycles and differs from beat to beat.
     - The stripe cache sends beats of one bank at least two cycles apart.
       Paced beats have one latency for every bank, and the one-cycle wait of
       an unpaced beat is stated.
     - ``+test=latency``, each bank alone and interleaved, failing above 8
       cycles or on any difference between banks. An unpaced case reports
       the wait.
   * - R7
     - serious
     - With two banks in the south-east arm, the quarters of the L leave gaps
       of 20 to 70 um elsewhere, and the egress spine needs 64 to 88 um for
       two banks' links and the ``pqo_`` bits.
     - ``u_bank1``, ``u_bank2`` and ``u_bank3`` form a row along the south
       arm, the junction sits at the notch corner above ``u_bank2``, and
       ``u_bank0`` and the scoreboard take the north-west arm. The ``par_``
       and ``pqo_`` pins sit beside the junction, and the band widths come
       from track demand.
     - Top trial placement and global route without overflow. The
       channel-width script: 33.6 um under ``u_bank0`` on run T26, 2.0 um
       after placement with the data queue regions (run P15); run V3's
       final database.
   * - R8
     - serious
     - Egress credits returned in the first cycle after reset arrive while
       the pipelined reset still holds the counters, and are lost. With every
       ``cpl_`` credit lost, no command is ever accepted.
     - The ``pqo_`` and ``cpl_`` counters count from the first cycle after
       ``rst_n`` rises, and a credit pulse entering a partition passes as
       many registers as the reset. Ingress credits are returned only after
       the engine's reset ends.
     - ``+test=reset`` at the minimum length with a credit pulse in the
       first cycle after reset, alone and in mid-traffic.
   * - R9
     - moderate
     - 64 entries of 16 cycles hide 853 ns only if an entry lives no longer
       than its fetch. It lives 53 cycles longer (measured), so an 850 ns
       fetch gives 16.77 cycles per sector in steady state, which a workload
       at a shorter fetch would not show.
     - The plan derives the hidden fetch from the measured lifetime and
       lists the requirements' 850 ns at 64 entries and 640 ns at 48 as
       misses. The workload runs with an 800 ns fetch and measures from the
       180th to the 880th DONE, and a second run reports the rate at 850 ns.
     - ``+test=workload`` (goal) and ``+test=workload +fetch_ns=850``, both
       printing sector_cycles; ``scripts/workload_depth.sh`` at 48 entries.
   * - R10
     - moderate
     - A bank stalls its data link when a parity read takes the SRAM, but its
       registered ports delay the stall by one or two cycles, so a beat in
       flight is lost.
     - The data link is credit based.
     - ``+test=workload`` and ``+test=random``, with parity reads and folds
       meeting in one bank.
   * - R11
     - serious
     - Entry E is the only update in flight to stripe X. Update B to X
       matches E in S1, E completes and is freed while B is in S2, and B then
       links behind E in S3. Nothing releases B, so B and every later update
       to X hang. If S3 stalls on a full table, E may already belong to
       another stripe, and B links behind that update instead.
     - Every completion clears its entry from the matches held in S1, S2 and
       S3, in stalled cycles too. A completion in the cycle of the link also
       clears the match, so B starts with no predecessor.
     - Pipeline model with S3 stalls (``make model``). ``+test=ordering``
       sweeps the second update from 12 cycles before to 12 cycles after the
       first update's last parity beat, free and with S3 stalled on
       completion credit or on a full table.
   * - R12
     - serious
     - All 64 entries are in use and commands wait. Entries F and E, in
       different banks, complete in consecutive cycles. S3 gives F to a new
       update and its attribute write delays E's DONE read. In the next
       cycle S3 gives E away and overwrites row E before that read, so DONE
       carries the new update's tag and the old requester never gets one.
     - At the fixed count the stripe match ends and the successor is
       released, but the entry returns to the allocator only after its DONE
       has been sent.
     - ``+test=ordering`` with a full table whose last two entries end one
       to three cycles apart while updates wait, and one free entry reused
       by a chain. Pipeline model.
   * - R13
     - serious
     - The plan gave ``par_`` only a spacing rule. A cache that sends beats
       4, 5, 6, 7, 0, 1, 2, 3 makes beat 7 look like the last after four
       beats. DONE then releases the next update to the stripe, which fetches
       old P and Q for beats 0 to 3 before they are written, so one update is
       lost from the parity.
     - The beats of an entry arrive in order 0 to 7, and beat 7 is the last.
       A beat out of order is dropped with the parity order error, and one
       before FETCH with the parity entry error. Entries may still be
       interleaved.
     - ``+test=errors`` with beats out of order and before FETCH. Message
       model (``make model``).
   * - R14
     - serious
     - ``rst_n`` is pulsed in mid-traffic while the DMA and the stripe cache
       keep running. Commands sent on held credits are lost, held credits
       add to the depth returned after reset and overflow a queue, the cache
       never returns its ``pqo_`` credits again, and parity fetched before
       the reset can arrive for a reused entry.
     - ``rst_n`` resets the engine and both ends of every link together. The
       neighbours drop their held credits, and the stripe cache discards
       fetches issued before the reset.
     - ``+test=reset`` in mid-traffic with credits held and parity
       outstanding, the link models reset in the same cycles.
   * - R15
     - serious
     - The old-data port runs one sector ahead, and entries are reused in an
       order such as 0, 4, 8. The heads are then old data of entry 4 and new
       data of entry 0, both in bank 0. The old-data beat wins, the new data
       waits 16 cycles and the lead grows. Heads in different banks both
       advance and the skew stays.
     - Both ports send entries in ALLOC order. When the heads differ, only
       the stream that has forwarded fewer beats advances, whatever the
       banks, until the two merge.
     - ``+test=skew`` with the old port one sector ahead and entries freed
       out of order, printing sector_cycles.
   * - R16
     - serious
     - New beat 3 of entry 5 is written alone. A repeat of it reaches the
       queue head with the valid old beat 3, the two merge into one beat of
       kind both, and the bank finds new seen already set. Dropping the beat
       loses the old data and hangs the entry. Accepting it puts the repeat
       into the delta.
     - Each port checks a beat against the next expected beat of its entry
       before the merge and drops a repeat with the data order error. Only
       beats that pass are merged, and the bank's duplicate check stays as a
       second guard.
     - ``+test=errors`` with a repeated new beat meeting a valid old beat at
       the queue heads.
   * - R17
     - moderate
     - 40 UPDATEs, each sent on the first command credit, take 47 cycles.
       The update link's credit loop is five cycles (send, link register,
       scoreboard input register, queue head, credit register) and had four
       credits, so the scoreboard could not take a command each cycle.
     - ``UPD_DEPTH`` = 5. The bank data link's loop is also five cycles,
       with five credits.
     - ``+test=rate``: 40 UPDATEs in 40 cycles with all stripes different,
       two alternating and all one, and 40 CONFIGs as the control.
   * - R18
     - serious
     - A parity beat sent before its entry's FETCH waits behind a beat held
       for a ``pqo_`` credit, and is checked only as it reaches the port
       register, after the FETCH. It is taken as the next owner's beat 0,
       that owner's P'/Q' is wrong and its valid beat 0 is dropped. A 17th
       data beat held by the merge rule, and a ninth parity beat, do the
       same to the entry's next owner.
     - Each queued beat is marked when the allocation link (data ports) or
       a FETCH (parity port's store) restarts its entry after the beat
       arrived, and a marked beat is dropped with code 2 or 4.
     - ``+test=stray``: the three cases at two beat indices each, and a
       chain in which every entry number is given again behind a stray beat
       held on each data port and fetched behind a stray parity beat, with
       the ERROR fields and the owner's P'/Q' checked; ``+test=boundary``: beats
       in the first cycle after ALLOC and FETCH still taken, also behind
       held beats and on entries given again.
   * - R19
     - moderate
     - The allocation link ran from a scoreboard register to the input
       registers of all four banks through the top's unregistered decode.
       The budgets leave the top 292 ps for such a line, and the line to
       ``u_bank3`` needs about 470 ps, so it held only while both
       partitions used less than their budgets.
     - One register for each bank at the junction, as the ready lines have.
       The bank clears the slot a cycle later, still ahead of the entry's
       first beat. The banks' dropped-beat lines to the error collector take
       a junction register too, after they read -155.8 ps from ``u_bank3``
       at the top's last global route of run V4.
     - Top timing with the partitions' views and flat timing of the new
       layout; ``+test=boundary`` for the first data beat after ALLOC.
   * - R20
     - moderate
     - The partitions' minimum input delay of 30 ps rested on the top
       registers' clock-to-output, but the scoreboard's ``scan_in`` comes
       straight from a pin, and the fastest flop that any level may hold
       (``DFFHQNx1`` in SLVT after the top's swaps) gives 21.1 ps at the
       fast corner.
     - 20 ps for every input but ``scan_en`` and the scoreboard's
       ``scan_in``, which keep 0.
     - Each partition's sign-off on its new layout (hold at the fast
       corner against these budgets).

Floorplan and clock changes at the top
--------------------------------------

The top's floorplan and clock changed after the plan: the clock enters at the
notch corner with a two-way trunk and padded branches, a 12 um strip under
the corner has no rows, the ``pqo_`` row is spread over 136 um on tracks
clear of the grid's straps, the band's top row ends at the corner, the scan
chains pass the partitions in an order fixed in the RTL, the grid was
redesigned from the current and the partitions were resized. One reader who
had no part in these changes read the requirements, the plan and the
scripts, and reported R17 to R22.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R17
     - serious
     - The committed bump map still held the 40 um grid's points after the
       grid changed: of 180 VDD points, 60 lay on VSS straps and 69 on none,
       so any drop figure from it was meaningless.
     - The map is written again from the final floorplan database after
       every grid change, and the script stops when it finds no strap to
       place on.
     - ``scripts/bump_map.tcl`` on the floorplan of run T13; ``ir`` of run
       F21 (0.89% on VDD, 1.09% on VSS).
   * - R18
     - serious
     - The farthest parity links run 288 to 356 um from the parity queue to
       ``u_bank3``'s pins, against the plan's 240 um, so the top side of the
       600 ps budget reads 554 to 615 ps by the plan's own figures before
       OCV on the clock (run T6 missed by 351 ps to ``u_bank3``).
     - The links are repaired against extraction on the routed top, and
       the parity latency keeps the plan's spare cycle (7 of 8) for a
       register stage if repair cannot close them. After run T17 showed
       the select of each link as the cause (one register drove all 512
       selects along the far bank's pins), each 32-bit slice of a link half
       takes its select from its own copy of that register (commit
       ``d3406c4``, built in run T18).
     - ``slack`` of run F21 (setup +20.3 ps at SS, the far links among the
       worst paths) and flat timing on run T26 (+6.3 ps at SS), with the
       select copies, every wire over 120 um buffered and the links
       repaired against extraction. Run V3 times the rebuilt top through
       views that take the links' pin transitions into account (run W1).
   * - R19
     - serious
     - The bump field put 16 um pads in columns 18.7 um apart every 20 um,
       about twice the density of the 40 um pitch still declared, and no
       document stated it.
     - The plan and the integration notes state the feed the top needs:
       columns an eighth of the bank pitch apart on the partitions' centre
       lines, 16 um pads every 20 um, VDD and VSS alternating, so each net
       has a pad every 40 um along a column.
     - Modra-RPU plan, Layers and power; ``ir`` of run F21.
   * - R20
     - medium
     - The column pitch was fixed at 18.684 um, an eighth of the old bank
       pitch. The resized bank's pitch is 154.66 um, so the second and third
       banks' centre lines would fall 5 to 10 um off a column.
     - The pitch comes from the placed banks (``bump_columns.tcl``), which
       now stand on the origin step one pitch apart, and the script stops
       if the pitch is not uniform.
     - Floorplan of run T13 (stopped on 154.224 and 154.656 um before the
       banks were put on one pitch); every top floorplan since, run V3's
       among them, on one 154.656 um pitch.
   * - R21
     - low
     - The row-free strip under the corner was 12.042 um wide against the
       12 um limit, because the left edge was floored and the right rounded.
     - Both ends of the strip are snapped to sites, 12.0 um apart.
     - Floorplan of run T13, and every top floorplan since, run V3's among
       them, by the same script.
   * - R22
     - low
     - The plan put the top's flip-flops before and after the partitions in
       each scan chain, while the RTL and the stitch put them only after
       ``u_bank1``.
     - The plan now gives the order that the RTL and the stitch follow.
     - Scan shift simulation of the top of run T26 with its partitions,
       through all 8 chains (run V2).

Rebuilt top and route-once flow
-------------------------------

For release 1.1 the top is rebuilt from placement: every stage runs at its
level's own thread count, the top is routed once after repair rounds
against its global route, the data ports' queues are placed by region to
fill the band under ``u_bank0``, and ``make signoff`` builds the partitions
side by side. One reader who had no part in these changes read the
requirements, the plan, the scripts and the run records, ran placement
probes at commit ``6aa996e`` and its parent, and reported R23 to R31.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R23
     - serious
     - ``make signoff`` built the bank twice at once in one folder: the
       scoreboard takes its outline from the bank's floorplan, so its make
       ran the bank's synthesis and floorplan while the bank's own make ran
       them (seen in the first start of run V3: bank synthesis at 03:14:30
       and again at 03:14:39).
     - The bank is floorplanned once before both partitions build, and the
       scoreboard's make is told not to build partitions.
     - Run V3's log: one synthesis and one floorplan of the bank.
   * - R24
     - serious
     - Moving every queue register moved the counters too, which the valid
       inputs reach through logic: the worst data port path at placement fell
       from +35.6 ps to -0.3 ps, and every cell on it was already SLVT, so
       the change's swaps could not win it back.
     - Only each queue's third slot moves under ``u_bank0``; its heads and
       other slots are held beside the data pins, so the head's load mux
       stays there, and counters, pointers and clock gates are placed
       freely.
     - Placement probe P15 (worst data port path +31.6 ps); ``slack`` of
       run V3.
   * - R25
     - moderate
     - The first region moved the plain strip instead of removing it: 4.0 um
       under ``u_bank0`` but 13.9 um under the scoreboard.
     - The second region beside the data pins reaches the decoder, each
       region's cells are spread evenly by rank and held while the
       placement is improved.
     - Channel-width script on probe P15 (2.0, 4.0 and 4.0 um) and on run
       V3's final database.
   * - R26
     - moderate
     - The mending stage stopped on any new net with more than two pins,
       and hold repair buffers lists of loads.
     - A new net gets guides of one bend from its driver to every load.
     - Run V3's mending stage.
   * - R27
     - moderate
     - The route stage extracted after saving its database, so an
       extraction fault would make make delete the one detailed route.
     - The change's stage extracts the routed top.
     - Run V3.
   * - R28
     - moderate
     - The route stage's 15 ps hold margin had no reason: in a probe it took
       2,849 hold buffers for 4,175 endpoints before the detailed route.
     - The route stage keeps the clock stage's 6 ps; the change repairs
       against the extraction.
     - Hold of run V3 and its cell count by class.
   * - R29
     - moderate
     - With the first region the links to ``u_bank0`` lost slack at
       placement (worst in 157.3 to 143.1 ps) although their wire shortened.
     - The regions as built: in probe P15 the nets on ``u_bank0``'s pins
       have 114,132 um of half-perimeter wire against the parent's 128,078
       um. Their slack at placement (+78.6 ps in, +131.5 ps out) is read
       through the views as tables, which are stricter than the parent's.
     - Placement probe P15; ``slack`` of run V3.
   * - R30
     - minor
     - The region box was a literal, checked against nothing.
     - The placement stage stops on a box over a partition.
     - ``tests/cases/place_region_on_partition.tcl`` on a top floorplan
       (stops as it must).
   * - R31
     - minor
     - A register moved to a leaf of the clock tree is clocked about 37 ps
       later, and the mending stage checks only slew after it.
     - None in the stage; the finish stage and the sign-off time hold on the
       result.
     - ``slack`` of run V3 at FF.

The error codes are listed in Modra-RPU interface, section Errors.

Checked and found sound
-----------------------

The review also worked through the SRAM capacity and row map, the shared
hold and join registers, the SRAM read and group select stage, the scoreboard
compare, the far bank's result link and egress join, the pin density of the
bank port edge and of the ``par_`` edge, the top port budgets against
registers beside the pins, and the split of the IR-drop limit, and found
each of them sound.

Runs
----

=======================================  ==================================================================
Run                                      What it exercises
=======================================  ==================================================================
``+test=workload``                       sustained rate with an 800 ns fetch, lock-step ports
``+test=workload +fetch_ns=850``         the same with an 850 ns fetch
``+test=skew``                           data streams skewed by beats and by sectors
``+test=latency``                        parity latency of every bank, paced and unpaced
``+test=chains``                         updates to one stripe, back to back and with gaps
``+test=rate``                           40 commands, each on the first command credit
``+test=stray``                          stray beats held past an ALLOC or FETCH, every entry on each port
``+test=boundary``                       first beats in the cycle after ALLOC and FETCH, also when held
``+test=full``                           every entry in use, S3 stalled, entries reused, parity queue full
``+test=config``                         CONFIG between updates, mixed strip indices
``+test=errors``                         repeated, missing and out-of-order beats, unknown opcodes
``+test=reset``                          resets of minimum length, in mid-traffic and with credits held
``+test=ordering``                       same-stripe races around a completion, DONE tags and order
``+test=random``                         random traffic against the reference model
``make model``                           message model and scoreboard pipeline model in Murphi
top trial placement and global route     routing overflow of the top
channel-width script                     plain channels between partitions
=======================================  ==================================================================
