T5 and T6: the top routed
=========================

Run T5 built ``rpu_top`` from synthesis on the floorplan that runs T1 to T4
led to (commit ``680eea3`` and its flow). Its clock tree stage nearly met
setup::

  Timing: setup WNS -4.2 ps, TNS -7.2 ps, hold WNS 5.4 ps, 61 slew and 0 capacitance violations
  Cells: 50218 standard cells, 5 macros, 4435 taps, SLVT 1.6%, utilization 41.9%

and global routing converged for the first time, after 22 extra passes and
20 minutes::

  Total          8618665       2233655           25.92%             0 /  0 /  0

With global-route parasitics, setup repair left 22 endpoints failing, the
worst -523.0 ps at ``rd_slot[8]_reg``. The route guide of its net
(``bank_rd_slot[8]``, from ``u_bank2``) runs from y = 4.6 um to 132.8 um on
M2 and M3: to clear the band, the router sent it down the channel beside
``u_bank2`` and along the die's edge margin below the bank row, about 300 um
of low metal. Hold repair against the same parasitics then found 1,747
endpoints (-46.6 ps, on the data port queues) and had not finished its
first pass, nor the incremental reroute after it, within 70 minutes, so T5
was stopped.

Run T6 routed T5's clock-tree database without hold repair at global route
(``route_hold_repair 0`` in the top's settings). Global routing gave the
same result in 19 minutes, setup repair left 199 endpoints and -567.0 ps on
the same register, and detailed routing started from 30,060 violations
(11,093 after the first pass, 1,515 after the third).

Not run in T5 and T6: repair against extraction on the routed top. The
partitions' views of the scoreboard changed under T5 (run F6 replaced F3
after T5's floorplan), so T5 and T6 were balanced against the F3 views and
are judged against the F6 ones.

From its 41st pass, T6's detailed routing held 3 to 7 violations, and its
58th pass had worked on one tile with one thread for over 20 minutes when
this record was written. The route stage saves no database before detailed
routing ends, so nothing of T6 could be taken further in this session.
