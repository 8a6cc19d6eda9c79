Run F15: sign-off of run T19, without the decks
===============================================

Run F15 signs off run T19 (the top with the egress select copied per
slice and every wire over 200 um buffered; record
``t19_top_rebuild.rst``), whose finish ran again from its route stage at
8 threads at commit ``3d8d37d`` (the finish's inputs unchanged since commit
``0b04533``): 11 router violations after 32 passes, extraction after the
finish setup -114.0 ps, hold -5.6 ps, 543 slew violations by the finish's
own report. The sign-off ran on the hand-off set (``make handoff``) with
``--only logic,layout,timing,record,goals,levels -j 6 --record``, leaving
out the function checks (bench, coverage, mutants, gatesim, which pass on
the same RTL in CI) and the decks (DRC, LVS), to save an hour for run
T20::

    SIGNOFF FAIL rpu_top (not signed off): 16 passed; failed: routing, slack, clocks, electrical, goals;
    not applicable: frozen, antenna, record; not run: lock, design, bench, coverage, mutants, gatesim,
    drc, lvs, rebuilt, faults

``goals`` failed only because the bench was not run, so the run had no
cycles-per-sector figure. rtl, levels, equiv, structure, crossings, grid,
macros, parasitics, corners, power (386.1 mW), ir (1.09%, 7.6 mV),
exceptions, constrained and sdc pass.

Against run F12 (run T18)
-------------------------

==========================  ===========================  ===========================
Figure                      Run F12 (run T18)            Run F15 (run T19)
==========================  ===========================  ===========================
setup at SS                 -150.0 ps, 139 endpoints,    -114.0 ps, 75 endpoints,
                            egress select                ``u_bank1/rl_q[21]`` to
                                                         ``u_egress.pqo_q[277]_reg``
setup at TT, FF             +64.3 ps, +172.1 ps          +61.8 ps, +154.4 ps
hold at FF                  -6.5 ps, 26 endpoints        -5.6 ps, 1 endpoint
                                                         (``u_parity.hold_p[224]``
                                                         to ``u_bank0/pl_p[224]``)
slew at SS                  898 pins, worst 533 ps       532 pins, worst 476 ps
router violations           0                            11 (8 shorts, all near
                                                         x = 238.5 um, y = 144 to
                                                         154 um)
port skew at SS             29.6 ps                      47.8 ps: 7 of 6,581 port
                                                         registers, the egress
                                                         select copies
                                                         ``u_egress.stage_entry[2]``
                                                         at 502 ps against a mean
                                                         of 454 ps (limit 41.65)
rtl                         failed (RTL of the next      pass
                            build)
levels                      failed (older partition      pass
                            reports)
==========================  ===========================  ===========================

The worst setup path leaves ``u_bank1`` at 704 ps (its view's 433 ps
output delay on a 272 ps clock) and crosses the band to the egress
registers east of the notch through four buffers spaced up to 200 um apart,
whose inputs see 111 to 220 ps of slew: the 200 um wire limit of the slew
repair lets each segment run long enough that the wire, not the buffer,
sets the delay.

Own scripts on run T19's final databases: scan shift through all 8 chains
PASS, reset X PASS, SLVT 1.6% of 178,767 cells PASS; channel width FAIL,
33.6 um plain strip under ``u_bank0`` (limit 12 um); flat timing FAIL in
func mode (setup -153.2 ps at SS, 546 endpoints; hold -9.7 ps at FF, one
endpoint), shift mode passes (hold +25.3 ps at SS, +6.3 ps at FF).
