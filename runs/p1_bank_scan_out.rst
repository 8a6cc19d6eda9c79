P1: bank placement, scan outputs and the scan enable
====================================================

The first placement of ``rpu_bank`` missed timing by 206 ps, and every
failing path ended at a scan output::

  Startpoint: scan_lockup_3_19 (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[3] (output port clocked by clk)
  -205.9   slack (VIOLATED)

The scan stitch ended each chain segment on a lockup latch. The latch passes
the last bit in the second half of the cycle, so the bit left the partition
about 420 ps after the edge and missed the 500 ps output budget. The same
report showed a 22 ns slew on every ``SE`` pin, because ``scan_en`` was held
by case analysis during repair and its net was never buffered.

The stitch now ends a segment on a flop, and hold between levels is left to
the top's tree and hold repair. Lockup latches remain only where a chain
changes clock-gate branch inside a level. The flow leaves ``scan_en`` free
of case analysis during repair, so the net gets a buffer tree.

========================  ==========  ==========
Figure                    P1          P2
========================  ==========  ==========
WNS (ps)                  -205.9      8.0
TNS (ps)                  -1,425.8    0.0
Worst slew (ps)           22,332      under 320
========================  ==========  ==========

P2 also carries the bank's data queue at five credits, which the full-rate
workload needed, so its cell count is higher.
