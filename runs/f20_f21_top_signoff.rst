Runs F20 and F21: sign-off of runs T25 and T26, every check
===========================================================

Both runs sign off the top on the hand-off set (``make handoff``, 14
threads) with every check and ``--record``, each in a folder of its own
(record of the stages: ``t25_t26_top_mend.rst``)::

    signoff run signoff/rpu_top.toml -j 11 --record -D views=build/handoff \
      -D partitions=build/handoff --out build/part/top_f20   (and top_f21)

Run F20, on run T25 (the port register on its leaf)::

    SIGNOFF FAIL rpu_top (not signed off): 28 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, faults, record

Every item of clocks passed; the check failed only because
``signoff/pending`` still held its row from run F18, under which nothing
failed. The row was removed. Run F21, on run T26 (the same, with the
margins into the partitions), with that list, 33 minutes::

    SIGNOFF PASS rpu_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

==========================  ===========================  ===========================
Figure                      Run F20 (run T25)            Run F21 (run T26)
==========================  ===========================  ===========================
setup at SS                 +11.0 ps, link select copy   +20.3 ps, ``par_entry[2]`` to
                            to ``u_bank3/pl_q[224]``     ``u_parity.head_ok_reg``
setup at TT, FF             +129.4 ps, +169.2 ps         +129.4 ps, +169.2 ps
hold at FF, TT, SS          +2.3, +12.8, +16.3 ps        +2.3, +13.4, +16.3 ps
shift mode                  setup +1,639.1 ps            setup +1,639.1 ps, hold as func
slew                        0 pins, worst 319.3 ps       0 pins, worst 319.3 ps (limit 320)
capacitance                 0 pins, worst 4.7 fF         0 pins, worst 4.7 fF
routing                     0 violations, 0 shorts,      the same
                            0 of 65,835 nets open
DRC                         0 markers beyond a stock     the same (258 rules)
                            block's rules
LVS                         0 shorts, 0 of 65,837 nets   the same, 2,727 port labels
                            open
port skew at SS, TT, FF     28.2, 28.7, 28.1 ps          28.2, 28.7, 28.1 ps (limit 41.65)
clock-pin slew at TT        33.6 ps                      33.6 ps
IR drop, VDD and VSS        0.89%, 1.09%                 0.89%, 1.09%
power (workload, TT)        390.8 mW                     391.1 mW (leakage 0.10 mW)
==========================  ===========================  ===========================

With the moved register, the largest port skew is 28.2 ps at SS, at
``u_egress.pqo_q[10]_reg`` (495.9 ps against the mean of 467.8 ps), at
every corner and in both modes (run F18: 41.655 ps). The in-place swaps of
run T26 leave the wires, routing, DRC and LVS as run T25's; setup at SS
rose from +11.0 to +20.3 ps, since the link paths into ``u_bank3``, the
worst since run T17, now have SLVT cells, and the worst path is a parity
port input. Power rose 0.3 mW with the 785 SLVT cells.

Worst paths of run F21
----------------------

Setup at SS, function mode (``timing/func/SS/setup.rpt``): the parity
port's entry into the input check, from the budget at the reference
register ``u_egress.pqo_q[432]_reg`` (clock at 503.4 ps; the session's
register nearest the mean, one corner loaded)::

    0.8034 v input external delay (300 ps)
    0.8417 v input607/Y (BUFx12f_ASAP7_75t_SL)
    ...    v _33550_ (AND2x4), _33557_, _33707_ (AND3x2), _33711_ (AND4x1),
             _33718_, _33795_, _46995_ (OR4x1), all SLVT
    1.2217 v u_parity.head_ok_reg/D, data arrival
    slack +0.0203 ns

Hold at FF, function mode (``timing/func/FF/hold.rpt``): a data queue's
offer register into the arbiter's link register, each on its own gated
branch::

    0.2559 ^ u_data_old.offer_data[16]_reg/CLK
    0.2864 v u_data_old.offer_data[16]_reg/QN
    0.2958 ^ _38466_/Y (NOR2x1_ASAP7_75t_R)
    0.3133 v _38467_/Y (XNOR2x2_ASAP7_75t_R), u_arbiter.dl_data[16]_reg/D
    0.3099 ^ u_arbiter.dl_data[16]_reg/CLK, + 8.0 uncertainty,
             -11.8 reconvergence, + 5.0 hold: required 0.3110
    slack +0.0023 ns

The project's own scripts
-------------------------

On run T25's final databases (after run F20's hand-off): flat timing FAIL
in function mode, setup -42.8 ps at SS on 73 endpoints (the parity links
and 8 from the scoreboard to ``u_bank3``) and hold -0.8 ps at FF on 13,
shift mode passes; the port reference of ``scripts/flat_timing.tcl`` was
already taken over the top's registers. Scan shift (8 chains), reset X
and SLVT share (1.8%) pass; channel width fails (33.6 um).

On run T26's final databases (after run F21's hand-off):

- flat timing PASS in both modes at both corners, every net annotated:
  function mode setup +6.3 ps at SS, hold +16.3 ps at SS and +2.3 ps at
  FF; shift mode setup +1,658.7 ps, hold +25.3 ps at SS and +6.3 ps at FF
  (78 s, 4 threads). The port reference is ``u_egress.pqo_q[432]_reg``,
  the mean over the top's 10,332 registers 467.8 ps at SS (over all
  33,691 registers of the flat netlist, 497.2 ps).
- scan shift through all 8 chains: PASS; reset X on the three netlists:
  PASS (6 control outputs known after reset);
- SLVT share: 3,989 of 176,956 cells, 2.3% (limit 32%): PASS;
- channel width: FAIL, the 33.6 um plain strip under ``u_bank0`` (in
  ``signoff/pending``).

The flat timing check's cases were run again on run T26's databases with
the script as committed: with a 400 ps setup uncertainty it fails at both
corners; with ``u_bank2``'s SPEF left out it fails on that bank's nets;
with the parity port's input budget at 400 ps in place of 300 ps it fails
on setup from ``par_entry`` (-79.7 ps) and names a register of the top as
the port reference (``tests/cases/flat_timing_tight_port.tcl``, new).
