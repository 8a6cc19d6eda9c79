Run F12: sign-off of run T18
============================

Run F12 is the sign-off of run T18 (the top rebuilt with a select copy per
parity link slice, routed to 0 router violations) on the hand-off set
(``make handoff``, then ``signoff run signoff/rpu_top.toml -j 12 --record
-D views=build/handoff -D partitions=build/handoff``), with DRC and LVS in
the same run. It read the RTL of the working tree, which by then held the
egress select copies of commit ``efcd0c0`` that run T18's netlist does not
have; see ``rtl`` below::

    SIGNOFF FAIL rpu_top (not signed off): 25 passed; failed: rtl, slack, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

What passes now
---------------

==========================  ===========================  ===========================
Check                       Run F11 (on run T15)         Run F12 (on run T18)
==========================  ===========================  ===========================
routing                     9 violations, 3 shorts       0 router violations
drc                         M4.S.1 beyond stock rules    0 beyond stock rules
                                                         (209,047 stock markers)
lvs                         3 shorts                     pass
clocks                      4 latches at 243.7 ps slew   pass: 41.5 ps worst clock-pin
                                                         slew; port skew 29.6 ps at SS
structure                   8 scan outputs with two      pass
                            drivers
goals                       bench not measured           pass (16.00 cycles, outline
                                                         143,302 um2)
ir                          0.89% VDD, 1.09% VSS         0.89% VDD, 1.09% VSS
power                       384.9 mW                     383.4 mW (top's own 47.1 mW)
==========================  ===========================  ===========================

Equiv, grid, crossings, placement, macros, parasitics, corners, gatesim,
sdc, constrained, exceptions, bench, coverage and mutants pass too.

What is still open
------------------

* slack: setup -150.0 ps at SS, from ``u_egress.stage_entry[0][30]_reg``
  (one decode of the entry selects all 512 result bits) to the ``pqo_``
  registers, 139 endpoints; TT +64.3 ps and FF +172.1 ps. Hold -6.5 ps at
  FF (26 endpoints, scan inputs in ``u_data_old``'s queue) and -0.3 ps at
  SS (one endpoint).
* electrical: 898 pins over the 320 ps slew limit at SS, worst 533 ps
  (link muxes that drive about 300 um of link unbuffered).
* rtl: 1,026 of 10,447 registers differ, all through the 128 egress select
  copies that the RTL of the working tree has and run T18's netlist does
  not; the check compared the next build's RTL, not T18's.
* levels: both partitions' sign-off reports are older than the RTL
  changes of the parity port and the egress, files that the partitions'
  configurations read. The partitions were signed off again on their
  unchanged databases afterwards: SIGNOFF PASS with 27 checks each (runs
  F13 for the bank and F14 for the scoreboard, with ``--record``).

Flat timing on run T18 (``scripts/flat_timing.tcl``, all nets annotated)
reads func setup -172.5 ps at SS and hold -6.5 ps at FF, and passes in
shift mode (hold +25.3 ps at SS, +6.3 ps at FF). The worst flat path runs
from ``u_scoreboard/al_entry[3]_reg`` through the top to
``u_bank3/alloc_slot[1]_reg``: one ``BUFx16f`` drives 81.6 fF, with 594 ps
of wire delay to the far bank's pin. Top-level timing on the partitions'
views does not show it as its worst path, so the views' budgets are kinder
than flat timing on that feedthrough by more than 20 ps.

Own scripts on run T18: scan shift passes through all 8 chains, reset X
passes (6 control outputs known), SLVT share 1.9% of 168,372 cells, and
the channel check fails on a 41.5 um plain strip under ``u_bank0``.

The fixes of slack, electrical and the long feedthrough (egress select
copies, wires over 200 um buffered) are built in run T19.
