Run F17: sign-off of run T23, every check
=========================================

Run F17 signs off run T23 (record ``t22_t23_top_eco.rst``; flow of commit
``cd520a3``, RTL unchanged since run T20) on the hand-off set (``make
handoff``, 14 threads), with every check and ``--record``::

    signoff run signoff/rpu_top.toml -j 11 --record -D views=build/handoff \
      -D partitions=build/handoff --out build/part/top_f17

    SIGNOFF FAIL rpu_top (not signed off): 26 passed; failed: drc; open: routing, lvs;
    not applicable: frozen, antenna, rebuilt, faults, record

It took 2,697 s, most of it DRC. The run began with ``signoff/pending``
holding rows for routing and LVS only; DRC failed on the router's M4
spacing violation, and its row was added after the run (see below).

==========================  ===========================  ===========================
Figure                      Run F16 (run T20)            Run F17 (run T23)
==========================  ===========================  ===========================
setup at SS                 -132.0 ps, 36 endpoints      +16.8 ps, ``u_bank1/rl_q[17]``
                                                         to ``u_egress.pqo_q[273]_reg``
setup at TT, FF             +62.9 ps, +126.6 ps          +129.4 ps, +169.2 ps
hold at FF, TT, SS          +1.2, +14.5, +21.8 ps        +2.3, +12.4, +16.3 ps
shift mode                  passes                       setup +1,639.1 ps, hold as func
slew at SS                  452 pins, worst 506 ps       0 pins, worst 319.4 ps (limit 320)
capacitance                 passes                       0 pins, worst 4.7 fF
router violations           5 (4 shorts)                 4 (2 shorts)
DRC                         passes (release run V1)      M4.S.1, 2 markers at one place
LVS                         3 shorted groups (V1)        2 shorts
port skew at SS, TT, FF     39.6, 29.9, 24.0 ps          41.6, 32.0, 28.1 ps (limit 41.65)
clock-pin slew at TT        34.1 ps                      34.5 ps
IR drop, VDD and VSS        0.89%, 1.09%                 0.89%, 1.09%
power (workload, TT)        386.6 mW                     390.8 mW (top's own 54.5 mW)
cell area                   9,090 um2                    10,021 um2
==========================  ===========================  ===========================

Every timing check passes at every corner in both modes: the top's setup,
hold, slew and capacitance are closed. lock, size, placement, design,
structure, crossings, bench, grid, coverage, equiv, parasitics, electrical,
slack, corners, macros, gatesim, power, mutants, ir, rtl, exceptions,
clocks, constrained, sdc, levels and goals pass.

The three that do not all come from the router's 4 violations in the band
west of the notch corner:

- routing: 4 violations, the shorts ``net31680`` to VSS on M4 at (242.92,
  110.70) and ``net26808`` to ``par_p[112]`` on M2 at (238.49, 153.41), and
  two spacing violations, VSS to ``net34176`` on M4 at (238.60, 152.30)
  and one on M2 near (231.76, 166.71);
- lvs: the two shorts, traced through the GDS's metal and vias to the
  cells' pins (the kit has no LVS deck; the partitions are traced to their
  pins and not inside);
- drc: rule M4.S.1 (24 nm between M4 shapes), 2 markers at (238.60,
  152.29), the M4 spacing violation above; stock blocks have none. The
  deck ran on 292 of the die's 1,457 windows, and 214,696 markers in 15
  rules that stock blocks break too were not judged.

Port skew stands at 41.6 ps against the limit of 41.65 ps at SS, on a
port register of ``u_data_new``'s queue that arrives early (426.1 ps
against a mean of 467.7 ps); run F16 read 39.6 ps. The tree's cells did
not change, but the reroute stage routed the clock nets again with every
other net, and the 56 flops that the change swapped to RVT load the tree's
leaves differently; which of the two moved the skew by 2 ps was not
measured.

Own scripts on run T23's final databases: flat timing FAIL in function
mode (setup -49.8 ps at SS on 159 endpoints, 65 of them on the parity
links into the banks, worst ``u_parity.gen_bank[2].gen_slice[7].upper_q_copy_reg``
to ``u_bank2/link_q[227]_reg``; hold -0.8 ps at FF on 12 endpoints into
``u_bank0`` and ``u_scoreboard``), shift mode passes (hold +25.3 ps at SS,
+6.3 ps at FF), every net annotated; scan shift through all 8 chains PASS;
reset X on the netlists PASS; SLVT 1.8% of 176,956 cells PASS; channel
width FAIL, 33.6 um plain strip under ``u_bank0`` (limit 12 um).

``runs/signoff.csv`` holds the run's figures (``--record``).
