Runs
====

Each row is one run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 25 ps setup and 8 ps hold uncertainty, from the
stage's own report. WNS, TNS and hold are in ps. Utilization counts cells,
taps and macros over the core. A dash means that the stage did not report
the figure. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - S1
     - all
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18,459 / 16,944 / 33,750
     - \-
   * - P1
     - rpu_bank
     - global placement
     - -205.9
     - -1,425.8
     - 11.8
     - \-
     - \-
     - 17,832
     - 53.9%
   * - P2
     - rpu_bank
     - global placement
     - 8.0
     - 0.0
     - 8.4
     - \-
     - \-
     - 19,546
     - 54.4%
   * - P3
     - rpu_scoreboard
     - global placement
     - 5.8
     - 0.0
     - 8.2
     - \-
     - \-
     - 17,546
     - 54.3%
   * - P4
     - rpu_top
     - global placement
     - -2.0
     - -5.4
     - 15.9
     - \-
     - \-
     - 39,282
     - 40.9%
   * - C1
     - rpu_bank
     - clock tree
     - -80.7
     - -3,140.8
     - -4.5
     - \-
     - \-
     - \-
     - \-
   * - C2
     - rpu_scoreboard
     - clock tree
     - 0.8
     - 0.0
     - 4.1
     - \-
     - \-
     - \-
     - \-
   * - F2
     - rpu_scoreboard
     - GDS, full sign-off
     - -4.2
     - -4.2
     - 2.9
     - 0
     - 0
     - \-
     - \-
   * - F1
     - rpu_bank
     - GDS, full sign-off
     - -79.3
     - \-
     - -64.3
     - 0
     - 8,808
     - 25,600
     - 60.1%
   * - C3
     - rpu_top
     - clock tree
     - -117.3
     - -1,103.0
     - 4.8
     - \-
     - \-
     - 52,468
     - 42.0%
   * - G1
     - rpu_top
     - global route, stopped
     - \-
     - \-
     - \-
     - 5,244
     - \-
     - 53,881
     - 42.0%
   * - F3
     - rpu_scoreboard
     - GDS, full sign-off, PASS
     - 9.7
     - 0.0
     - 6.5
     - 0
     - 0
     - 18,865
     - 57.8%
   * - F4
     - rpu_bank
     - GDS, full sign-off, clock slew
     - 7.9
     - 0.0
     - 2.5
     - 0
     - 0
     - 23,467
     - 58.6%
   * - F5
     - rpu_bank
     - GDS, full sign-off, PASS
     - 6.2
     - 0.0
     - 6.0
     - 0
     - 0
     - 23,391
     - 58.5%
   * - T1
     - rpu_top
     - clock tree, global route probe
     - -127.6
     - -9,387
     - -22.9
     - 8,901
     - \-
     - 47,314
     - 41.8%
   * - T2
     - rpu_top
     - clock tree
     - -141.8
     - -373.8
     - 6.0
     - \-
     - \-
     - 52,630
     - 42.0%
   * - T3
     - rpu_top
     - clock tree
     - -155.5
     - -730.5
     - 5.9
     - \-
     - \-
     - 53,272
     - 42.1%
   * - T4
     - rpu_top
     - clock tree, global route probe
     - -70.3
     - -137.1
     - 6.0
     - 6,641
     - \-
     - 50,618
     - 42.0%
   * - T5
     - rpu_top
     - clock tree
     - -4.2
     - -7.2
     - 5.4
     - 264 after 3 passes
     - \-
     - 50,218
     - 41.9%
   * - F6
     - rpu_scoreboard
     - GDS, full sign-off, PASS
     - 10.4
     - 0.0
     - 6.0
     - 0
     - 0
     - 18,964
     - 57.9%
   * - T6
     - rpu_top
     - detailed route
     - -573.8
     - -9,201.9
     - -54.1
     - 0
     - 2
     - 50,339
     - 42.0%
   * - F7
     - rpu_top
     - GDS, full sign-off, FAIL
     - -661.0
     - \-
     - -49.9
     - 0
     - 2 and 84 shorts
     - 50,339
     - 42.0%
   * - F8
     - rpu_bank
     - full sign-off of the F5 database, PASS
     - 6.2
     - 0.0
     - 5.2
     - 0
     - 0
     - 23,391
     - 58.5%

   * - F9
     - rpu_bank
     - resized, full sign-off, PASS
     - 4.0
     - 0.0
     - 6.0
     - 0
     - 0
     - \-
     - 52.9%
   * - F10
     - rpu_scoreboard
     - resized, full sign-off, PASS
     - 11.7
     - 0.0
     - 2.4
     - 0
     - 0
     - \-
     - 51.7%
   * - T8
     - rpu_top
     - clock tree, F5/F6 views
     - -22.1
     - -22.1
     - 3.6
     - \-
     - \-
     - 51,160
     - 42.0%
   * - T9
     - rpu_top
     - placement at density 0.28
     - -3.3
     - -11.2
     - 17.1
     - \-
     - \-
     - 42,041
     - 41.4%
   * - T13
     - rpu_top
     - global route, density 0.28, stopped
     - -57.1 (tree)
     - -133.8
     - 5.0
     - 4,638 (3 passes)
     - \-
     - 54,659
     - 43.2%
   * - T14
     - rpu_top
     - global route, density 0.35
     - -28.8 (tree)
     - -52.1
     - 5.4
     - 812 (3 passes)
     - \-
     - 55,802
     - 43.2%
   * - T15
     - rpu_top
     - routed, repaired against extraction, GDS
     - -1,617.9
     - -246,666.6
     - -23.4
     - 0 (7 passes)
     - 9
     - 56,574
     - 43.3%
   * - F11
     - rpu_top
     - full sign-off of T15, FAIL
     - -1,617.9
     - \-
     - -23.4
     - 0
     - 9
     - 56,574
     - 43.3%
   * - T17
     - rpu_top
     - synthesis, route, a first repair round with the whole top routed again (fourth finish attempt); stopped in the second round
     - -203.5 (extracted after the first round; -181.0 before it)
     - -22,835.2
     - -13.0
     - 0 (10 passes); 0 in the repair's global route
     - 11 after the first round (109 after the route stage)
     - 56,141 nets
     - 43.2%
   * - T18
     - rpu_top
     - synthesis to GDS with a select copy per link slice; one repair round with the whole top routed again
     - -150.0 (extracted, final; -121.8 after the route stage)
     - -4,004.4
     - -6.5
     - 0 (5 passes); 0 in the repair's global route
     - 0 (30 passes of the repair's routing)
     - 54,861
     - 43.2%
   * - F12
     - rpu_top
     - full sign-off of T18 on the hand-off set, FAIL (rtl, slack, electrical, levels)
     - -150.0
     - -4,004.4
     - -6.5
     - 0
     - 0; DRC and LVS pass
     - 54,861
     - 43.2%
   * - T19
     - rpu_top
     - synthesis to the finish's routing (189 violations after pass 14 at the session's end), egress select copies and wires over 200 um buffered
     - -137.5 (extracted after the route stage)
     - -3,685.9
     - -46.7
     - 0 (11 passes); 0 in the repair's global route
     - 171 after the route stage
     - 57,160
     - 43.5%
   * - R1
     - rpu_bank, rpu_scoreboard
     - synthesis to views again with the committed flow: every database and view equal to those of F9 and F10
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - F15
     - rpu_top
     - sign-off of T19 (finish at 32 passes) without function checks and decks, FAIL (routing, slack, clocks, electrical; goals without the bench)
     - -114.0
     - -2,206
     - -5.6
     - 0
     - 11
     - 65,256
     - 43.9%
   * - T20
     - rpu_top
     - synthesis to the route stage with estimates calibrated to extraction and no setup repair at the route stage
     - -111.3 (extracted after the route stage)
     - -2,158.7
     - -12.4
     - 0 (9 passes)
     - 91 after the route stage
     - 55,587
     - 43.5%
   * - F16
     - rpu_top
     - sign-off of T20 (finish at 32 passes) without function checks and decks, FAIL (routing, slack, electrical); hold passes at every corner
     - -132.0
     - -1,032
     - 1.2
     - 0
     - 5
     - 60,848
     - 43.7%
   * - V1
     - all
     - release run of 1.0: make signoff from a clean clone of fb82303; bank and scoreboard PASS, top OPEN (routing, lvs, slack, electrical), DRC passes; flat timing and channel width fail
     - -132.0
     - -1,032
     - 1.2
     - 0
     - 5
     - 60,848
     - 43.7%
   * - T21
     - rpu_top
     - finish on T20's route stage with estimates on the repair's nets and 120 um repeater spacing; round 1 (full reroute, 32 passes) read -89.0 ps, hold -4.7 ps, 44 slew, 14 violations; round 2 (incremental) detoured its nets around the congested corner and is the final database
     - -1,238.8 (extracted after round 2)
     - -51,343.8
     - 9.3
     - GRT-0115 in round 2
     - 17
     - 64,688
     - 44.4%
   * - T22
     - rpu_top
     - finish in two stages on T21's first round: setup by SLVT swaps in place (+19.6 ps before routing), slew and hold by the resizer's buffers (194 nets routed again over the routed top); the congested incremental route detoured a new slew buffer's net (517.9 ps of wire)
     - -455.6 (extracted after the change)
     - -2,590.0
     - 4.4
     - GRT-0115
     - 4
     - 63,517
     - 44.4%
   * - T23
     - rpu_top
     - the same change with swaps for slew (SLVT drivers, larger drives) and hold (RVT in place) before any buffer: 302 cells swapped in place, 4 resized, 2 hold buffers, 14 nets routed again; 0 slew pins
     - 16.8 (extracted after the fill)
     - 0
     - 4.7
     - 0
     - 4 (2 shorts)
     - 63,445
     - 44.4%
   * - F17
     - rpu_top
     - sign-off of T23 with every check, FAIL (drc) and OPEN (routing, lvs), all from the router's 4 violations; slack, electrical, clocks, IR, power and 21 more pass
     - 16.8
     - 0
     - 2.3
     - 0
     - 4
     - 63,445
     - 44.4%
   * - T24
     - rpu_top
     - T23's change in stages of their own: the swaps written first, the 14 changed nets routed in a session of their own (1,001 violations after the first pass, 2 after 32 passes, 68 min), then the mending stage: one VSS via stack taken out, one hold buffer moved below the notch corner, the 2 new hold buffer nets given guides (0 router violations), one slew driver swapped in place
     - 4.4 (extracted after the fill)
     - 0
     - 4.8
     - 0
     - 0
     - 63,445
     - 44.4%
   * - F18
     - rpu_top
     - sign-off of T24 with every check, FAIL: routing, DRC and LVS pass every item and fail only on their pending rows from F17; clocks fail on the port register skew at SS, 41.655 ps against 41.65 ps; slack, electrical, IR, power and 21 more pass
     - 10.9
     - 0
     - 2.3
     - 0
     - 0
     - 63,445
     - 44.4%
   * - F19
     - rpu_top
     - F18 again with the pending rows of routing, DRC and LVS removed and one for clocks added: SIGNOFF OPEN, 28 checks pass, clocks open on the port skew
     - 10.9
     - 0
     - 2.3
     - 0
     - 0
     - 63,445
     - 44.4%
   * - T25
     - rpu_top
     - T24's mending stage again, with the one register on an inner clock net moved to the nearest leaf of that net and the two clock nets routed with the rest (0 router violations after 20 passes)
     - 4.3 (extracted after the fill)
     - 0
     - 4.8
     - 0
     - 0
     - 63,445
     - 44.4%
   * - F20
     - rpu_top
     - sign-off of T25 with every check, FAIL only on the clocks row that nothing failed under: port skew 28.2 ps at SS (F18: 41.655 ps); 28 checks pass
     - 11.0
     - 0
     - 2.3
     - 0
     - 0
     - 63,445
     - 44.4%
   * - T26
     - rpu_top
     - T25 with margins into the partitions' input pins by swaps in place (785 cells to SLVT at 80 ps, 119 to RVT at 12 ps); flat timing passes in both modes (setup +6.3 ps SS, hold +2.3 ps FF)
     - 4.3 (extracted after the fill)
     - 0
     - 4.8
     - 0
     - 0
     - 63,445
     - 44.4%
   * - F21
     - rpu_top
     - sign-off of T26 with every check, no clocks row: SIGNOFF PASS, 29 checks
     - 20.3
     - 0
     - 2.3
     - 0
     - 0
     - 63,445
     - 44.4%
   * - V2
     - all
     - make signoff from a clean clone of eab8692: rpu_scoreboard, rpu_bank and rpu_top SIGNOFF PASS; own scripts pass but channel width (33.6 um); 3,624 s
     - 20.3
     - 0
     - 2.3
     - 0
     - 0
     - 63,445
     - 44.4%
   * - N1
     - rpu_top
     - cell count by class of run T24's stages: 11,419 hold buffers (6,816 on input port paths), 14,526 placement repair (8,160 from the timing-driven placer), 3,506 clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - 63,445
     - \-
   * - W1
     - partitions
     - views as tables over the pin's transition with the partitions' derates: the top through them within 1.4 ps of flat timing at every partition (24.5 to 55.1 ps before), on run T26
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - P5 to P15
     - rpu_top
     - placement regions for the data queues; P15 (third slots under u_bank0, heads and other slots beside the data pins, spread by rank and held while the placement is improved) passes every gap at placement (2.0, 4.0, 4.0 um), data port paths +31.6 ps
     - -6.9
     - -36.2
     - 19.9
     - \-
     - \-
     - 47,098
     - 42.8%
   * - V3
     - every level
     - release run from an empty build folder: partitions to GDS in 27 min 50 s side by side, SIGNOFF PASS each (F9, F10 figures); top's last global route -54.9 ps (hold -3.7 ps), no overflow, every gap passes on it (2.0 um under u_bank0); detailed route stalls at about 280 violations from pass 21 (274 after pass 24, about 5 h); not finished
     - -54.9
     - -540.9
     - -3.7
     - 0
     - 274 (pass 24)
     - \-
     - \-
   * - J1
     - rpu_top
     - probes on V3's tree: the detailed route's violations all lie in the junction under the notch corner, where the rounds' wire-length buffers (120 um) crowd the rows; region adjustment of M2 overflows (853); a second route session restarts its schedule; rounds at 200 um: 382 violations after pass 12 against 963; taken with 20% slew margin: last global route -62.0 ps, 58 slew pins
     - -62.0
     - -576.3
     - -0.1
     - 0
     - 382 (pass 12, 200 um)
     - \-
     - \-
   * - V4
     - rpu_bank
     - sign-off (SIGNOFF PASS, 28 checks) on the fixed design's layout; utilization 53.26% against 53% (pending)
     - +0.5
     - 0.0
     - +6.1
     - 0
     - 0
     - 24,184
     - 53.3%
   * - V4
     - rpu_scoreboard
     - sign-off (SIGNOFF PASS, 28 checks) on the fixed design's layout
     - +1.8
     - 0.0
     - +3.9
     - 0
     - 0
     - 19,155
     - 51.9%
   * - V4
     - rpu_top
     - detailed route (start 6, stopped after pass 12); last global route of the rounds by resistance (record G2)
     - -1.6
     - -2.5
     - +5.2
     - 0
     - 1,692 (pass 12)
     - 59,344
     - 44.0%
   * - G2
     - rpu_top
     - probes on V4 start 5's tree: global routes by resistance (``-resistance_aware``), two rounds; the stage's rounds had detoured the parity links on M2 and M3 (start 5: -222.8, -156.7, -975.3, -858.0 ps)
     - -3.0
     - -6.5
     - -2.3
     - 0
     - \-
     - \-
     - \-
   * - G3
     - rpu_top
     - detailed route (V4 start 9, stopped during pass 11) on a grid whose rails rise through M3 straps; taken out again
     - -18.0
     - -29.6
     - +2.7
     - 0
     - 4,020 (pass 10)
     - 58,339
     - 43.9%
   * - G4
     - rpu_top
     - the bank row on the die's south edge (band 73.58 um at the notch corner) and repeaters every 260 um, from the floorplan on V4's partitions; junction's horizontal guides 67.9% against 75.3%
     - -5.7
     - -6.7
     - +5.1
     - 0
     - \-
     - 58,238
     - 43.8%
   * - G5
     - rpu_top
     - detailed route (V4 start 11) with every second pair of rows left out over the junction and none in its lowest 12 um; 1 violation after 32 passes against 1,510 after pass 13 in start 10
     - -35.3
     - -97.8
     - -1.9
     - 0
     - 1
     - 57,462
     - 43.8%
   * - V4
     - rpu_top
     - sign-off of start 11 (SIGNOFF FAIL, 27 checks passed; slack, port skew and record failed; routing, DRC and LVS pass)
     - -13.2
     - -13.2
     - -3.5 (FF)
     - 0
     - 0
     - 57,572
     - 43.9%
   * - D1
     - rpu_scoreboard
     - probes of detailed routing attempts in one session: the router keeps its copy of the design between calls (a removed obstruction held 14 violations) until ``pin_access`` reads it again (0); the retry's global route changes no guide; the kept-wire check stops on a net unwired behind it
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-

The cells of S1 are those of ``rpu_bank``, ``rpu_scoreboard`` and ``rpu_top``
in that order, from ``make synth``. The records below give the cause and the
fix of each run that failed. Run F8 repeats the sign-off of the bank's F5
database against the RTL file list after the shared queue change, and has
no record of its own; runs F13 (bank) and F14 (scoreboard) repeat the
sign-off of the F9 and F10 databases after the top's RTL changes of run
T18, both SIGNOFF PASS with 27 checks, and are described in the F12
record.

Records:

* ``s1_trial_synthesis.rst``: trial synthesis and the scoreboard depth
* ``p1_bank_scan_out.rst``: bank placement, scan outputs and the scan enable
* ``c1_bank_input_gates.rst``: bank clock tree, input paths into clock gates
* ``f1_bank_signoff.rst``: first full sign-off run of the bank
* ``f2_scoreboard_signoff.rst``: first full sign-off run of the scoreboard
* ``c3_top_clock_tree.rst``: top clock tree, partitions on their own trunk
* ``g1_top_global_route.rst``: top global route at the notch corner, and the band above ``u_bank1``
* ``f3_scoreboard_signoff.rst``: the scoreboard's sign-off pass, after repair against extraction
* ``f4_bank_signoff.rst``: bank sign-off, one register on a clock trunk
* ``f5_bank_signoff.rst``: the bank's sign-off pass, with leaf buffers and repair rounds
* ``t1_t4_top_corner.rst``: the top's notch corner, its clock root and its input check
* ``f6_scoreboard_signoff.rst``: the scoreboard signed off again after the credit queue change
* ``t5_t6_top_route.rst``: the top's global routing converges, and its first detailed routing
* ``f7_top_signoff.rst``: the first full sign-off run of the top
* ``f9_bank_signoff.rst``: the bank resized for its growth up to sign-off
* ``f10_scoreboard_signoff.rst``: the scoreboard resized for its growth up to sign-off
* ``t8_t14_top_rebuild.rst``: the top rebuilt on the resized partitions, its pins, rows, clock and placement density
* ``t15_top_route.rst``: the top routed with less held back, and a repair that used the weakest cells
* ``f11_top_signoff.rst``: the sign-off of the rebuilt top
* ``t17_top_rebuild.rst``: the top rebuilt from synthesis with the stitch, tree, row and repair fixes
* ``t18_top_rebuild.rst``: the top rebuilt with a select copy per link slice, and the estimate against extraction
* ``f12_top_signoff.rst``: the sign-off of run T18, with routing, DRC, LVS, clocks and structure passing
* ``t19_top_rebuild.rst``: the top with egress select copies and long wires buffered
* ``r1_partition_rebuild.rst``: both partitions built again from the committed flow, equal to the signed-off ones
* ``f15_top_signoff.rst``: the sign-off of run T19, without the decks
* ``t20_top_rebuild.rst``: the top with its estimates calibrated to extraction
* ``f16_top_signoff.rst``: the sign-off of run T20, without the decks
* ``v1_release_1_0.rst``: the release run of 1.0
* ``t21_top_finish.rst``: the routed top's repair with estimates on the nets that it changes
* ``t22_t23_top_eco.rst``: the top's reroute stage, and a change on it that keeps the wires
* ``f17_top_signoff.rst``: the sign-off of run T23, every check
* ``t24_top_eco_stages.rst``: the top's change in stages of their own, and its last router violations mended
* ``f18_f19_top_signoff.rst``: the sign-off of run T24, every check
* ``t25_t26_top_mend.rst``: a port register's clock pin moved to its leaf, and margins into the partitions
* ``f20_f21_top_signoff.rst``: the sign-off of runs T25 and T26, every check
* ``v2_clean_signoff.rst``: make signoff from a clean clone, every level
* ``n1_top_cell_growth.rst``: the top's cells counted by class after each stage
* ``w1_partition_views.rst``: partition views over the pin's transition, against flat timing
* ``p5_top_regions.rst``: runs P5 to P15, placement regions for the top's data queues, against the plain strip under ``u_bank0``
* ``v3_release_1_1.rst``: the release run of 1.1 from an empty build folder, stage by stage
* ``j1_top_junction.rst``: where the top's detailed route stalls, and the repair that crowds it
* ``v4_fix_layout.rst``: the fixed design laid out from an empty build folder, every level
* ``g2_top_resistance_aware.rst``: the top's global route by resistance, against detoured links
* ``g3_top_grid.rst``: the top's grid, where the detailed route's violations lie, and the junction's horizontal demand
* ``m1_partition_mutants.rst``: the partitions' surviving mutants, two caught by new bench runs and the rest shown to change no port of the top
* ``g4_top_band.rst``: the nets that cross the band at the notch corner, and the band made taller
* ``g5_top_junction_rows.rst``: rows thinned over the junction, and the top's first converged detailed route on the fixed RTL
* ``d1_route_retry.rst``: detailed routing attempts in one session, and a retry that reads the design again
