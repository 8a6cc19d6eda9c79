F3: scoreboard sign-off pass
============================

The scoreboard was rebuilt from synthesis with the update and error link
registers loading on every edge, the 30 ps minimum input delay and the final
stage that writes its database before extraction. Before the repair below,
the routed design met setup by 9.7 ps and hold by 5.4 ps in the flow's own
extracted report, but nine loads of one repeated net (``net2042``, 28 loads)
were over the slew limit::

  Timing: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 5.4 ps, 9 slew and 0 capacitance violations
  _20406_/A2                            320.00  335.06  -15.06 (VIOLATED)

The route stage repairs against the global-route estimate, which had not
shown them. The finish stage now runs the block's ECO script ahead of fill.
It extracts the routed database in a session of its own, because extraction
drops the router's patches from the database that it runs on, reads that
SPEF at both corners and repairs slew, setup and hold against it. The
scoreboard needed one buffer for slew and one for hold, and four nets were
routed again with no violation left::

  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  Route: 4 nets to route again after the repair
  Route: 0 violations after the repair

``signoff run signoff/rpu_scoreboard.toml -j 8 --record`` then passed every
check::

  SIGNOFF PASS rpu_scoreboard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ===============
Figure                           F2               F3
===============================  ===============  ===============
setup slack, func SS (ps)        -4.2             9.7
hold slack, func FF (ps)         2.3              6.5
worst slew, func FF (ps)         279              294
port register skew, SS (ps)      16.0             37.7 (limit 41.65)
placed cells                     19,020           18,865
utilization                      58.2%            57.8%
DRC violations                   0                0
static IR drop                   0.73%            0.73%
===============================  ===============  ===============

The port registers now sit 37.7 ps from the mean arrival at SS, within the
41.65 ps that the clocks check allows but with little to spare. The worst
setup path is a match register into a row's clock-gate enable
(``alloc_entry[4]_reg`` to ``g_row[26].u_gate.u_icg/ENA``). Paths through the
attribute SRAM rest on its typical-only view and are estimates. Flat timing
with the top was not run, so the 6 ps hold margin that the flow keeps for it
is not yet confirmed.
