F4: bank sign-off, one clock pin over the slew limit
=====================================================

The bank was rebuilt from synthesis with the parity link register loading on
every edge, the data entry gate enabled from registered state, the 30 ps
minimum input delay and the final stage that writes its database before
extraction. After routing, the flow's extracted report still missed hold and
slew::

  Timing: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS -1.2 ps, 65 slew and 0 capacitance violations
  _27140_/A1                            320.00  386.25  -66.25 (VIOLATED)

The route stage repairs against the global-route estimate. On the bank's
port nets that estimate gave up to five times the extracted capacitance, so
a hold buffer looked 50 ps slower than it is, and the repair stopped short.
The slew misses were on five nets with up to 120 loads. The finish
stage now runs the bank's ECO script ahead of fill, as for the scoreboard
(run F3): it extracts the routed database in a session of its own, repairs
slew, setup and hold against that SPEF at both corners, buffers any endpoint
that the repair leaves short, and routes the changed nets again::

  [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
  [INFO RSZ-0032] Inserted 149 hold buffers.
  Route: 311 nets to route again after the repair
  Route: 0 violations after the repair
  Timing: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 2.5 ps, 0 slew and 0 capacitance violations

With the 30 ps minimum input delay the input hold of F1 is gone, and the port
registers sit within 34 ps of the mean. ``signoff run signoff/rpu_bank.toml``
passed 26 checks, among them slack, electrical, routing, DRC and LVS, and
failed one::

  FAIL  clocks  slew/func/TT: 65.136 ps (at most 60), u_delta_former.write_delta[137]_reg/CLK; 1 of 4674 pins over

The tree builder had left that register on a trunk net, beside the eight
leaf buffers of its gate's subtree and a dummy load, so it saw the trunk's
slew and was clocked a buffer early. One other register was left the same
way (``u_data_queue.g_fifo[2].data[13]_reg``), and it is the port register
farthest from the mean, 33.6 ps early at SS. The bank's clock script now
gives every such register a leaf buffer of its own after the tree is built,
and the bank is rebuilt from the clock tree (run F5).

===============================  ===============  ===============
Figure                           F1               F4
===============================  ===============  ===============
setup slack, func SS (ps)        -79.3            7.9
hold slack, func SS (ps)         -64.3            1.4
hold slack, func FF (ps)         -39.2            6.0
pins over the slew limit         208              0
worst clock-pin slew, TT (ps)    46.0             65.1
port register skew, SS (ps)      39.6             33.6 (limit 41.65)
routing and DRC                  failed           clean
placed cells                     25,600           23,467
utilization                      60.1%            58.6%
===============================  ===============  ===============

Paths through the delta SRAMs rest on their typical-only view and are
estimates. Flat timing with the top was not run.
