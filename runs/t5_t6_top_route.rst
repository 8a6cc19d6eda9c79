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
58th pass worked on one tile with one thread for 43 minutes. It ended after
its 64th pass, 1 hour 59 minutes in all, with 2 violations::

  Route: 2 violations after detailed routing
  Timing: setup WNS -573.8 ps, TNS -9201.9 ps, hold WNS -54.1 ps, 1242 slew and 1 capacitance violations
  Cells: 50339 standard cells, 5 macros, 4435 taps, SLVT 3.0%, utilization 42.0%

These timing figures use global-route parasitics. The route stage repairs
no slew after global routing, and the detours left 1,242 slew violations.
The route stage now saves the globally routed database before detailed
routing, and the top stops detailed routing after 12 passes.

The finish stage then filled, wrote the database, the netlist and the DEF,
and extracted the top. With extracted parasitics at the slow corner::

  Timing: setup WNS -661.0 ps, TNS -38408.0 ps, hold WNS -62.0 ps, 2575 slew and 3 capacitance violations

The worst paths are the ready line from ``u_bank2`` (-661.0 ps) and the
select of each bank's parity-link mux, from ``u_parity.upper`` to
``u_bank1``, ``u_bank2`` and ``u_bank3`` (-562.7, -531.3 and -351.3 ps),
whose 1,024 loads a bank were buffered for placement wires, not for the
routed detours. The stage's own drop analysis read 20.68% on VDD with
vectorless activity, and stopped on VSS::

  [WARNING PSM-0039] Unconnected instance FILLER_251_8291/VSS at location (447.984um, 149.580um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

All 238 unconnected instances stand in the band's top row east of the notch
corner, whose VSS rail lies on the notch edge (y = 149.58 um) and was left
out of the grid under the notch's blockage. The floorplan must end the rows
east of the corner one row lower, or the rail must be drawn, before the top
can pass its grid and LVS checks. The stream list that the stage writes
after its drop analysis was written by hand with the same entries, and the
GDS streamed from it.
