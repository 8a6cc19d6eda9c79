F2: first full sign-off run of the scoreboard
=============================================

``signoff run signoff/rpu_scoreboard.toml`` on the scoreboard's first routed
database and GDS (commit ``c73474f`` with the flow's working copy) took about
13 minutes on four threads. 26 checks passed, among them DRC, LVS, routing,
equivalence, gate simulation, electrical, clocks, power, IR drop and mutants
(28 of 30, 17 of 20). One check missed, and the record had no row yet::

  FAIL  slack   setup/func/SS: -0.004228 ns (at least 0), up_valid to u_up_gate.u_icg/ENA;
                1 of 9308 endpoints miss
  ERROR record  runs/signoff.csv has no row for rpu_scoreboard

The miss is the bank's early-gate problem again (run C1): ``up_valid`` from
the port enabled the clock gate of the update link's input register, and the
gate is clocked well before the mean register arrival. The update and error
link registers now load on every edge, because their registered valids mark
the data, and the run is repeated on the rebuilt scoreboard with
``--record``.
