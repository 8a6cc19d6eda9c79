D1: detailed routing attempts in one session
============================================

Run V4's start 14 stopped in its mending stage. The first routing attempt
stood at 124 violations after pass 1 and stopped in pass 2 on
``[ERROR DRT-1231] Pin u_arbiter.dl_data\[146\]_reg/SI does not have
access point``. The retry in ``route_detailed`` (``flow/rpu_top/routed.tcl``)
then started an incremental global route again, took the wires off that
cell's nets and routed a second time in the same session. Its first pass
read 31,739 violations, which is as many as a route of the whole top.

The probe script ``scripts/route_retry_probe.tcl`` repeats the parts of
that retry on a routed partition. Each mode ran in a session of its own
at 2 threads on the scoreboard's ``5_route.odb`` of this session's build
(the flow of commit ``865819c``; 18,894 signal nets with wires, 205,902
guides). The figures are the router's violations after each pass
(``DRT-0199``), with 3 passes at most.

==================  ==========================================  ======================
Mode                What it does                                Violations by pass
==================  ==========================================  ======================
``gr_twice``        incremental global route started twice,     15, 0; guides
                    20 nets unwired, the global route ended     205,902 before and
                    (``-allow_congestion``), then the route     after
``second_call``     20 nets unwired and routed, then 20 other   first 15, 0;
                    nets unwired and routed in the same         second 19, 0
                    session
``obstruction``     a scan flop's 5 nets unwired, M1 to M3      first 54, 29, 29, 7;
                    obstructions over it, routed; the           second 14, 14, 14,
                    obstructions taken out of the database,     14
                    routed again
``obstruction_pa``  the same, with ``pin_access`` before the    first 54, 29, 29, 7;
                    second routing                              second 0
``no_access``       a scan flop's pins without preferred        first 27, 1, 1, 0;
                    access points, its nets unwired, routed     second 0
                    without pin access analysis; then routed
                    with it
==================  ==========================================  ======================

What the probes show:

- The global-route calls of the old retry do not, by themselves, make
  the router start again. The incremental global route left every guide
  in place, and the route began where a plain route begins.
- A second routing in one session resumes from the first one's result
  when the first one finished.
- The router keeps its own copy of the design from one call to the next.
  An obstruction that was taken out of the database between the two
  calls still held 14 violations through every pass of the second
  routing. The ``pin_access`` command clears that copy and reads the
  design again, and with it the second routing ended with 0 violations.
- The kept-wire check of ``route_detailed`` passed every routing. In every
  mode it stopped, with the net's name, on a bad input: the wire of one
  net (``_00100_``) taken off without the router being asked to route it.

No probe reproduced a stop inside the detailed route. Mode ``no_access``
clears the preferred access points of a scan flop's pins, unwires its
nets and routes without pin access analysis (``-no_pin_access``). The
router did not stop: it routed those pins with 27, 1, 1 and 0 violations,
and the routing after it read 0. So the cause of start 14's 31,739 is
inferred, and not seen. That retry worked on the router's copy as the
failed attempt left it, and the database's wires were not read again.
The router writes the database only at its end, so the failed attempt
should have left the database's wires in place. If it did, the kept-wire
check, which reads the database, would have passed start 14's attempts,
and what mends that case is the fresh read by ``pin_access``. The check
catches a loss of wires that reaches the database.

Change (commit ``e7d6ae1``)
---------------------------

- Before each new attempt, ``route_detailed`` now calls ``pin_access``,
  so the router reads the design again from the database, wires and all.
- The retry keeps the guides of every net and no longer routes globally.
- Each attempt records the nets that hold wires when it begins. After the
  attempt, the stage stops where any of them holds none: it names them in
  its log and in ``<tag>_lost_wires.txt``.
- The top's detailed route, the change's routing and the mending stage all
  use this procedure.

Reproduce: ``PROBE_DB=build/rpu_scoreboard/5_route.odb PROBE_MODE=<mode>
PROBE_OUT=<folder> openroad -no_splash -exit scripts/route_retry_probe.tcl``.
