Run F11: sign-off of the rebuilt top (run T15)
==============================================

Run F11 is the sign-off of run T15, the top rebuilt on the resized
partitions (runs F9 and F10). The RTL-level checks ran first on the same
commit (lock, design, bench, coverage, mutants and size all pass; bench
16.00 cycles per sector, latency 7 at every bank). The layout checks ran
with ``--record`` beside a DRC run and an LVS run of their own::

    SIGNOFF FAIL rpu_top (not signed off): 10 passed; failed: equiv, rtl, structure, grid, ir, levels, goals;
    open: routing, slack, clocks, electrical

Equiv, rtl, grid, ir and levels failed only because their rows in
``signoff/pending`` had nothing left to cover, and the rows are gone.

What the rebuild closed
-----------------------

==========================  ===========================  ===========================
Check                       Run F7                       Run F11
==========================  ===========================  ===========================
grid                        239 pins without VSS         pass
ir                          22.78% on VDD                0.89% VDD, 1.09% VSS
port skew, SS               98.6 ps (limit 41.65 ps)     29.8 ps
equiv, rtl                  40 partition scan inputs,    pass
                            ``er_code``
pins on straps              84 shorts                    none
levels                      bank report out of date      pass
power                       \-                           384.9 mW
==========================  ===========================  ===========================

What is still open
------------------

* slack and electrical: setup -1,617.9 ps at SS, 1,243 slew and 323
  capacitance violations, on the 338 ``HB1xp67`` buffers that the repair
  stage put on long nets without the flow's dont-use list (run T15). Hold
  -23.4 ps at FF on three parity-link endpoints into ``u_bank0``.
* clocks: four lockup latch clock pins up to 243.7 ps of slew
  (``scan_lockup_3_0``, 157 um from its leaf buffer).
* routing: 9 rule violations, 5 of them M2 spacing to the notch's
  obstruction at x = 231.76 um, and 3 shorts.
* structure: the 8 chain nets that the scan outputs left kept the outputs'
  names, and the netlist joins them to the outputs (two drivers each). The
  same cause stops flat timing (16 nets without complete parasitics), the
  scan shift simulation and the reset X simulation of the top.
* goals: the bench's figure was measured in the RTL-level run, not in this
  one.

Each cause has a fix in the flow (dont-use list in the repair stage,
latches beside their flop, chain net renamed in the stitch) that has not
been built yet. Run T16 repeats the finish of T15 with the dont-use list.
Run T16 was stopped before its routing ended, and the fixes were built
together from synthesis in run T17 instead.

LVS of run T15's GDS
--------------------

F11's LVS run did not end in its session. ``signoff run signoff/rpu_top.toml
--only lvs -j 2 -D top=DIR`` on a copy of run T15's products ran again later
and ended in 632 s::

    OPEN  lvs          6 of 7 items passed, 632 s
            fail shorts: 3 shorts: VSS to net21812, net11517 to net28599, net22010 to u_parity.u_queue.next_data[127]

The three shorts are the router's three listed under routing. Opens, ports
and wells pass, with the mirrored ``u_bank0`` at its DEF place in the GDS.
