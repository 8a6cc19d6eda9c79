Runs F18 and F19: sign-off of run T24, every check
==================================================

Run F18 signs off run T24 (record ``t24_top_eco_stages.rst``; flow of
commit ``7cbbfe1``, RTL unchanged since run T20) on the hand-off set
(``make handoff``, 14 threads), with every check and ``--record``::

    signoff run signoff/rpu_top.toml -j 12 --record -D views=build/handoff \
      -D partitions=build/handoff --out build/part/top_f18

    SIGNOFF FAIL rpu_top (not signed off): 25 passed; failed: routing, drc, lvs, clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

It took about 35 minutes, most of it DRC. Routing, DRC and LVS failed only
on their pending rows, which ``signoff/pending`` still held from run F17:
every item of theirs passed, and the command asks for a row under which
nothing fails to be removed. Clocks failed on the port register skew at
SS by 0.005 ps. The rows of routing, DRC and LVS were then removed, a row
for clocks added, and run F19 is the same command on the same set with
that list (``--out build/part/top_f19``, 14 threads, 29 minutes)::

    SIGNOFF OPEN rpu_top (not signed off): 28 passed; open: clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

Every check passes in run F19 but clocks, whose one failing item is the
port skew under its pending row; its figures equal run F18's.

==========================  ===========================  ===========================
Figure                      Run F17 (run T23)            Run F18 (run T24)
==========================  ===========================  ===========================
setup at SS                 +16.8 ps                     +10.9 ps,
                                                         ``u_parity.gen_bank[3].gen_slice[7].upper_q_copy_reg``
                                                         to ``u_bank3/pl_q[224]``
setup at TT, FF             +129.4 ps, +169.2 ps         +129.4 ps, +169.2 ps
hold at FF, TT, SS          +2.3, +12.4, +16.3 ps        +2.3, +12.6, +16.4 ps
shift mode                  setup +1,639.1 ps            setup +1,639.0 ps, hold as func
slew at SS                  0 pins, worst 319.4 ps       0 pins, worst 319.3 ps (limit 320)
capacitance                 0 pins, worst 4.7 fF         0 pins, worst 4.7 fF
routing                     4 violations (2 shorts)      0 violations, 0 shorts, 0 of 65,835 nets open
DRC                         M4.S.1, 2 markers            0 markers beyond a stock block's rules (258 rules,
                                                         292 of 1,457 windows)
LVS                         2 shorts                     0 shorts, 0 of 65,837 nets open, 2,727 port labels
port skew at SS, TT, FF     41.6, 32.0, 28.1 ps          41.655, 32.0, 28.1 ps (limit 41.65)
clock-pin slew at TT        34.5 ps                      34.5 ps
IR drop, VDD and VSS        0.89%, 1.09%                 0.89%, 1.09%
power (workload, TT)        390.8 mW                     390.8 mW
cell area                   10,021 um2                   10,021 um2
wire length                 1.29e6 um                    1,293,777 um (M7 19,067 um)
==========================  ===========================  ===========================

Routing, DRC and LVS pass at the top for the first time since run T18
(run F12): the router's report and the command's own check find no
violation, short or open, and the GDS traced to the cells' pins joins no
two nets. The VSS via stack that the mending stage took out leaves the
drop where it was (VSS 1.09%, worst at ``u_bank0``). lock, size,
placement, design, structure, crossings, bench, grid, coverage, equiv,
parasitics, electrical, slack, corners, macros, gatesim, power, mutants,
ir, rtl, exceptions, constrained, sdc, levels and goals pass.

The port register skew at SS is 41.655 ps against 41.65 ps, on
``u_data_new.u_queue.gen_store[1].slot_data[77]_reg``, clocked at 426.1 ps
against the mean of 467.8 ps; run F17 read 41.6 ps at 426.1 ps against
467.7 ps. The register hangs on ``clknet_2_0_0`` of its queue slot's gated
branch, an inner net of that branch's tree, where the slot's other
registers hang on its leaves. The mean moved by 0.1 ps between the runs,
with the clock tree's cells unchanged; which of the change's routes moved
it was not measured. The row ``rpu_top:clocks`` holds it.

A probe after run F19, on run T24's ``6_eco.odb`` in a session of its own
(8 threads), moved the register's clock pin from ``clknet_2_0_0`` to the
nearest leaf net of its branch (``clkbuf_leaf_50``, 2.9 um away), gave
that leaf net guides of one bend to the register and routed the two clock
nets again: 0 router violations after 20 passes (491 s). By the flow's
extraction the register's clock then arrives 37.2 ps later at SS (459.7 to
496.9 ps, where sign-off read 426.1 ps against the mean of 467.8 ps), its
input path's hold at FF reads +23.2 ps, and the top's worst setup
(+10.9 ps) and hold (+4.8 ps) stay. The port skew itself was not measured
on the probe's database; the move belongs in the mending stage, with a
sign-off run after it.

The worst setup path at SS (run F19, ``timing/func/SS/setup.rpt``), a
parity link into ``u_bank3``::

    clock clk rise at the launch register's pin                  559.1 ps
    u_parity.gen_bank[3].gen_slice[7].upper_q_copy_reg/QN  SDFHx1_L   622.1
    rebuffer23100, wire21596, wire21595 (BUFx6f_L)                    741.0
    place17152/Y (BUFx8_SL, 35 loads)                                 801.3
    _27353_/Y (AO21x2_R, the link mux)                                886.8
    wire20447, wire20446 (BUFx12f_R), wire20445, wire22230 (BUFx16f)  1,155.9
    u_bank3/pl_q[224] (the bank's pin)                                1,197.0
    capture: u_bank3/clk 1,045.8 ps, uncertainty -25.0, the bank
    view's setup time 187.1 ps                       required       1,207.9
                                                     slack           +10.9 ps

The worst hold path at FF runs from ``u_data_old.offer_data[16]_reg`` to
``u_arbiter.dl_data[16]_reg``, +2.3 ps.

Own scripts on run T24's final databases: flat timing FAIL in function
mode (setup -42.9 ps at SS on 164 endpoints, TNS -1,138.9 ps, 65 of them on
the parity links into the banks, worst
``u_parity.gen_bank[3].gen_slice[7].upper_q_copy_reg`` to
``u_bank3/link_q[224]_reg``, where the top alone reads +10.9 ps to that
bank's pin; hold -0.8 ps at FF on 13 endpoints into ``u_bank0`` and
``u_scoreboard``), shift mode passes (hold +25.3 ps at SS, +6.3 ps at FF),
every net annotated, 146 s; scan shift through all 8 chains PASS; reset X
on the netlists PASS; SLVT 1.8% of 176,956 cells PASS; channel width FAIL,
33.6 um plain strip under ``u_bank0`` (limit 12 um).

``runs/signoff.csv`` holds the figures of the last run with ``--record``.
