Modra-RPU integration notes
===========================

Modra-RPU reaches your chip as one hard block, ``rpu_top``, built in ASAP7 at
1.2 GHz. The block is an L of 463.54 by 309.15 um (run T13) whose north-east
quarter is left for the stripe cache. It contains the port queues, the decoder and
the crossbar, four hardened delta banks (``rpu_bank``, ``u_bank0`` to
``u_bank3``), the hardened ordering scoreboard (``rpu_scoreboard``,
``u_scoreboard``) and 33 SRAMs. What the ports do is specified in Modra-RPU
interface. These notes give what you need to place, clock, reset, power,
time and test the block.

Limits and protocol figures are those of Modra-RPU interface and Modra-RPU
plan. Measured figures name the run that gave them (see the run records).
The top's figures below come from run F18 on run T24, which does not sign
off: its timing, slew, drop, routing, DRC and LVS pass, and the port
register skew at SS exceeds its limit by 0.005 ps on one register (see the
README); they stand for the final database until one signs off.

Hand-off set
------------

``make handoff`` writes the set to ``build/handoff``, one folder a level,
from the final database of each level and the partition views. It builds
no stage, and stops with a list of what is missing if a final product is
not there. Every netlist, SPEF and SDC file is written from the level's
final database. The GDS, the partition views and the scan chain reports are
copies. The target also checks that each partition in the top's GDS equals
the partition's own GDS.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Contents
   * - ``rpu_top/rpu_top.gds``
     - layout of the block, with the partitions' layouts merged
   * - ``rpu_top/rpu_top.v``, ``rpu_top_pg.v``
     - netlist with partitions as modules without contents, plain and with
       ``VDD`` and ``VSS``
   * - ``rpu_top/rpu_top.spef``
     - parasitics of the top level
   * - ``rpu_top/rpu_top_func.sdc``, ``rpu_top_shift.sdc``
     - constraints of modes ``func`` and ``shift``
   * - ``rpu_top/rpu_top_scan_chains.txt``
     - order of every scan chain
   * - ``NAME/NAME.lef``
     - abstract of partition ``NAME``
   * - ``NAME/NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model of the partition at SS, TT and FF
   * - ``NAME/NAME.v``, ``NAME_pg.v``, ``NAME.spef``,
       ``NAME_scan_chains.txt``
     - netlists, parasitics and scan chains of the partition
   * - ``NAME/NAME_func.sdc``, ``NAME_shift.sdc``
     - port budgets of the partition in each mode
   * - ``NAME/6_final.gds``
     - layout of the partition, under the name that the top's sign-off reads
   * - ``black_boxes.txt``
     - cells without layout, and how often each is placed
   * - ``sources.txt``, ``SHA256SUMS``
     - origin and checksum of every file

``NAME`` is ``rpu_bank`` or ``rpu_scoreboard``. Each timing model gives
the setup and hold check of an input pin as a table over the pin's
transition, from 0 to 320 ps in the kit's own slew steps, and includes the
partition's derates (5% on-chip variation and 10% on the SRAMs), so that
your timing of the top through the models agrees with flat timing across
both levels: within 1.4 ps at every partition input on run T26 (run W1).
Beyond 320 ps the timer extrapolates. Output arcs are tables over the
load, as the timer writes them. The kit's extraction rules
hold one process corner, so each level has one SPEF, which serves every
timing corner. Each SDC was written by the timer after it had resolved the
port budgets on the built clock tree, so it stands alone and names the
register that the budgets count from (see Port timing). The timer read each
written SDC back and timed the layout as its source constraints did.

The delta SRAM (``fakeregfile_128x64``, 32 placed) and the attribute SRAM
(``fakeram7_64x28``, one placed) have no layout in the kit. They are empty
cells in every GDS of the set, so your DRC and LVS must treat them as black
boxes.

The top's sign-off reads the partitions from the set with
``signoff run signoff/rpu_top.toml -D views=build/handoff -D partitions=build/handoff``.

Floorplan and notch
-------------------

The notch is the die's north-east quarter, above x = 231.77 um and
y = 154.58 um. The block draws no shape and puts no bump there, and its
database blocks the notch for placement, on M1 to M9 and on the pad layer
(run F7). You place the stripe cache in the notch, facing the ``par_`` pins
on its west inner edge and the ``pqo_`` pins on its south inner edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 24 30 12

   * - Pins
     - Count
     - Edge
     - Position (um)
     - Layers
   * - ``dat_new_*``, ``dat_old_*``
     - 536
     - west
     - y 86.5 to 154.3
     - M4, M6
   * - ``cmd_*``
     - 66
     - west
     - y 154.7 to 179.7
     - M4, M6
   * - ``cpl_*``
     - 34
     - west
     - y 180.2 to 192.7
     - M4, M6
   * - ``rst_n``, ``scan_*``
     - 18
     - west
     - y 193.3 to 199.4
     - M4, M6
   * - ``clk``
     - 1
     - notch, west inner edge
     - x 231.1, y 155.5
     - M6
   * - ``par_*``
     - 1,035
     - notch, west inner edge
     - x 231.1, y 156.6 to 222.5
     - M4, M6
   * - ``pqo_*``
     - 1,035
     - notch, south inner edge
     - x 239.9 to 375.7, y 153.9
     - M5, M7

Positions are pin centres from the floorplan of run T13. The notch pins stand
0.7 um inside its edge, and each stands on a track that no power strap crosses. Bit i of ``par_p``,
``par_q``, ``pqo_p`` and ``pqo_q`` stands beside bit i + 256 of the same
bus. The block routes signals on M1 to M7 and power on M8 and M9 over the
whole L, so your chip's wires can cross only the notch.

Clock
-----

``clk`` is the only clock. It runs at 833 ps in mode ``func`` and 4.0 ns in
mode ``shift``, with 25 ps of setup and 8 ps of hold uncertainty. It enters
at the notch corner, and the block's tree clocks the partitions' registers
together with the top's own.

==========================================  ============  ============  ============
Mean arrival at the block's registers       SS            TT            FF
==========================================  ============  ============  ============
mode ``func``                               467.8 ps      352.3 ps      287.6 ps
mode ``shift``                              467.8 ps      352.3 ps      287.6 ps
==========================================  ============  ============  ============

The table gives the sign-off command's figures on the previous RTL's
layout. On the fixed design's signed-off layout (run V4, start 16) the
sign-off read 437.8, 329.4 and 269.6 ps in mode ``func``; use those for
this layout.
The older figures are those of run F21 on run T26 (the
same in run F18 on run T24; run F17 on run T23 read 467.7, 352.3 and
287.5 ps, run F16 on run T20 476.6, 360.2 and
294.8 ps; the reroute stage under runs T23 and T24 routed the clock nets
anew with every other net). ``make handoff`` reads 467.8, 352.3 and 287.5 ps in mode
``func`` and 480.4, 361.2 and 294.5 ps in mode ``shift``, in which every
clock gate is open. The timer
finds a different mean in each mode, and every port budget counts from the
mean of its own mode. Deliver the edge to the ``clk`` pin earlier
than to the registers on your side of each port, by the mean arrival in the
table, so that both ends of every port path are clocked together.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. Hold it low for at least
8 cycles. The block, the sequencer, the host DMA and the stripe cache must
be reset in the same cycles, because every end of every link drops its
credits. Which updates you send again after a reset is given in Modra-RPU
interface, section Clock and reset.

The block's internal reset ends within 16 cycles after ``rst_n`` rises, and
only then does it return its ingress credits. If ``rst_n`` is first high in
cycle r, its first credit pulse comes in cycle r + 4. Credits that you
return on ``pqo_credit`` and ``cpl_credit`` count from cycle r, so none
returned in that cycle is lost.

Credits
-------

Every link is credit based. A sender may transfer one item in a cycle in
which its credit count is not zero, and the count then falls by one. A
credit pulse in cycle t can be spent from cycle t + 1. Each count is zero in
reset, and a receiver returns its whole depth after reset as one pulse per
cycle. A transfer without a credit is an error of the sender, and the
block's behaviour after it is undefined.

=============  =========  ================  =======  ===========================================
Link           Direction  Receiver          Credits  Credit returned
=============  =========  ================  =======  ===========================================
``cmd_``       in         block             4        2 cycles after the transfer at the earliest
``dat_new_``   in         block             5        3 cycles after the transfer at the earliest
``dat_old_``   in         block             5        3 cycles after the transfer at the earliest
``par_``       in         block             3        in the cycle after the beat was accepted
``pqo_``       out        stripe cache      any      by you, counted up to 15
``cpl_``       out        sequencer         any      by you, counted up to 15
=============  =========  ================  =======  ===========================================

A ``pqo_`` credit returned in cycle t pays for a parity acceptance in cycle
t + 4 at the earliest, and the block holds each ``pqo_`` credit for at least
10 cycles. The stripe cache therefore needs 10 credits for one result beat a
cycle and 5 for the sustained rate of one sector every 16 cycles. Credits
returned beyond 15 without items in between are lost.

Port timing
-----------

Budgets are the delays outside the block, counted from the mean clock
arrival at its registers. They assume that a ``BUFx4_ASAP7_75t_R`` drives
each input and that each output drives 4 fF. The minimum delay is 0 at
every port in both modes, so an input must not change before the mean
arrival, and an output can change right after it.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Ports
     - Direction
     - ``func``
     - ``shift``
   * - ``cmd_valid``, ``cmd_data``, ``dat_new_*``, ``dat_old_*``,
       ``rst_n``, ``cpl_credit``, ``scan_en``, ``scan_in``
     - in
     - 420 ps
     - 420 ps
   * - ``cmd_credit``, ``dat_new_credit``, ``dat_old_credit``
     - out
     - 420 ps
     - 380 ps
   * - ``par_valid``, ``par_entry``, ``par_beat``, ``par_p``, ``par_q``,
       ``pqo_credit``
     - in
     - 300 ps
     - 420 ps
   * - ``par_credit``, every ``pqo_`` output
     - out
     - 300 ps
     - 380 ps
   * - ``cpl_valid``, ``cpl_data``, ``scan_out``
     - out
     - 380 ps
     - 380 ps

In the hand-off SDC, each delay has a ``-reference_pin`` on the register
whose clock arrival lies nearest the mean at every corner. On the final
database of run T26 this register is ``u_parity.hold_p[10]_reg`` in mode
``func`` and ``u_decoder.coefficient[0][6]_reg`` in mode ``shift`` (``make
handoff``; on run T24's, ``u_parity.hold_q[38]_reg`` in mode ``func``).

Each partition has one set of budgets for every placement, also counted
from the mean arrival at its own registers. You need them only to time a
partition alone.

======================================  ============  ============  ============  ============
Every partition port but ``clk``        Input max     Input min     Output max    Output min
======================================  ============  ============  ============  ============
mode ``func``                           600 ps        20 ps         500 ps        0
mode ``shift``                          2,000 ps      20 ps         2,000 ps      0
======================================  ============  ============  ============  ============

``scan_en`` of a partition and ``scan_in`` of the scoreboard keep a minimum
input delay of 0, because they come straight from pins of the block. Every
other input comes from a register, and 20 ps lies below the fastest flop's
clock-to-output at the fast corner (``DFFHQNx1_ASAP7_75t_SL``, 21.1 ps after
the 5% early derate).

Parity to P'/Q' latency
-----------------------

A parity beat that is accepted at once leaves as its P'/Q' beat exactly 7
cycles after the cycle in which ``par_valid`` carried it. The latency is the
same for every bank. A beat is accepted at once when it is at the head of
the parity queue, its bank (``entry[1:0]``) took no beat in the previous
cycle, and a ``pqo_`` credit is free. A beat that waits leaves that many
cycles later, and result beats leave in the order of acceptance. Send two
beats whose entries share a bank at least two cycles apart to avoid the
wait.

==================================  ============  =====================================
Figure                              Value         Run
==================================  ============  =====================================
latency, each of the four banks     7 cycles      bench ``latency``, runs F5 and F6
bound of the specification          8 cycles      \-
sustained rate, 800 ns fetch        16.00 cycles  bench ``workload``, runs F5 and F6
==================================  ============  =====================================

Power
-----

Each partition joins the top's M7 straps through its VDD and VSS pins on M6.
The top feeds its grid from bumps on M9, and the static IR drop of the two
levels adds up to the specification's 3% per rail.

==================  ======  ============  ============  =================  ===========
Level               Copies  Power each    IR drop       Share of the drop  Run
==================  ======  ============  ============  =================  ===========
``rpu_bank``        4       81.6 mW       0.35%         1%                 F9
``rpu_scoreboard``  1       9.9 mW        0.73%         1%                 F10
``rpu_top``         1       54.5 mW       1.09%         2%                 F18
block                       390.8 mW      1.82%         3%                 F9, F10, F18
==================  ======  ============  ============  =================  ===========

The top's drop is its worse rail (VSS; VDD 0.89%), and the block's is the
sum of the worst partition's and the top's.

Power is that of the workload run at TT, at one sector every 16 cycles, and
includes 2.5 mW for each delta SRAM and 1 mW for the attribute SRAM.

The block needs its supply fed from above at the points of
``signoff/rpu_top.bumps.toml``, as bumps or as the via stacks of your own
grid. The feed stands in columns on the M9 straps, one on every partition's
centre line and an eighth of the bank pitch apart (19.33 um). Along a column
a 16 um pad stands every 20 um, VDD and VSS alternating, with the phase
flipped from one column to the next. No pad stands over the notch. The drop
figures hold only for this feed.

======================  ============  ============
Feed (run T13)          VDD           VSS
======================  ============  ============
pads                    124           125
pitch along a column    40 um         40 um
column pitch            19.33 um      19.33 um
======================  ============  ============

Scan
----

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, both on the west edge. It passes a segment in
``u_scoreboard``, ``u_bank0``, ``u_bank3``, ``u_bank2`` and ``u_bank1`` in
that order, as the RTL connects them, and then the top's own flip-flops. Hold ``scan_en`` at 1
to shift at 250 MHz, which also opens every clock gate, and at 0 in
function mode. Every flip-flop passes its bit on inverted, because the scan
flip-flop has only an inverted output. The order of each chain is in the
``_scan_chains.txt`` file of each level.

==========================================  ==================  ===========
Chain figure                                Value               Run
==========================================  ==================  ===========
flip-flops in each chain                    4,151               F7
of them in ``u_bank0`` to ``u_bank3``       579 or 580 each     F5
of them in ``u_scoreboard``                 569 or 570          F6
inversions from scan_in to scan_out         4,151               F7
lockup latches in the top                   23                  F7
==========================================  ==================  ===========

A chain therefore delivers at ``scan_out[k]`` the complement of the bit that
entered ``scan_in[k]`` 4,151 shift cycles before. The lockup latches add no
shift cycle.

Estimates
---------

Neither SRAM has a slow or a fast view. Their typical Liberty is used at
every corner with a 10% derate, so these figures are estimates:

* slack on paths through the delta SRAMs (in each bank, the read ahead of
  the GF unit) and through the attribute SRAM, and so the partitions'
  slack in runs F5 and F6,
* the power of each level, which counts the SRAM power that the
  specification assumes rather than a model of it,
* the IR drop of each level, which rests on that power.

The SRAMs are empty in the GDS, so DRC and LVS of the set check only what
surrounds them.
