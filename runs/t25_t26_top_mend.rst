Runs T25 and T26: a port register's clock pin, and margins into the partitions
===============================================================================

Both runs repeat only the top's last stage, ``6_eco`` (``flow/stages/mend.tcl``
with ``flow/rpu_top/mend.tcl``), on run T24's ``6_eco_routed.odb``, and then
``finish`` and ``gds``, with ``make BLOCK=rpu_top PARTITION_BUILDS=no
NUM_THREADS=8`` in ``build/rpu_top_t24`` (the link ``build/rpu_top``), so the
stamps are make's own. The stage routes at 7 threads, pinned in its script.

Run T25: the port register moved to a leaf
------------------------------------------

Run F18 failed the top's clocks check on one port register, 41.655 ps from
the mean arrival at SS against 41.65 ps (5% of the period):
``u_data_new.u_queue.gen_store[1].slot_data[77]_reg``, the only register of
run T24 whose clock pin hangs on an inner net of the tree, one that drives
leaf buffers (``clknet_2_0_0`` of its queue slot's gated branch). A query
over every net of the routed top found no other (``build/probe_inner``, a
session that reads the database only).

The stage now moves each such register to the leaf net of its inner net
whose buffer stands nearest (``move_inner_clock_pins``): the pin is
disconnected and connected to the leaf net, the leaf net gets guides of one
bend from its buffer to the register besides its own, and the two clock
nets lose their wires and are routed with the mended nets. For this
register the leaf is ``clkbuf_leaf_50`` of the same branch, 2.9 um away.

- Routing: the mended nets, the 2 new hold buffer nets and the 2 clock nets
  in one session, 20 passes: 8 violations from the 8th to the 11th pass,
  then 0 (21 min 23 s, against run T24's 0 after the same count); 0 nets
  of two or more pins without wire.
- The flow's extraction: setup +11.0 ps, hold +4.8 ps, 13 slew pins, whose
  one driver (``place17212``) went to SLVT in place as in run T24; then 0.
- Finish (fill, extraction after it): setup +4.3 ps, hold +4.8 ps, 0 slew
  pins, SLVT 2.2% of the top's cells.

Its sign-off is run F20 (record ``f20_f21_top_signoff.rst``): the port skew
fell to 28.7 ps.

Run T26: margins on the paths into the partitions
-------------------------------------------------

Flat timing on run T24 (both levels' netlists and extractions, every net
annotated) read function-mode setup -42.9 ps at SS on the parity links into
``u_bank3``, where the top alone, through the bank's timing view, read
+10.9 ps on the same path; hold -0.8 ps at FF into ``u_bank0`` and
``u_scoreboard``, where the top read +5.2 and +5.1 ps. On the worst path
the view's setup arc at the pin is -187.1 ps, one number taken with an
ideal transition at the pin, while the top's link wire reaches the pin
with a 128 ps transition; flat timing read 101.3 ps from the last top
buffer through the bank's first input buffer.

Two further causes were read and set aside:

- The bank's views were written from its current final database: the slow
  view written again from ``build/rpu_bank/6_final.odb`` in a session of
  its own equals the one in use byte for byte.
- Flat timing took its port budgets from the mean clock arrival over every
  register of the flat netlist, the partitions' included (497.2 ps at SS),
  where the top's constraints and hand-off count from the mean over the
  top's registers (467.8 ps); its 92 failing port endpoints (worst
  -13.3 ps from ``par_entry[2]``) came from that. ``scripts/flat_timing.tcl``
  now takes ``at_mean_arrival`` over the top's registers alone
  (``flat_top_reference``), and prints both means. On run T24 it then read
  -42.9 ps on 73 endpoints (the links and 8 from the scoreboard to
  ``u_bank3``), hold unchanged.

The stage now ends, after its slew swaps, with swaps in place on the paths
into the partitions' 3,378 input pins but the clocks: every logic cell of
each path under 80 ps of setup slack at SS goes to its SLVT flavour of the
same footprint (``swap_link_setup``), and on each path under 12 ps of hold
slack at FF one cell, register or logic, whose output has over 95 ps of
setup slack goes to its RVT flavour (``swap_link_hold``); the registers
that the port budgets reference keep their cells. No wire moves, so the
extraction stands. The margins come from the gaps above (53.8 ps on the
links to ``u_bank3``, 69.7 ps on a data link to ``u_bank2`` read in a probe
with a 60 ps margin, 6 ps on hold).

Probes on run T24's database, each a session of its own, judged by flat
timing on the written netlist and run T24's extraction:

====================================================  ===========  ===========  =========
Swaps                                                 Setup SS     Hold FF      Cells
====================================================  ===========  ===========  =========
none (run T24, top reference)                         -42.9 ps     -0.8 ps      0
SLVT at 60 ps                                         -7.5 ps      -0.8 ps      549
SLVT at 80 ps, RVT at 15 ps on logic cells only       +6.3 ps      -0.8 ps      785 + 22
SLVT at 80 ps, RVT at 12 ps, registers too            +6.3 ps      +2.3 ps      785 + 120
====================================================  ===========  ===========  =========

The last is the stage's choice; shift mode passed in it too (hold +25.3 ps
at SS, +6.3 ps at FF). The registers it swaps to RVT launch the short
paths into the partitions (113 of the 120 cells).

Run T26, the stage with both changes:

- Routing as run T25, to the same 0 violations (the router's inputs are
  the same).
- Swaps: 1 slew driver; 773 + 12 cells to SLVT for setup (3 inputs stay
  under 80 ps with no cell left to swap); 114 + 5 cells to RVT for hold
  (28 inputs stay under 12 ps); 0 slew drivers after them.
- The session's own report after the swaps read setup -1,050.7 ps and TNS
  -25,246 ps. A probe with the same swaps on run T24's database read
  -1,050.8 ps where the worst path that ``report_checks`` found had
  +21.0 ps, and +21.0 ps with TNS 0 once the constraints were read again;
  the stage now reads them again before its last report (a change to its
  commands after run T26, which leaves the database as it was; see below).
- Finish, in a new session: setup +4.3 ps, hold +4.8 ps, 0 slew pins, SLVT
  3.4% of the top's cells.

The stage as committed (its comments written and the constraints read
again before its last report, after run T26) was run again by make on the
same inputs, 7 threads: ``6_eco.odb`` equal byte for byte to run T26's,
``6_eco.spef`` equal but for its date line, the same 0 violations and
swaps, and its last report +21.0 ps setup and +4.8 ps hold (TNS 0).

Its sign-off is run F21 (record ``f20_f21_top_signoff.rst``).
