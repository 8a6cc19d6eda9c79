F9: bank sized for its utilization at sign-off
==============================================

The bank's floorplan sized its core from the scan netlist at 53%, and run F5
was signed off at 58.5%. The clock tree, hold buffers and repair added 518
um2 after the floorplan, 5.2 points of the core. The target is the
signed-off figure, and the top's outline already assumes a bank of about
11,612 um2 sized from the signed-off area.

The floorplan now sizes the core for that growth (``sign_off_growth`` 0.107
in the bank's settings, against 9.7% measured in F5). The outline went from
138.67 x 75.87 um (10,521 um2) to 143.64 x 81.00 um (11,634.8 um2), which
is 22.8 um2 (0.2%) over the 11,612 um2 that the top's outline counts on. The
bank was rebuilt from synthesis with the same netlist::

  Floorplan: core 141.48 x 78.84 um, outline 143.64 x 81.00 um
  Cells: 23644 standard cells, 8 macros, 2029 taps, SLVT 0.9%, utilization 52.9%

Utilization is cells, taps and macros over the core without fill, as in the
floorplan and scan target check. ``scripts/utilization.tcl`` reports it by
kind and fails outside 52.0% to 53.0%. On the database of F5 it gives::

  Utilization: 5886.4 um2 of a 10062.3 um2 core, 58.50%
  FAIL utilization: 58.50%, target 53.0% within one point at or below

and on that of F9::

  Utilization: 5900.9 um2 of a 11154.3 um2 core, 52.90%
  PASS utilization: 52.90%, target 53.0% within one point at or below

Growth from the floorplan to ``6_final``, by kind, in um2 and in points of
each run's own core. The kinds come from the instance names, and removed
buffers are the synthesis buffers that repair took out.

=========================  ================  ================
Growth                     F5                F9
=========================  ================  ================
clock tree                 220.8 (2.19)      209.9 (1.88)
hold buffers               181.7 (1.81)      209.4 (1.88)
port buffers               97.8 (0.97)       97.8 (0.88)
repair buffers             129.7 (1.29)      125.2 (1.12)
resizing                   0.6 (0.01)        0.5 (0.00)
lockup latches             9.0 (0.09)        8.8 (0.08)
removed buffers            -121.4 (-1.21)    -121.4 (-1.09)
taps and end caps          0 (placed with    0 (placed with
                           the floorplan)    the floorplan)
total                      518.2 (5.15)      530.2 (4.75)
utilization, floorplan     53.3%             48.1%
utilization, sign-off      58.5%             52.9%
=========================  ================  ================

No kind of growth was cut. Of the 2,861 hold buffers, 1,205 sit on input
paths, and they are what the 30 ps minimum input budget needs: the worst
hold path in sign-off is such an input (``pl_q[154]`` to
``link_q[154]_reg/D``, 6.0 ps at SS). Of the 174 slew repair buffers, 152
are BUFx16f in the scan enable tree (about 49 um2, 0.44 points). A tree of
smaller buffers would save part of that, but it was not tried.

The M6 straps that form the supply pins were checked and left as they are.
There are 18 VDD and 19 VSS straps, 0.288 um wide at a 4.32 um pitch, and
each runs across the full core width (1.08 to 142.56 um) and over the
SRAMs. The top's vertical M7 straps at 4.32 um therefore cross every one of
them about 32 times. Sign-off's static drop over these pins is 0.33% on VDD
and 0.35% on VSS, against the 1% per rail of the partition.

``signoff run signoff/rpu_bank.toml -j 4 --record`` passed every check::

  SIGNOFF PASS rpu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ===============
Figure                           F5               F9
===============================  ===============  ===============
outline (um2)                    10,521           11,634.8
setup slack, func SS (ps)        6.2              4.0
hold slack, func SS (ps)         6.5              6.0
hold slack, func FF (ps)         5.2              6.1
worst clock-pin slew, TT (ps)    26.0             24.6
port register skew, SS (ps)      22.3             26.4 (limit 41.65)
worst data slew, SS (ps)         318.5            290.6 (limit 320)
placed cells                     23,391           23,644
utilization                      58.5%            52.9%
static IR drop                   0.39%            0.35%
power, workload (mW)             81.8             81.6
===============================  ===============  ===============

The routed bank missed setup by 13.4 ps and hold by 12.6 ps once
extracted, and the repair against extraction took two rounds. The first
round's hold repair put a delay cell (HB4xp67) on ``dl_data[114]``, which
then missed setup by 31.3 ps. The second round recovered it, and the third
extraction was clean::

  Timing: setup WNS -31.3 ps, TNS -31.3 ps, hold WNS -2.1 ps, 0 slew and 0 capacitance violations
  Route: 14 nets to route again after round 2
  Timing: setup WNS 4.0 ps, TNS 0.0 ps, hold WNS 6.1 ps, 0 slew and 0 capacitance violations

The views were written from this database, one corner a session, from a
copy of the SDC without ``set_driving_cell``. A slow view written with the
driving cell for comparison had its arcs 19 to 45 ps longer.

The placed bank is at 49.1%, so the floorplan and scan target check, which
allows 3 points either side of 53% after placement, fails on it
(``utilization/placed``). Paths through the delta SRAMs rest on their
typical-only view and are estimates. Flat timing with the top was not run.

Worst paths
-----------

As read again by the sign-off command on the same database in run V2
(``make signoff`` from a clean clone of commit ``eab8692``; reports
``timing/func/SS/setup.rpt`` and ``timing/func/SS/hold.rpt``), clock
buffers left out. Setup at SS, function mode, inside the data queue::

    0.3452 ^ u_data_queue.entry_index[6]_reg/CLK (behind u_entry_gate)
    0.4216 ^ u_data_queue.entry_index[6]_reg/QN
    0.4926 ^ place2295/Y (BUFx10_ASAP7_75t_L, fanout 58)
    0.6161 v _28871_/Y (NAND2x1_ASAP7_75t_R)
    ...      OA211, OR3, AND3, OR3, OA211, OR3, AO22, AO21 (9 levels)
    1.0959 v _29015_/Y (OA21x2_ASAP7_75t_R), u_data_queue.fifo_seen[3][1]_reg/D
    1.1416 ^ u_data_queue.fifo_seen[3][1]_reg/CLK, -25.0 uncertainty,
             -16.7 setup: required 1.0999
    slack +0.0040 ns

Hold, function mode, at SS where it is least (+6.0 ps; +6.1 ps at FF),
the link input at its 30 ps minimum budget, with its input hold buffer::

    0.3157 v input external delay (30 ps after the reference register
             gf_p[149]_reg at 285.7 ps)
    0.3470 v hold3975/Y (BUFx2_ASAP7_75t_R)
    0.3691 v input1121/Y (BUFx2_ASAP7_75t_L), link_q[154]_reg/D
    0.3503 ^ link_q[154]_reg/CLK, + 8.0 uncertainty, + 5.0 hold:
             required 0.3633
    slack +0.0060 ns
