G1: top global route at the notch corner, and the band above u_bank1
=====================================================================

The first routing of ``rpu_top`` (on the C3a tree, 53,881 cells) did not
converge in global routing. The stage was still removing overflow at its
eleventh extra iteration after 10 minutes, about a minute an iteration, so
it was stopped. Global routing of the same database with five extra
iterations left this::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1435366        467688           32.58%             4 /  1 / 1870
  M3             1825892        547737           30.00%             1 /  6 / 732
  M4             1399106        514925           36.80%             4 /  1 / 1620
  M6              830372        247565           29.81%             3 /  0 / 672
  Total          7654010       2124219           27.75%            13 / 16 / 5244
  [WARNING GRT-0115] Global routing finished with congestion.

Every overflowing cell lies around the notch corner, at x = 200 to 280 um
and y = 81 to 180 um, and 2,187 of the 5,244 overflows are in cells inside
the blocked notch, where the capacity is 0. The nets there are detours of
band nets, for example a shared ``dl_data`` bit from the data
port logic at x = 52 um to ``u_bank2`` and ``u_bank3``, which the router
pushed north out of the full band. The band is full where the 1,034
``pqo_`` port registers sit under their pins (x = 208 to 290 um, y = 106
to 148 um), across the path of the parity and
result links of ``u_bank3`` and the shared data payload, which pass them
east to west. The plan's cuts count only the link wires, not the local
wiring of the egress logic that shares those tracks. The band near the
corner, or the place of the egress registers, must be reworked before
detailed routing is worth a run.

The channel check still fails on the placed top::

  FAIL u_bank1 south-north u_bank0: gap 136.6 um over 63.9 um, plain 57.4 um (limit 12 um)

The plain run is y = 161 to 218 um under the west half of ``u_bank0``, with
a second one of 14 um at y = 97 to 111 um over ``u_bank1``. Two fences were
tried: the parity-link gates of ``u_bank1`` over its pins, and the second
slot of the parity queue under the west half of ``u_bank0``. As inclusive
regions the placer ignored them, and no cell moved (the placement was
identical, WNS -0.9 ps). As exclusive regions with groups, global placement
stopped at once::

  [WARNING GPL-0302] Target density 0.3500 is too low for the available free area.
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The slot fence alone diverged in the same way at a density of 0.35
(GPL-0305), at 0.6 (GPL-0307) and with an initial density penalty of 1e-5
(GPL-0305), although its 1,033 flops fill only 8% of it.

The fences were taken out again, so the band and the channel check stand
as before this run.

================================  ===============
Figure                            G1
================================  ===============
global route overflow, 5 passes   5,244
overflow inside the notch         2,187
plain channel over ``u_bank1``    57.4 um (12 um)
================================  ===============

Not run: detailed routing, the final stage, GDS, sign-off and flat timing
on extracted parasitics.
