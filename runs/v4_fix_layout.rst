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
                              synthesis; the partitions were signed off again (SIGNOFF PASS,
                              28 checks each). Stopped in the top's detailed route after
                              pass 11, since the rounds' last global route read -155.8 ps on
                              the error lines from ``u_bank3``.
5      ``1056948``  06:50:19  The banks' dropped-beat lines pass a junction register (commit
                              ``451fb0d``). The top from synthesis; the partitions were signed
                              off again with the final bench (SIGNOFF PASS, 28 checks each).
                              The top placed at -3.3 ps, read -17.2 ps after its tree, and
                              round 1 repaired to +9.6 ps against its global route (-222.8 ps
                              before the repair); round 2's global route read -156.7 ps on
                              the parity links into ``u_bank3`` (select copy to pin), and
                              its repair +3.0 ps. Round 3 read -975.3 ps (32 capacitance
                              pins) and repaired to -206.3 ps; the last global route read
                              -858.0 ps, on parity links detoured under the banks (record
                              G2). The detailed route ran from 08:00 and was ended by the
                              machine's stop during pass 19 (606 violations after pass 18).
6      ``c744340``  15:15:39  The rounds route globally by resistance (record G2). The
                              top's stages up to the tree and both partitions' stages did
                              not run again; the route stage from its start. Rounds 1 to 3
                              read -56.3, -3.0 and -28.3 ps at their global routes (repaired
                              +20.0, +16.5 and +20.0 ps), and the last global route -1.6 ps
                              (TNS -2.5 ps, hold +5.2 ps, 55 slew pins, no overflow). The
                              detailed route from 16:53, stopped at 19:06 after pass 12
                              (1,692 violations; record G2), to give start 8's detailed
                              route the machine.
7      ``8dfbcb8``  16:20:27  Hold repair at the tree and in the rounds may use the delay
                              cells HB2xp67 to HB4xp67: start 5's last global route held 481
                              hold buffers within 15 um of the first P'/Q' pins, where its
                              detailed route stalled (185 of them from the tree, 368 of the
                              481 on ``par_p`` and ``par_q``). Built beside start 6 in a
                              copy of its build folder, from the top's clock tree: 54,568
                              cells after the tree (start 5: 57,320), setup -20.0 ps, hold
                              +0.7 ps, 125 hold buffers in that spot. Round 1 read -33.4 ps
                              at its global route, but its setup repair removed delay cells
                              from the data ports' queue inputs (hold -53.3 ps on 397
                              endpoints), and the hold repair put back 2, since one delay
                              cell took more than their setup slack: -45.1 ps after the
                              round. Stopped at 16:55; the flow returned to start 6's
                              (commit ``462011d``).
8      ``8e97915``  17:35:17  The top routes in two stages, the global route with its rounds
                              (``5_1_global_route``) and the detailed route at 14 threads
                              (``5_route``), so that a stop during the detailed route keeps
                              the rounds. Built beside start 6 in a copy of its build folder,
                              from the top's clock tree. The global route stage repeated start
                              6's rounds to the same figures (-56.3, -3.0, -28.3 and -1.6
                              ps; 59,344 cells) and was saved at 19:03; the detailed route
                              stage began then. Stopped by the machine's stop during the
                              detailed route.
9      ``d2532e3``  22:59:52  The top's rails rise through M3 straps and stack to M6 only at
                              the M6 straps; the top has no M5 straps (record G3). A fresh
                              clone whose build folder is a copy of start 8's. The
                              partitions' stages did not run again (the Makefile sent them to
                              the top's global-route stage, which failed at once; commit
                              ``6518d3e`` mends that, and their make is then a no-op); both
                              were signed off again (SIGNOFF PASS, 28 checks each). The top
                              from synthesis (its settings changed): placed at -4.9 ps, -14.1
                              ps after its tree (56,267 cells); rounds 1 to 3 read -26.8,
                              -15.1 and -7.7 ps at their global routes (repaired +20.0, +13.3
                              and +15.1 ps), the last global route -18.0 ps (TNS -29.6 ps,
                              hold +2.7 ps, 48 slew pins, no overflow; 58,339 cells), saved
                              at 00:13:58; the detailed route from 00:14.
10     ``6aeafd3``  04:10:00  The bank row on the die's south edge and repeaters every 260 um
                              (record G4). A fresh clone whose build folder is a copy of
                              start 8's; the partitions' stages did not run. The top from
                              synthesis (its settings changed): placed at -5.5 ps, 0.0 ps after its tree; the last
                              global route -5.7 ps (TNS -6.7 ps, hold +5.1 ps, 29 slew pins,
                              no overflow; 58,238 cells), saved at 05:00; the detailed route
                              from 05:01. It fell no faster than start 6's (1,510 violations
                              after pass 13) and was stopped during pass 14 at 07:48.
11     ``5e00cc0``  14:52:57  Rows thinned over the junction, none in its lowest 12 um, and
                              the detailed route at 7 threads (record G5). A fresh clone
                              whose build folder is a copy of start 10's partitions, beside
                              a second probe. The top from synthesis (its settings changed):
                              placed at -5.7 ps, -513.6 ps after its tree on a scan lockup
                              path that the rounds buffered; the last global route -43.2 ps
                              (TNS -73.4 ps, hold +3.5 ps, 3 slew pins, no overflow; 57,462
                              cells), saved at 15:36; the detailed route from 15:45 to
                              16:35, 1 violation after 32 passes. ``make signoff`` in the
                              same clone from 17:00 (below).
12     ``5f7c0d3``  18:02:53  Clock gates at setup misses swapped to SLVT, hold margin 20 ps,
                              from start 11's route stage in a copy of its build folder. The
                              change's routing stalled at 672 violations; stopped (below).
13     ``72e91b6``  19:18:39  The gate swap with the 5 ps hold margin, hold swaps in place up
                              to 12 ps, and the clock drivers of late registers at ports
                              swapped to SLVT in the mending stage, from the same folder (a
                              start at ``9059a44`` from 19:12:21 was stopped for this). The
                              change's last setup swaps undid hold (-4.3 ps); stopped.
14     ``b21d252``  19:27:42  The last setup swaps repair only negative slack, hold buffers to
                              8 ps. The mending stage's routing stopped on a pin without
                              access point, and its retry routed the whole top again; stopped
                              at 20:10 (below).
15     ``865819c``  23:13:42  On a new machine with an empty build folder (from 22:22:33 at
                              ``11cc725``; restarted at 23:12 and 23:13, before the top's
                              global route, for the routing retry of record D1 and the hold
                              swaps in the mending stage). Every level from synthesis; the
                              top's stages match start 11's figures through the detailed
                              route. Signed off at every level (below).
16     ``fd2e66c``  02:26:52  Port skew swaps both ways in the mending stage. The top's
                              mending, finish, GDS, hand-off and sign-off on start 15's
                              change (below).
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

The top in start 4
------------------

===================  ========  ==================================================
Stage                End       Result
===================  ========  ==================================================
synthesis            04:25:06
place                04:38:33  setup -3.8 ps, hold +22.1 ps, 47,702 cells
cts                  04:45:30  setup -63.9 ps, 57,423 cells (6,251 hold buffers)
route, round 1       04:57     global route -191.5 ps (TNS -8,742.5 ps, 926 slew
                               pins), repaired -22.2 ps
route, round 2       05:08     global route -147.7 ps, repaired -50.9 ps
route, round 3       05:16     global route -119.3 ps, repaired -57.7 ps
route, last global   05:24     -155.8 ps, TNS -1,099.1 ps, hold -9.8 ps, 22 slew
                               pins; no overflow in any round
===================  ========  ==================================================

Each global route took 8 to 12 minutes. As in run V3 the rounds do not
converge in worst slack: each repair meets its own figure within -58 ps,
and the next global route reads the far paths worse. The last global
route's worst paths run from ``u_bank3``'s error outputs (``er_valid``
473 ps after the bank's clock pin, by its view) to the error collector's
held entry of the bank source beside the scoreboard (``u_errors.held_entry[4]``),
-155.8 ps. These lines end in a top register, as the budgets require, but
the bank's own output time and about 380 um of wire exceed the 500 ps
output budget's share in this placement. They take a register at the
junction from start 5 on (commit ``451fb0d``).

The detailed route (32 passes at most, 10 threads) began at about 05:25.
Violations after each pass, against probe J1's route of run V3's tree at
the same settings:

======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
Pass    0       1       2       3      4      5      6      7      8      9      10     11
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
V4      49,851  19,731  18,611  6,962  3,918  2,744  2,241  1,884  1,548  1,259  720    498
J1      48,072  20,083  17,649  6,961  4,295  3,113  2,242  1,839  1,549  1,369  703    523
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

A pass takes about 6 minutes. Start 4 was stopped after pass 11, so the
change, mending, finish, GDS, the hand-off set, the top's sign-off, flat
timing and the top-level project scripts did not run on it.

Both partitions were signed off again at commit ``21c805a``, with the
bench runs of record M1, in a copy of start 6's build folder: SIGNOFF PASS,
28 checks each, with the same slacks; the bank's power by the bench's
activity is 83.4 mW (82.7 mW with the bench before M1), the scoreboard's
9.9 mW.

Start 5's detailed route, on the last global route of the rounds above,
held about 550 violations from pass 14, most of them at x = 240 to 250 um
under the notch's south edge, where the first P'/Q' pins stand east of the
crossing strip (167 of 560 after pass 16), and at the strip's east edge
further south:

======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====
Pass    0       2       4       6      8      10     12     14     16     17     18
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====
V4 s5   50,938  19,788  5,070   2,860  2,317  1,233  832    571    560    1,317  606
======  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====

Passes 16 to 18 took 23, 4 and 28 minutes.

Mutants
-------

The sign-off command's mutants check on the fixed RTL (the partitions in
start 4, the top on commit ``403009b`` with ``--only
lock,design,bench,mutants,coverage``): bank 28 of 30 and 17 of 20 in
control, scoreboard 28 and 17, top 30 and 19. Three mutants of the new
logic survived the first benches and now fail them. The update credit
return's ``owed`` bit 0 inverted (the link keeps four credits) fails
``+test=rate``, once the partition benches list it. The FETCH count of one
entry held at 0 (entries 35 and 8), in the design before commit
``269d36f``, failed the stray sweep over every entry number. A store slot
of that count's queue reloading while the store is full failed the ``full``
run's full parity queue, with random values on every idle link input.

The top's one surviving control mutant (bank 0, group 0's SRAM read enable
held at 1) changes no port: the read data is used only in the cycle after a
read that the design makes anyway at the same address (the GF input after
a parity read, the fold write after a fold read), a read changes no memory,
and so memory contents and every output stay the same in function mode.
No test can catch it, and none was added.

Start 11 to sign-off
--------------------

``make signoff`` ran in start 11's clone at commit ``5e00cc0`` from
17:00:20, on the route stage's database of record G5. The partitions'
stages did not run again. Stage by stage (from ``build/signoff_all``):

==========================  ========  ===========================================================
Step                        End       Result
==========================  ========  ===========================================================
change (``6_eco_cells``)    17:07     the route's extraction read setup -13.1 ps, hold -13.4 ps;
                                      333 cells swapped in place, 15 resized, setup -13.2 ps
                                      (``RSZ-0062``), hold +3.9 ps
change's routing            17:19     243 nets, 0 violations
mending, finish, GDS        17:40     finish: setup -13.2 ps at SS, hold -8.5 ps at FF, 57,572
                                      cells
partition sign-off          17:56     SIGNOFF PASS, 28 checks each
top sign-off                18:43     SIGNOFF FAIL, 27 passed; failed: slack, clocks, record
project's scripts           18:57     16 passed, 3 failed: the top's sign-off, the bank's
                                      utilization (53.26%), flat timing
==========================  ========  ===========================================================

The top's sign-off failed on three checks::

    fail setup/func/SS: -0.013215 ns (at least 0), u_data_old.checked_valid_reg/QN
      to u_data_new.u_queue.u_head_gate.u_icg/ENA; 1 of 24379 endpoints miss
    fail hold/func/FF: -0.003482 ns (at least 0), dat_old_data[170] to
      u_data_old.u_queue.gen_store[0].slot_data[170]_reg/D; 4 of 24379 endpoints miss
    fail port_skew/func/SS/clk: 0.043329 ns (at most 0.04165),
      u_parity.u_stale.slot_key[0][3]_reg/CLK at 0.4814, mean 0.4381;
      11 of 6664 port registers over
    fail cell_area_um2: 9203.1, recorded as 10021 (within 200)

The record check compares the figures with those recorded for the previous
RTL (power, setup slack and wire length fail too) and is renewed with
``--record`` once the other checks pass. Routing (0 violations), DRC, LVS,
IR drop (0.92% VDD, 1.11% VSS), clock-pin slew (25.8 ps at TT), power
(412.1 mW in all, the top's own 68.4 mW after the four banks at 83.44 mW
and the scoreboard at 9.9 mW) and the other checks passed. Flat timing
read the same setup and hold misses (hold -3.5 ps at FF on 4 endpoints,
shift mode passing). Scan shift through every chain, the reset X checks,
the SLVT share (1.8% of 173,463 cells) and the channel width passed: 11.0
um in the three channels, 2.0 um under ``u_bank0`` and the scoreboard.

The setup miss ends at an RVT clock gate (``ICGx1_ASAP7_75t_R``, the
cell that the RTL's gate wrapper instantiates), whose enable setup at SS
is about 20 ps longer than that of its SLVT flavour; the change swapped
only the data path. The hold misses are data pins into the data queues'
slots, which the change read at +3.9 ps with its 5 ps margin. The port
skew is set by the clock tree: the stale queue's key registers in the
parity port are clocked 43.3 ps after the mean of the port registers.

Start 12, in a copy of start 11's build folder at commit ``5f7c0d3``,
repeated the change with clock gates at setup misses swapped to SLVT in
place and a 20 ps hold margin. The gate swap took the change's setup to
0.0 ps. The margin swapped 3,518 cells in place and changed 16,828 nets
(hold +10.2 ps by the change's figures, ``RSZ-0064``), and their routing
went from 31,368 violations after pass 0 to 697 after pass 5 and 672
after pass 32, spread over the die (488 on M2, 304 shorts). It was
stopped in the mending stage. Start 13 (commit ``72e91b6``) keeps the gate
swap with the 5 ps margin for buffers, swaps cells in place for hold up to
12 ps, and swaps the clock drivers of the registers at ports that are
clocked more than 38.65 ps after the mean for SLVT in the mending stage.
On start 11's final database that step reads the 6,664 registers at ports
and the mean over 10,503 registers (438.0 ps) that the sign-off reports,
and names 4 leaf buffers for 12 late registers. Start 13's change swapped
2,153 cells to RVT for hold, but its last step, setup swaps with the 25 ps
margin, took 103 cells back to SLVT on the paths that the hold swaps had
left under that margin, and hold fell to -4.3 ps by the change's own
figures. It was stopped in the change's routing. Start 14 (commit
``b21d252``) repairs only negative setup slack in that step and buffers
hold to 8 ps.

Start 14's change read setup 0.0 ps (a lockup latch that borrows) and
hold +8.0 ps by its own figures, with 2,170 cells swapped in place, 15
resized and 441 nets changed, and the change's routing ended with 0
violations at 19:46. The mending stage then routed 209 new nets and 4
clock nets. Its first attempt stood at 124 violations after pass 1 and
stopped in pass 2::

    [ERROR DRT-1231] Pin u_arbiter.dl_data\[146\]_reg/SI does not have access point

The stage's retry routed that cell's nets again, but its detailed route
began from 31,739 violations after pass 0, as many as a route of the whole
top, so the failed attempt had left the other nets without their wires. It
was stopped at 20:10, and start 14 has no final database.

The change's routed database (``6_eco_routed.odb``) was extracted with the
flow's rules and timed in one session a corner, as the sign-off does, with
the project's own STA (not the sign-off command):

==========  ==============  ==============  ====================================
Corner      Setup WNS       Hold WNS        Worst hold endpoint
==========  ==============  ==============  ====================================
SS          +3.8 ps         +5.8 ps         ``u_data_new.u_queue.gen_store[0].slot_data[104]_reg``
FF          +104.6 ps       +2.5 ps         ``u_data_old.u_queue.gen_store[0].slot_data[140]_reg``
==========  ==============  ==============  ====================================

The worst setup path at SS ends at the RVT clock gate ``u_data_new.u_checked_gate.u_icg``
(+3.8 ps) and the swapped head gate reads +4.1 ps. The mending stage's port
skew step on the same database found the 6,664 registers at ports, a mean
of 437.6 ps over 10,503 registers and 12 registers later than 476.2 ps at
SS, so the skew miss remains until that step runs.


Starts 15 and 16
----------------

Start 15 built every level again from an empty build folder on a new
machine (``make signoff`` by ``scripts/signoff_all.sh``, in a clone at
commit ``865819c``). Both partitions give SIGNOFF PASS again with 28
checks each. The top's stages repeat start 11's figures: the last global
route reads -43.2 ps (TNS -73.4 ps, hold +3.5 ps, no overflow), and the
detailed route reads 30,535 violations after pass 0 and 1 after its last
pass (00:37, 46 min at 7 threads). The change then read as in start 14:
setup 0.0 ps, hold +8.0 ps, 2,170 cells swapped in place, 15 resized and
441 nets changed. Its routing ended with 0 violations.

The mending stage routed 209 new nets and 4 clock nets. Its first attempt
stopped on the same pin as in start 14::

    Route: 6_eco_mend, routing attempt 1, 59819 nets with wires
    [ERROR DRT-1231] Pin u_arbiter.dl_data\[146\]_reg/SI does not have access point
    Route: 6_eco_mend, attempt 1 kept the wires of all 59819 nets that held one before it
    Route: u_arbiter.dl_data\[146\]_reg/SI has no access point, its cell's nets are routed again
    Route: 6_eco_mend, routing attempt 2, 59814 nets with wires
    Route: 6_eco_mend, attempt 2 kept the wires of all 59814 nets that held one before it
    Route: 6_eco_mend, 0 violations after routing

The retry read the design again (``pin_access``, record D1). It began at
2,461 violations after pass 0 and 132 after pass 1, against the failed
attempt's 2,417 and 124, and it ended with 0 violations.

Start 15's sign-off of the top gives SIGNOFF FAIL with 28 checks passed.
Slack now passes: setup 0 ns, because a lockup latch borrows, and hold
+4.6 ps. Two checks fail:

    fail port_skew/func/SS/clk: 0.046271 ns (at most 0.04165), u_data_new.u_queue.head_data[170]_reg/CLK at 0.3914, mean 0.4377; 79 of 6664 port registers over
    fail record: cell_area_um2, power_mw, setup_slack_ns and wire_length_um of the previous RTL

The 11 late registers of start 11 are inside the window, because the
mending stage swapped their 4 leaf buffers to SLVT. But the change had
swapped the data port's head gate (``u_data_new.u_queue.u_head_gate.u_icg``)
from RVT to SLVT for setup, and this clocked the 173 head registers behind
it early. 79 of them fell outside the window, by up to 46.3 ps. Start 16
(commit ``fd2e66c``) makes the mending stage's skew step work both ways:

- the drivers of late registers at ports go one flavour faster;
- the drivers of early ones go one flavour slower;
- the registers are read again after the swaps.

On start 15's change, the stage then swapped:

- 15 of the head clock's leaf buffers from LVT to RVT;
- 3 of the 4 late leaf buffers to SLVT. The fourth had become late no
  longer, now that the mean had moved.

The hold swaps that follow changed 24 cells. The second reading found 0
registers later than 476.4 ps and 30 earlier than 399.1 ps. The guard is
3 ps; the sign-off's own bound lies at 396.05 ps. The stage's timing read
setup 0.0 ps and hold +4.4 ps.

The project's scripts ran on start 16's final databases:

- flat timing passes in both modes: func setup 0.0 ps at SS and hold
  +4.6 ps at FF; shift hold +25.3 ps at SS and +6.3 ps at FF;
- reset X passes on the RTL and on the netlists;
- the SLVT share is 1.8% (3,151 of 173,562 cells);
- channel width passes: 11.0 um, and 2.0 um plain under ``u_bank0``;
- the bank's utilization stays at 53.26%.

Start 16's sign-off of the top, with ``--record`` (build in the clone of
start 15, hand-off set of start 16): SIGNOFF PASS with 29 checks. Setup
is 0 ns, because a lockup latch borrows, and hold is +4.6 ps. The port
register skew is 39.5 ps at SS, 28.3 ps at TT and 23.5 ps at FF, with 0
of 6,664 registers over at each corner. The mean arrivals are 437.8,
329.4 and 269.6 ps. Clock-pin slew is 25.8 ps at TT, and power is
412.0 mW. The record (``runs/signoff.csv``) holds this run's figures.
CI trial of commit ``e32f2d9`` with an empty environment and HOME: 10
passed, 0 failed, 1,271 s.
