# Modra-RPU

Modra-RPU is the RAID-6 read-modify-write parity updater of a storage array
controller. For every 512-byte small write it takes the new and the old data
of the sector and the old P and Q of the stripe, and returns
P' = P xor D and Q' = Q xor g^i * D in GF(2^8), where D = new xor old. It is
built in ASAP7 at 1.2 GHz (833 ps) as a top level, `rpu_top`, with four
hardened delta banks (`rpu_bank`, eight 128 x 64 SRAMs each) and a hardened
ordering scoreboard (`rpu_scoreboard`, 64 entries and one 64 x 28 SRAM)
around one crossbar.

![rpu_top routed and filled (run V4, start 16): banks 1 to 3 along the south arm, the scoreboard and bank 0 in the north-west arm, the band of top logic between them with the cell-free strip under the notch corner, the thinned rows and the 12 um without rows over the junction beside it, the egress registers east of it under the P'/Q' pins, and the notch for the stripe cache blocked at the north-east](doc/images/rpu_top_final.png)

**The design is laid out again after four fixes, and every level gives
SIGNOFF PASS on it: `rpu_top` with 29 checks on run V4's start 16.** The update link now has the
five credits that its five-cycle loop needs, so a command is taken every
cycle. Each data and parity beat is judged against the state of its
entry when it arrived, so a stray beat held in a queue can no longer be
taken for the entry's next owner. The allocation link to each bank passes
a register at the junction. The partitions' minimum input delays rest on
the fastest flop that any level may hold (design review R17 to R20,
commits `616a039`, `269d36f` and `451fb0d`). Run V4 (record
`runs/v4_fix_layout.rst`) builds every level from an empty build folder;
its start 15 did so again on a new machine, with `make signoff` at commit
`865819c`, and start 16 (commit `fd2e66c`) repeated the top's mending
stage and everything after it. Both partitions give SIGNOFF PASS on their
layouts with 28 checks each: `rpu_bank` setup +0.5 ps, hold +6.1 ps,
83.4 mW; `rpu_scoreboard` setup +1.8 ps, hold +3.9 ps, 9.9 mW. The bank's
utilization is 53.26% against 53% (in `signoff/pending`). The top's
floorplan leaves every second pair of rows out of a box over the junction
under the notch corner (record G5), and its detailed route leaves 1
violation after 32 passes. The change swaps cells in place for setup, slew
and hold. The mending stage routes the change's new nets; when the router
stops on a pin without an access point, it reads the design again and
routes again, and it keeps every wire (record D1). It then swaps the
clock drivers of registers at ports that are clocked late or early, and
repeats the hold swaps. On start 16's layout flat timing is clean in both
modes (func setup 0.0 ps at SS, hold +4.6 ps at FF), and scan shift,
reset X, SLVT share and channel width pass. The last finished top layout
is run V4's start 16 (commit `fd2e66c`), and the hand-off set of `make
handoff` comes from it. The top-level rows of the table below name their
run.

The flow rebuilds the same design from committed files whatever thread
count the caller asks for (every stage runs at its level's own count, 4, 4
and 10, and 7 for the top's detailed route), routes the top once (repair
rounds against its global route, one detailed route in a stage of its own,
then an engineering change that keeps the wires), and
makes no product by hand. The partitions' timing views give setup and
hold as tables over the pin's transition, so that the top reads within
1.4 ps of flat timing at every partition (run W1). Two placement regions
for the data queues fill the band under `u_bank0`. The top's detailed
route is the long step: on the previous RTL (run V3) it had not converged
after 24 passes, with its violations in the junction under the notch
corner (record `runs/j1_top_junction.rst`), and the repair rounds now
buffer wires over 260 um with 20% slew margin (commits `cb1c459` and
`6aeafd3`).

The top's finish runs in stages: the route stage repairs slew, setup and
hold in up to three rounds, each against the global route of the round
before read over a placement estimate, and then routes in detail once; an
engineering change extracts the routed top and swaps cells in place for
another threshold-voltage flavour of the same footprint (SLVT for setup
and slew drivers, RVT for short hold paths), takes a larger drive or a
buffer only where a swap is not enough, and routes the nets that it
changes in a session of its own; a last stage gives guides to nets that
the change added, moves registers off inner clock nets, swaps the
drivers of slew misses in place, swaps the clock drivers of registers at
ports that are clocked late or early one flavour faster or slower, and
repeats the change's hold swaps.

RTL freeze is declared at commit `9d46290`. Later RTL changes need a reason
from a report, a review or a failing test. These came after it:

| Commit | Change | Reason |
|---|---|---|
| `f0ac570` | ready lines from the banks take one register at the top; port queue slots and heads load whenever free; the parity check takes the input and the store apart | run C3: setup -117.3 ps on `rd_slot` from `u_bank3`, -86.5 ps on `cmd_valid` into queue gate enables, -73.4 ps on `par_entry` into the parity check |
| `680eea3` | the parity input check tests every entry at once and selects through kept OR gates | run T3: setup -155.5 ps on `par_entry` into the parity check |
| `0a95a9b` | the top's RTL connects each scan chain from its input through the scoreboard and banks 0, 3, 2 and 1 to its output; the error collector holds no field that a source only loads as a constant | run F7: equiv and rtl found the partitions' scan inputs, which the RTL tied low, rewired by the layout, and `u_errors.er_code` next states that differed, because synthesis replaced the constant-loaded, unreset registers by their constants |
| `d3406c4` | each 32-bit slice of a parity link half takes its select from its own copy of the upper-half register (64 copies in all), which synthesis keeps apart | run T17: extraction read setup -203.5 ps on the link selects into `u_bank3`, because one register per bank drove all 512 selects of its link along the far bank's pins (slew 448 ps after the repair's buffers) |
| `efcd0c0`, `a47bb5c` | each 32-bit slice of each egress result half takes its bank select from registers of its own, decoded a stage early (128 copies); the parity port's own select register is held apart from its slice copies | run T18: extraction read setup -150.0 ps on the egress select, one decode of the entry for all 512 bits; synthesis had merged the parity port's select register into one of its copies |
| `616a039`, `269d36f`, `451fb0d` | the update link has five credits; a queued data or parity beat is marked when its entry's ALLOC or FETCH comes after it arrived, and fails as code 2 or 4; the allocation link passes one register for each bank at the junction, and the banks' dropped-beat lines one register before the error collector | bench `rate`: 40 UPDATEs took 47 cycles on four credits over a five-cycle loop; bench `stray`: a beat held in a queue past a later ALLOC or FETCH was taken as the next owner's; the allocation line to `u_bank3` needed about 470 ps where the budgets leave the top 292 ps; run V4: -155.8 ps from `u_bank3`'s `er_valid` to the error collector at the top's last global route (design review R17 to R19) |

## Targets and results

Figures come from the runs named in
[runs/README.rst](runs/README.rst). The partitions' figures come from run
V4, their layouts of the fixed RTL, signed off in V4's start 5 at commit
`1056948`, and again in start 11. The top's sign-off, clock, skew, flat timing, channel and SLVT rows come
from V4's start 16 (commit `fd2e66c`); rows that name start 11 (commit
`5e00cc0`) give that layout's figures, which start 16 did not change by
its route. The bench figures
are those of the current bench and RTL. Timing is at SS, 0.63 V, 100 C with 5%
OCV and the uncertainties below, and paths through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rpu_scoreboard` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | V4 |
| Sign-off, `rpu_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | V4 |
| Sign-off, `rpu_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks (record renewed with `--record`) | V4 start 16 |
| Clock, function mode | 833 ps at every corner | bank +0.5 ps setup, +6.1 ps hold; scoreboard +1.8 ps, +3.9 ps; top setup 0 ps at SS (a lockup latch borrows), hold +4.6 ps at FF | V4; V4 start 16 |
| Flat timing across levels | clean | every net annotated; func setup 0.0 ps at SS, hold +4.6 ps at FF; shift hold +25.3 ps SS, +6.3 ps FF | V4 start 16 |
| Sustained rate | one sector per 16 cycles | 16.00 cycles with an 800 ns fetch | bench `workload` |
| Fetch hidden at 64 entries | 850 ns at full rate | 16.77 cycles with an 850 ns fetch (missed) | bench `workload` |
| Fetch hidden at 48 entries | about 640 ns at full rate | 17.14 cycles with a 640 ns fetch (missed), 16.00 with 586 ns | `scripts/workload_depth.sh 48 640 586` |
| Parity to P'/Q' latency | at most 8 cycles, equal at every bank | 7 cycles at each of the four banks | bench `latency` |
| Skewed data streams | full rate | 16.00 cycles with old data 2 or 64 cycles behind the new data of every entry (64-cycle fetch), or 16 cycles ahead (fetch of 650 cycles spread by up to 400), counted at FETCH | bench `skew` |
| Utilization | bank 53%, scoreboard 52% | bank 53.26% (missed, in `signoff/pending`), scoreboard 51.85% (`scripts/utilization.tcl`) | V4 |
| Plain channels | at most 12 um | 11.0 um between the partitions, 2.0 um under `u_bank0` and the scoreboard | V4 start 16 |
| SLVT share | at most 32% of cells | 1.8% of 173,562 cells over all levels | V4 start 16 |
| Static IR drop | 3% per rail (1% partition, 2% top) | bank 0.35%, scoreboard 0.73%; top 0.92% VDD, 1.11% VSS | V4; V4 start 11 |
| Clock-pin slew (sign-off) | at most 60 ps at TT | bank 29.5 ps, scoreboard 18.5 ps; top 25.8 ps | V4; V4 start 11 |
| Cells | 20,000 / 19,000 / 16,000 planned | 24,184 / 19,155 / 57,572 at sign-off | V4; V4 start 11 |
| Routing layers | partitions M1-M6, top M1-M7 | partitions routed on M1-M6; top routed on M2-M7, 0 router violations | F5, F6; V4 start 11 |
| Coverage | 90% of lines and branches | 100% of the partitions' lines and branches; 99.7% and 99.2% at the top | F5, F3; top V1 |
| Mutants | 26 of 30, 14 of 20 in control | bank 28 and 17, scoreboard 29 and 18, top 30 and 19 (no survivor changes a port of the top but mutant 3, which changes only an order that the specification leaves free; records M1 and V4) | M1 |
| Power (workload activity) | none set | bank 83.4 mW, scoreboard 9.9 mW; top's own 68.4 mW (412.1 mW in all) | V4; V4 start 11 |
| Port budgets | 420 / 300 / 300 / 380 ps | in the SDC; `signoff run --early` passes at every level | CI |
| Port register skew | 5% of the period (41.65 ps) | top 39.5 ps at SS, 28.3 ps at TT, 23.5 ps at FF | V4 start 16 |
| Outline | at most 143,400 um2 | 463.54 x 309.15 um, 143,302 um2 | V4 start 11 |

The clock-tree slew is not limited in the SDC (no
`set_max_transition -clock_path`), so the project's clock-slew script is not
part of the sign-off; the sign-off command's own clock-pin slew check applies.

## Release 1.0

Release 1.0 is commit `fb82303`. It holds the RTL, benches, models,
constraints, flow and scripts that build every level to GDS, the hand-off
set (`make handoff`) and the sign-off configurations; `make signoff` from a
clean checkout of that commit was run once in full as run V1 (record
`runs/v1_release_1_0.rst`, 82 minutes with the build cache linked):
`rpu_bank` and `rpu_scoreboard` SIGNOFF PASS, `rpu_top` SIGNOFF OPEN
(slack, electrical, routing and LVS, each in `signoff/pending`), the
project's scripts pass but flat timing and channel width, and every figure
equalled the README's table at that commit (run T20's top). The released
design is not signed off at the top. The top of the build cache is now run
T26 (table above); the hand-off set of `make handoff` comes from it, and
no release has been made of it.

## Release 1.1

Release 1.1 will be the commit whose `make signoff` from an empty build
folder gives SIGNOFF PASS at every level with the project's scripts
passing (or each miss in `signoff/pending`). Run V3 was to be that run on
the previous RTL; it is replaced by run V4 on the fixed RTL, and no
release has been marked since 1.0.

## Using it

You need the machine's tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Tcl, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the project's tests: the bank through global placement, the reset X check, the floorplan and scan target check (with pins on power straps), SLVT share, scan shift and the cell growth count, each with its bad input, and the partition view merge on models that differ outside their checks |
| `bash .ci/run` | every landing check: bench, mutants and coverage at every level, the bank through placement, early sign-off runs, and `make test` (about 15 to 30 minutes on 4 threads; commit `039040f`: 10 passed, 0 failed, about 1,060 s with an empty environment and HOME, beside the top's change stage) |
| `make finish BLOCK=rpu_bank` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`, `views`), every stage at the level's own thread count (`flow_threads` in `flow/<level>/setup.tcl`: 4, 4 and 10; the top's detailed route 7), whatever `NUM_THREADS` says; the top's `route` repairs in rounds against its global route (`5_1_global_route`) and routes in detail once in a stage of its own (`5_route`), its `eco` makes the change on that (`6_eco_cells`), routes the changed nets in a session of their own (`6_eco_routed`) and gives guides to new nets, moves clock pins off inner tree nets, swaps slew drivers and the clock drivers of late or early registers at ports, and repeats the hold swaps (`6_eco`), and its `finish` starts from that |
| `make handoff` | the hand-off set in `build/handoff` from the final databases of every level: the top's GDS and netlists, each partition's LEF, Liberty at three corners, netlists and budgets, SPEF and SDC per mode of every level; it builds no stage |
| `make signoff` | every level from a clean checkout to GDS (both partitions side by side, then the top while the partitions' sign-off runs beside it), the hand-off set, the sign-off command at each level (the top on the hand-off set), and the project's own checks; each step's start time is printed |
| `make model` | the Murphi models of the ordering protocol, outside CI (about 5 minutes) |

The specification is [doc/interface.rst](doc/interface.rst), the plan with
its floorplan and clocking is [doc/plan.rst](doc/plan.rst), the floorplan as
built is [doc/floorplan.rst](doc/floorplan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Open

The first item has its row in `signoff/pending`; the others are
limits of the flow and of the project's checks, found by reading the runs.

- `rpu_bank` is at 53.26% utilization on run V4's layout, against 53%.
- A stop during a stage loses that stage. The
  detailed route is a stage of its own, so a stop during it keeps the
  global route and its rounds, but it cannot be resumed halfway, since a
  second routing session restarts the router's schedule (probe J1).
- The routing retry's cause is inferred: no probe made the router stop
  inside its detailed route (record D1). The kept-wire check reads the
  database, so a loss confined to the router's own copy of the design
  would pass it; the retry therefore has the router read the design again.
- The rows over the junction are thinned by a fixed box in the top's
  settings (`junction_box`, `junction_plain`), chosen from the guide fill
  and pin density of records G4 and G5 and not varied further. The scan
  stitch follows the placement, and in one probe of record G5 a lockup
  latch between the egress and the decoder stayed the worst path at the
  last global route (-55.9 ps).
- The surviving control mutants of the top's bench are listed in the V4
  record with what was done about each, and the partitions' survivors in
  record M1.
- The placement regions are boxes in the top's settings, checked against
  the partitions (the stage stops on a box over one) but not derived from
  their outlines.
- A register that the mending stage moves to a leaf of the clock tree is
  clocked later, and the stage checks only slew after it; the finish stage
  and the sign-off time hold on the result.
- The views read a few input pins with large slack more than 3 ps off flat
  timing (the worst `u_bank3/scan_in[0]` 15.1 ps better at SS, with 68.0 ps
  of flat slack), and extrapolate beyond 320 ps of pin transition (run W1).
- Flat timing takes each corner's port reference in a session of that
  corner, as the sign-off does, where the hand-off names one register for
  every corner (`u_parity.hold_p[10]_reg` in mode `func` on run T26).
