F5: bank sign-off after the leaf buffers and repair rounds
==========================================================

The bank's clock script now gives each register that the tree builder left
on a trunk net a leaf buffer of its own (run F4). It found the two
registers of F4::

  Clock: leaf buffer for u_data_queue.g_fifo\[2\].data\[13\]_reg/CLK
  Clock: leaf buffer for u_delta_former.write_delta\[137\]_reg/CLK

The bank was rebuilt from the clock tree. One repair against extraction was
not enough this time. It met setup and slew, but an SRAM write-data input
that it had left within the hold margin came out 1.9 ps short once the
changed nets were routed and extracted again::

  Timing: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS -1.9 ps, 0 slew and 0 capacitance violations
  u_delta_former.write_delta[229]_reg to u_ram_g0_w3.u_ram/wdata_in[37], -1.9 ps at FF

The bank's ECO script therefore repairs in rounds. Each round extracts the
database that the last one routed, stops if setup, hold, slew and
capacitance are met, and otherwise repairs, buffers at its register each
endpoint still within the 6 ps hold margin, and routes the changed nets
again. The second round needed one hold buffer::

  Route: 128 nets to route again after round 1
  Route: 2 nets to route again after round 2
  Timing: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 6.0 ps, 0 slew and 0 capacitance violations

A third round that repaired a clean design stopped on a stale global route
(``RSZ-0074``), which is why a round now ends the loop as soon as its
extraction is clean.

``signoff run signoff/rpu_bank.toml -j 8 --record`` then passed every
check::

  SIGNOFF PASS rpu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ===============
Figure                           F4               F5
===============================  ===============  ===============
setup slack, func SS (ps)        7.9              6.2
hold slack, func SS (ps)         1.4              6.5
hold slack, func FF (ps)         6.0              5.2
worst clock-pin slew, TT (ps)    65.1             26.0
port register skew, SS (ps)      33.6             22.3 (limit 41.65)
worst data slew, SS (ps)         317.5            318.5 (limit 320)
placed cells                     23,467           23,391
utilization                      58.6%            58.5%
DRC violations                   0                0
static IR drop                   0.39%            0.39%
===============================  ===============  ===============

The leaf buffers brought the worst clock pin down to 26 ps and the port
registers to within 22.3 ps of the mean. The worst data slew is 1.5 ps under
its limit at SS. The worst FF hold in sign-off (5.2 ps) is 0.8 ps below the
flow's own figure and below the 6 ps kept for flat timing, so flat timing
with the top may find a hold miss inside the bank.

Paths through the delta SRAMs rest on their typical-only view and are
estimates. Flat timing with the top was not run.
