Runs P5 to P15: placement regions for the top's data queues
==========================================================

The plain strip under ``u_bank0`` (33.6 um in runs T23 to T26, limit 12 um)
lies at y = 175 to 222 um, between the parity queue's cells, which end
beside the ``par_`` pins at y = 174 um, and ``u_bank0``'s south edge. The
band west of the notch is 68 um tall there, and at a density of 0.35 the
top's cells pack beside their pins. Three attempts were placement
densities or a placer region, and the placer's fences diverged (run G1).
These runs try a floorplan change instead: groups of the data ports'
queue registers are moved into a box after the first global placement,
keeping their order, and held there while the rest of the top is placed by
timing (``place_regions`` in ``flow/rpu_top/setup.tcl``, the procedure in
``flow/stages/place.tcl``). Each run is the placement stage at the flow's
10 threads on the same floorplan (commit ``6aa996e``, the partitions'
earlier views), judged by the stage's own timing report, the channel-width
script and, from P7 on, a probe of the data port paths and of each bank's
links.

=====  ==================================================  ========  =======  =========  ============  ===========
Run    Cells held, box (um)                                WNS, ps   cells    data port  plain under   plain under
                                                                              worst, ps  ``u_bank0``   scoreboard
=====  ==================================================  ========  =======  =========  ============  ===========
T24    none (run T24's placement)                          -7.4      45,016   +35.6      \-            \-
P5     both queues, 84 to 149 x 160.6 to 220               -4.3      50,603   -0.3       4.0 um        13.9 um
P6     both queues, 40 to 149 x 104 to 220                 -2.9      48,491   +0.5       2.0 um        11.9 um
P7     as P6, the placer's own repair not kept             -8.2      46,164   \-         4.0 um        17.9 um
P8     both queues' slots, 84 to 149 x 160.6 to 220        -4.9      48,918   +0.7       4.0 um        13.9 um
P9     P8, heads 8 to 70 x 90 to 122                       -20.7     48,810   -20.7      4.0 um        2.0 um
P10    P8, heads 8 to 40 x 88 to 152                       -34.9     48,960   -34.9      4.0 um        2.0 um
P11    new queue's slots 84 to 149 x 160.6 to 220, old     -4.7      46,824   > -4.7     4.0 um        2.0 um
       queue's slots 8 to 70 x 88 to 122
P12    third slot of each queue, 84 to 149 x 160.6 to 220  -7.9      47,320   > -7.9     4.0 um        29.8 um
P13    P12, heads and other slots 8 to 75 x 88 to 152      -4.7      46,885   +41.1      21.7 um       13.9 um
P14    P13 spread by rank, west box to 164                 -6.7      47,173   +31.5      13.8 um       2.0 um
P15    P14, the boxes' cells held while the placement      -6.9      47,098   +31.6      2.0 um        4.0 um
       is improved
=====  ==================================================  ========  =======  =========  ============  ===========

Runs P11 to P13 are the top's placement in run V3's second to fourth
tops, with the partitions' views as tables (run W1); P14 and P15 are
probes with the same views. Their figures come from the same scripts.

What each run showed:

- P5 filled the strip under ``u_bank0`` but left the band's west end
  under the scoreboard with the west pins' buffers only. It also moved the
  queues' counters, which the valid inputs reach through logic, and every
  cell of that path was already SLVT.
- P6 passed both gaps at placement, but its global route needed 21 extra
  passes and detoured the result links of ``u_bank1`` along the band: one
  net of 101.6 fF with 786 ps of wire delay, and setup read -876.3 ps by
  the global route's parasitics. The box lay over the band where those
  links rise.
- P7 left the timing-driven placer's own repair virtual: 2,327 fewer
  cells, but 15% more repair area, 5.3 ps less slack and 17.9 um under the
  scoreboard, so the flow keeps the placer's repair (run N1).
- P9 and P10 held the heads by the data pins. An empty queue loads its head
  straight from the pins, and the head's load mux stayed by the slots, so
  the input paths ran out to the mux and back: -49.0 ps in run V3's
  first top, placed with P10's boxes and the new views.
- P11 holds only slots, one queue's under ``u_bank0`` and the other's
  where run T26's queues stood. Both gaps passed at placement, but in run
  V3's second top the route stage's repair rounds stopped at -42.2 ps on
  the new queue's head paths: its head's load mux stood between the data
  pins and the slots under ``u_bank0``, and every cell on those paths was
  already SLVT.
- P12 moved only each queue's third slot; the held slots drew every queue
  and the ports' logic under ``u_bank0``, and the band's west end under
  the scoreboard kept 29.8 um without cells.
- P13 also held the heads and the other slots beside the data pins. The
  data port paths came back (+41.1 ps), but each box was mapped from its
  group's outline, and a few cells far from the rest crowded the others
  into a corner.
- P14 spreads each group evenly over its box by rank in x and in y, and
  the west box reaches the decoder. The placement improver then drew the
  third slots out of their box toward their nets (13.8 um).
- P15 holds the boxes' cells while the placement is improved. Every gap
  passes at placement (2.0, 4.0 and 4.0 um), the data port paths keep
  +31.6 ps and the links into ``u_bank0`` +78.6 ps.

P15 is the committed floorplan (commit ``0d0afbc``). The channel-width
figure that counts is the final database's, in the release run's record.
