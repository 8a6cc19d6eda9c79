Run F16: sign-off of run T20, without the decks
===============================================

Run F16 signs off run T20 (record ``t20_top_rebuild.rst``; flow and RTL of
commit ``20b4839``) on the hand-off set (``make handoff``, 14 threads),
with ``--only size,equiv,rtl,structure,crossings,placement,macros,grid,
routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,levels,record -j 14 --record``: the function checks
(bench, coverage, mutants, gatesim; they pass on the same RTL in CI) and the
decks (DRC, LVS) were left to the release run, to save their hour::

    SIGNOFF FAIL rpu_top (not signed off): 17 passed; failed: routing, slack, electrical;
    not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, frozen,
    antenna, drc, lvs, rebuilt, goals, faults

==========================  ===========================  ===========================  ===========================
Figure                      Run F12 (run T18)            Run F15 (run T19)            Run F16 (run T20)
==========================  ===========================  ===========================  ===========================
setup at SS                 -150.0 ps, 139 endpoints     -114.0 ps, 75 endpoints      -132.0 ps, 36 endpoints,
                                                                                      -1,032 ps in all
setup at TT, FF             +64.3 ps, +172.1 ps          +61.8 ps, +154.4 ps          +62.9 ps, +126.6 ps
hold at FF, TT, SS          -6.5 ps at FF                -5.6 ps at FF                +1.2, +14.5, +21.8 ps
slew at SS                  898 pins, worst 533 ps       532 pins, worst 476 ps       452 pins, worst 506 ps
router violations           0                            11 (8 shorts)                5 (4 shorts)
port skew at SS, TT, FF     29.6 ps at SS                47.8 ps at SS                39.6, 29.9, 24.0 ps
clock-pin slew at TT        41.5 ps                      not read                     34.1 ps
IR drop, VDD and VSS        0.89%, 1.09%                 1.09% (worse rail)           0.89%, 1.09%
power                       383.4 mW                     386.1 mW                     386.6 mW (top's own
                                                                                      50.2 mW)
cells placed                54,861                       65,256                       60,848
==========================  ===========================  ===========================  ===========================

rtl, equiv, levels, structure, crossings, placement, macros, grid,
parasitics, corners, power, ir, clocks, sdc, constrained and exceptions
pass. The worst setup path runs from the link select copy
``u_parity.gen_bank[3].gen_slice[5].upper_p_copy_reg`` to
``u_bank3/pl_p[164]`` through the slew buffer ``load_slew30191`` that the
repair on the routed top added (16 loads, 334 ps of slew at the far mux):
that repair reads the nets of its own buffers as free of wire. The router's
5 violations are 3 M2 shorts and 1 M3 short near x = 217 and 232 um, y =
109 and 154 um, and one M2 spacing to an obstruction at x = 231.8 um.

Own scripts on run T20's final databases: flat timing FAIL in func mode
at SS (setup -177.2 ps, 203 endpoints), func at FF passes (hold +0.5 ps,
setup +126.6 ps), shift mode passes (hold +25.3 ps at SS, +6.3 ps at FF),
every net annotated; scan shift through all 8 chains PASS; reset X PASS;
SLVT 1.6% of 174,359 cells PASS; channel width FAIL, 47.4 um plain strip
under ``u_bank0`` (limit 12 um).
