F7: the first full sign-off run of the top
==========================================

``signoff run signoff/rpu_top.toml`` ran in full on the routed top of run T6
(``build/rpu_top``, copied from the run's folder), with the partitions of
runs F5 and F6 and their views. It is the first sign-off run of the top, and
it fails. Every miss stands in ``signoff/pending`` under its check.

Passed: placement, crossings, structure, design, bench, parasitics,
corners, macros, coverage, power, gatesim, exceptions, constrained,
mutants and sdc.

Failed, with the tool's own lines:

* slack::

    fail setup/func/SS: -0.66096 ns (at least 0), u_bank2/rd_slot[0] to rd_slot[8]_reg/D; 625 of 23652 endpoints miss, by 38.5 ns in all
    fail hold/func/FF: -0.049872 ns (at least 0), u_parity.u_queue.gen_store[1].slot_data[945]_reg/QN to u_parity.u_queue.gen_store[1].slot_data[951]_reg/SI; 481 of 23652 endpoints miss, by 2.708 ns in all

  The route stage repaired setup against global-route parasitics but not
  hold, and no repair ran against extraction (run T6).
* electrical: 2,568 pins over the 320 ps slew limit at SS, worst 2.21 ns,
  on nets that the router detoured after placement had buffered them.
* clocks: the egress port registers stand up to 98.6 ps from the mean
  arrival (limit 41.7 ps), and two scan lockup latches see 131.7 ps of clock
  slew (limit 60 ps).
* routing::

    fail shorts: 84 shorts: VSS to pqo_p[265] on M5 at 238.572 148.880 um, VDD to pqo_q[265] on M5 at 238.850 148.776 um, ...

  The ``pqo_`` pins moved 0.7 um inside the notch edge in run T5, where the
  top's M5 power straps run, and the floorplan does not keep the pins off the
  straps. The router left 2 spacing violations.
* grid: 239 pins of the band's top row east of the notch corner are cut off
  from VSS. Their rail lies on the notch edge, under the notch's blockage.
* ir: 22.78% drop on VDD at ``u_bank2`` (limit 2%), fed from the bump map
  on M9. The top's M7 straps over the partitions and its M8 and M9 grid
  carry the banks' current too thinly.
* lvs::

    fail gds/cells: 2 cells differ between the GDS and the database: u_bank0 (rpu_bank) is not at its place in the GDS, only the GDS has a rpu_bank at 80.352 217.890 um

  The stream-out places the mirrored bank from the wrong corner.
* equiv and rtl: the 40 scan inputs of the partitions, which the layout
  stitches into the top's chains and the RTL ties low, are compared as
  macro inputs. ``[[inserted]]`` takes only ports (``u_*/scan_in*``
  was refused: it "matches no port of the final netlist"). The project's
  scan shift simulation shifts a pattern through all eight chains of the
  final top and its partitions and passes. rtl also finds
  ``u_errors.er_code[2:0]`` different from the RTL, while the final netlist
  equals the synthesised one (see ``signoff/pending``).

* drc: 48 rules fail, for example ACTIVE.S.2A (14,617 markers) and
  LIG.LISD.S.9A (200,076), sampled around x = 194 to 214 um and y = 143 to
  175 um, where the misplaced ``u_bank0`` overlapped the band's cells. The
  deck took 54 minutes.
* levels: ``rpu_bank``'s report of run F5 is older than the shared queue
  change in the design's file list.
* record: the top has no figures in ``runs/signoff.csv`` yet.

After the run, the stream-out was changed to move each hardened block to
its DEF place, and a GDS streamed again from the same DEF has ``u_bank0`` at
80.352, 217.89 to 219.024, 293.76 um. lvs and drc have not run on it.

The project's own checks on the same databases:

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
scan shift, top with its partitions         PASS, 8 chains of 4,151 flops, inverted as stitched
scan shift, ``rpu_scoreboard`` (F6)         PASS, 8 chains
reset X on the final netlists               PASS, 6 control outputs known after reset
SLVT share, all levels                      2.1% of 162,867 cells (limit 32%)
plain channels                              FAIL, 43.6 um strip under ``u_bank0`` (limit 12 um)
flat timing, func, SS                       FAIL, setup -848.1 ps, hold -35.9 ps (estimate)
flat timing, func, FF                       FAIL, setup -403.3 ps, hold -49.9 ps (estimate)
flat timing, shift, SS and FF               hold +18.5 ps and -6.1 ps (estimate)
==========================================  ===================================================

Flat timing links both levels' final netlists and reads each level's SPEF
for every copy, but 3,771 drivers at the partitions' ports are left without
parasitics in that link, so its figures are estimates and the check fails
on them too.
