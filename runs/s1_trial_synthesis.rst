S1: trial synthesis and the scoreboard depth
============================================

Every level was synthesized at full size with ``make synth`` (Yosys with
``read_slang``, LVT, RVT and SLVT cells, flops mapped to DFFHQN and swapped
to SDFH in the floorplan stage). The cell counts below include the clock
gates and exclude the SRAMs.

==================  =======  =============  ================
Level               Planned  Synthesized    Sign-off limit
==================  =======  =============  ================
``rpu_bank`` (x4)   20,000   18,459         40,000
``rpu_scoreboard``  19,000   16,944         38,000
``rpu_top``         16,000   33,750         32,000 (x 1.5)
==================  =======  =============  ================

The scoreboard grows with ``SB_DEPTH``, so its largest accepted value, 64,
comes nearest the planned 19,000 cells, and ``SB_DEPTH`` stays at 64. The top
is twice its planned size because its queues and the 1,024-bit parity and
result paths are made of flops and AND-OR muxes: the parity queue and port
hold about 6,200 cells each and the egress join 3,700. The queue depths were
cut to their credit round trips (parity 3, data 5) before this run, which
saved about 2,800 cells. Nothing was padded or cut beyond that, so the
planned sizes in the plan are corrected to these counts. The top's count is
within 1.5 times its sign-off setting of 32,000.

About 135,000 cells are placed in all (P2 to P4), against the 115,000
planned.
