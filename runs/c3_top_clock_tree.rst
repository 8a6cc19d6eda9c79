C3: top clock tree, partitions on their own trunk
==================================================

The first clock tree of ``rpu_top`` clocked its own registers up to 798 ps
after the root, against 332 ps at the clock pin of ``u_bank1``, and hold
repair then added 10,905 buffers::

  Clock clk
   797.92 source latency u_arbiter.dl_data[53]_reg/CLK ^
  -332.05 target latency u_bank1/clk ^
  [INFO RSZ-0046] Found 6342 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 10905 hold buffers.

The tree builder puts every sink that is not a register on one macro tree:
the five partition clock pins, which carry their insertion delay (327 ps in
the bank's slow view), and the 23 clock gates. It balances that tree by
the partitions' insertion delay, so each clock gate got a chain of about
16 delay buffers (285 ps) in front of it, and the gate's own tree of three
or four levels (110 to 150 ps) then came on top. The register tree was
delayed to match, and the partition pins sat at the end of a tree centred
on the die, 438 to 554 ps from the root.

``flow/rpu_top/clock.tcl`` now builds the tree in three steps. The builder
makes the tree of the top's own registers and clock gates with the
partition pins taken off it. The partitions get a trunk of BUFx12f buffers
every 60 um along the band from the clock port, with a tap beside each
clock pin, and their taps are padded so that every partition's registers
(pin arrival plus its view's insertion delay) are clocked together. The
gated branches are padded to the mean of the free registers, and the top's
tree is then delayed at its root until the top's mean register arrival
meets the partitions'. All figures are estimates at the slow corner with
placement parasitics and M5 clock wires.

The first run of this (C3a) counted each partition by its view's maximum
insertion delay, as the builder does. The bank's arcs put its input
registers near 200 ps and its result registers near 285 ps
(``clk`` to ``rl_p[84]`` is 377 ps, of which 92 ps is the register and its
output buffer), so the top was balanced 70 ps late against them. The
second run (C3b) counts the middle of the view's minimum and maximum
(258 ps in the bank, 208 ps in the scoreboard).

==========================================  ==============  ==============  ==============
Figure                                      P4 tree         C3a             C3b
==========================================  ==============  ==============  ==============
latest top register (skew report, ps)       797.9           793.2           724.9
``u_bank1`` clock pin (skew report, ps)     332.1           372.7           372.8
partition clock pins (ps)                   \-              425 to 524      425 to 491
partition registers, by insertion (ps)      \-              749 to 761      683 to 699
top registers (ps)                          \-              707 to 809      638 to 741
hold buffers after the tree                 10,905          10,660          9,255
cells after the tree                        54,096          53,881          52,468
setup WNS / TNS (ps)                        -84.2 / -1,005  -95.5 / -1,488  -117.3 / -1,103
hold WNS (ps)                               5.6             5.5             4.8
==========================================  ==============  ==============  ==============

The first two rows are the stage's own ``report_clock_skew`` lines, which
leave out the partitions' insertion delay. The P4 tree put ``u_bank1``'s
registers at about 490 to 660 ps (332 plus 188 to 327), some 140 to 280 ps
before the latest top register.

The partitions and the top's registers are now clocked together, and the
latest top register came 73 ps earlier, but the common latency stays near
690 ps, because the far bank's clock pin is 450 um from the clock port on
the west edge and the trunk takes 430 ps to reach it (about 45 ps per 60 um
stage). The hold buffers fell by 15% only, because most of them do not
come from the partitions. Sampled hold buffers sit mostly on the ``par_``
and ``dat_`` inputs: with a minimum input delay of 0 from the mean register
arrival, a register clocked 40 to 60 ps after the reference register at the
fast corner, with the 5% derates on the branches below their common point,
needs five buffers an input bit, and the buffers are put in front of each of
the four registers that a ``par_`` bit loads. The egress registers
(``u_egress.port_clk``, ``join_clk``) and the head of the new-data queue
came out 45 to 50 ps after the mean, so their padding overshot.

The worst setup paths are not from the tree. ``rd_slot`` from ``u_bank3``
to ``u_scoreboard`` crosses about 500 um of top wire behind one BUFx16f
(1.5 ns of slew at the pin, -117.3 ps), a line that the plan says to
register once at the junction if it fails. ``cmd_valid``, ``dat_new_valid``
and ``dat_old_valid`` enable the clock gates of their queue slots straight
from the port (-86.5 ps), the bank's early-gate problem of run C1 again.

Open: a faster partition trunk (wider buffers on M7) to bring the common
latency down, the egress padding, the ports' clock-gate enables and the
``rd_slot`` line (RTL), and hold repair on each input port's net ahead of
its fan-out rather than at every register.
