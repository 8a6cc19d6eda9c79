F10: scoreboard sized for its utilization at sign-off
=====================================================

The scoreboard's floorplan sized its core from the scan netlist at 52%, and
run F6 was signed off at 57.9%. Its width follows the bank's outline, and
its height followed from that area. The clock tree and the repair buffers
of placement took most of the 347 um2 that it grew after the floorplan.

The floorplan now sizes the core for that growth (``sign_off_growth`` 0.122
in the scoreboard's settings). With the wider bank of run F9 the outline
went from 63.94 x 96.39 um (6,162.8 um2) to 66.37 x 103.95 um (6,898.7
um2), which is 36.7 um2 (0.5%) over the 6,862 um2 that the top's outline
counts on. The scoreboard was rebuilt from synthesis with the same
netlist::

  Floorplan: bank outline 143.64 um wide, core 64.21 x 101.79 um, outline 66.37 x 103.95 um
  Cells: 18935 standard cells, 1 macros, 1120 taps, SLVT 5.2%, utilization 51.7%

``scripts/utilization.tcl`` with a target of 52% fails on F6 and passes on
F10::

  FAIL utilization: 57.95%, target 52.0% within one point at or below
  PASS utilization: 51.67%, target 52.0% within one point at or below

Growth from the floorplan to ``6_final``, by kind, in um2 and in points of
each run's own core:

=========================  ================  ================
Growth                     F6                F10
=========================  ================  ================
clock tree                 198.6 (3.41)      199.4 (3.05)
hold buffers               23.1 (0.40)       15.0 (0.23)
port buffers               14.4 (0.25)       14.4 (0.22)
repair buffers             178.6 (3.07)      186.9 (2.86)
resizing                   1.8 (0.03)        2.0 (0.03)
lockup latches             16.4 (0.28)       16.4 (0.25)
removed buffers            -85.7 (-1.47)     -85.7 (-1.31)
taps and end caps          0 (placed with    0 (placed with
                           the floorplan)    the floorplan)
total                      347.3 (5.97)      348.3 (5.33)
utilization, floorplan     52.0%             46.3%
utilization, sign-off      57.9%             51.7%
=========================  ================  ================

No kind of growth was cut. The largest that could be is the scan enable
tree, 164 BUFx16f of the 174 slew repair buffers (about 53 um2, 0.82
points), which a tree of smaller buffers might carry. It was not tried.

The supply pins are 24 VDD and 24 VSS straps on M6 at a 4.32 um pitch, each
across the full core width (1.08 to 65.29 um), so the top's vertical M7
straps cross every one of them about 15 times. Sign-off's static drop is
0.73% on VDD and 0.66% on VSS, both at the attribute SRAM's pins, against
the 1% per rail of the partition. The grid was left as it is.

``signoff run signoff/rpu_scoreboard.toml -j 4 --record`` passed every
check::

  SIGNOFF PASS rpu_scoreboard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ===============
Figure                           F6               F10
===============================  ===============  ===============
outline (um2)                    6,162.8          6,898.7
setup slack, func SS (ps)        10.4             11.7
hold slack, func SS (ps)         \-               2.4
hold slack, func FF (ps)         6.0              4.1
worst clock-pin slew, TT (ps)    28.4             15.8
port register skew, SS (ps)      \-               25.4 (limit 41.65)
placed cells                     18,964           18,935
utilization                      57.9%            51.7%
static IR drop                   0.73%            0.73%
power, workload (mW)             9.9              9.9
===============================  ===============  ===============

Hold is met but not with the 6 ps kept for flat timing. The repair against
extraction runs once here and left the input ``cp_credit`` within the
margin::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Timing: setup WNS 11.7 ps, TNS 0.0 ps, hold WNS 2.4 ps, 0 slew and 0 capacitance violations

Sign-off's worst hold is that path, ``cp_credit`` to ``cp_credit_q_reg/D``,
at 2.4 ps at SS and 4.1 ps at FF, so flat timing with the top may find a
hold miss there. The views were written from this database, one corner a
session, from a copy of the SDC without ``set_driving_cell``.

The placed scoreboard is at 48.4%, outside the 3 points either side of 52%
that the floorplan and scan target check allows after placement. Paths
through the attribute SRAM rest on its typical-only view and are estimates.
Flat timing with the top was not run.

Worst paths
-----------

As read again by the sign-off command on the same database in run V2
(``make signoff`` from a clean clone of commit ``eab8692``; reports
``timing/func/SS/setup.rpt`` and ``timing/func/SS/hold.rpt``), clock
buffers left out. Setup at SS, function mode, the allocation's valid bit
into the next entry's choice::

    0.2605 ^ alloc_valid_reg/CLK
    0.3422 v alloc_valid_reg/QN
    0.4051 v place1708/Y (BUFx5_ASAP7_75t_L, fanout 53)
    0.4943 v place1707/Y (BUFx3_ASAP7_75t_SL, fanout 32)
    ...      INV, BUF, AO31, AND4, AND4, OAI21, AO31, AO21 x3, OA211
    1.0264 v _23722_/Y (OA211x2_ASAP7_75t_R), alloc_entry[2]_reg/D
    1.0579 ^ alloc_entry[2]_reg/CLK, -25.0 uncertainty, +25.3 reconvergence,
             -20.1 setup: required 1.0381
    slack +0.0117 ns

Hold, function mode, at SS where it is least (+2.4 ps; +4.1 ps at FF),
the credit input at its 30 ps minimum budget::

    0.2452 v input external delay (30 ps after the reference register
             g_row[62].stripe[24]_reg at 215.2 ps)
    0.2760 v input9/Y (BUFx2_ASAP7_75t_L), cp_credit_q_reg/D
    0.2607 ^ cp_credit_q_reg/CLK, + 8.0 uncertainty, + 5.0 hold:
             required 0.2737
    slack +0.0024 ns
