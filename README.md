# Modra-RPU

Modra-RPU is the RAID-6 read-modify-write parity updater of a storage array
controller. For every 512-byte small write it takes the new and the old data
of the sector and the old P and Q of the stripe, and returns
P' = P xor D and Q' = Q xor g^i * D in GF(2^8), where D = new xor old. It is
built in ASAP7 at 1.2 GHz (833 ps) as a top level, `rpu_top`, with four
hardened delta banks (`rpu_bank`, eight 128 x 64 SRAMs each) and a hardened
ordering scoreboard (`rpu_scoreboard`, 64 entries and one 64 x 28 SRAM)
around one crossbar.

![rpu_top routed and filled (run T26): banks 1 to 3 along the south arm, the scoreboard and bank 0 in the north-west arm, the band of top logic between them with the cell-free strip under the notch corner and the egress registers east of it under the P'/Q' pins, and the notch for the stripe cache blocked at the north-east](doc/images/rpu_top_final.png)

**The sign-off command passes at every level; one target of the
project's own checks is missed.** Both partitions give SIGNOFF PASS at
their utilization targets (runs F9 and F10, and again on the same
databases after the top's RTL changes, runs F13 and F14); built again from
the committed flow they come out equal byte for byte (run R1, and their
finish again after commits `e48594e` and `7cbbfe1`). The top gives SIGNOFF
PASS with every check in run F21 (record `runs/f20_f21_top_signoff.rst`,
29 checks: slack at every corner and mode, setup +20.3 ps at SS and hold
+2.3 ps at FF, electrical, clocks with port register skew 28.2 ps, routing,
DRC, LVS, IR, power, rtl, equiv, gatesim, bench, coverage, mutants, levels
and the rest). The project's own scripts on its databases pass flat timing
across both levels in both modes (setup +6.3 ps at SS, hold +2.3 ps at FF),
scan shift, reset X, SLVT share (2.3%) and utilization, and miss one
target: a 33.6 um plain strip under `u_bank0` against 12 um, which is in
`signoff/pending` with its attempts. `make signoff` once in full from a
clean clone of commit `eab8692` gives these results at every level (run
V2, record `runs/v2_clean_signoff.rst`, 60 minutes with the build cache
linked: 14 steps pass, channel width fails).

The top's finish runs in stages: a reroute stage repairs against the route
stage's extraction and routes the whole top again (run T21's first round);
an engineering change swaps cells in place for another threshold-voltage
flavour of the same footprint, so that no wire moves (SLVT for setup and
slew drivers, RVT for short hold paths, a larger drive or a buffer only
where a swap is not enough), and writes its database with the nets to
route; those are routed in a session of their own (run T24, record
`runs/t24_top_eco_stages.rst`); and a last stage mends the router's
violations, moves a register that hangs on an inner clock net to its leaf,
and gives the paths into the partitions' pins margins over the partitions'
timing views by swaps in place, against the gap that flat timing read
(runs T25 and T26, record `runs/t25_t26_top_mend.rst`).

RTL freeze is declared at commit `9d46290`. Later RTL changes need a reason
from a report, a review or a failing test. These came after it:

| Commit | Change | Reason |
|---|---|---|
| `f0ac570` | ready lines from the banks take one register at the top; port queue slots and heads load whenever free; the parity check takes the input and the store apart | run C3: setup -117.3 ps on `rd_slot` from `u_bank3`, -86.5 ps on `cmd_valid` into queue gate enables, -73.4 ps on `par_entry` into the parity check |
| `680eea3` | the parity input check tests every entry at once and selects through kept OR gates | run T3: setup -155.5 ps on `par_entry` into the parity check |
| `0a95a9b` | the top's RTL connects each scan chain from its input through the scoreboard and banks 0, 3, 2 and 1 to its output; the error collector holds no field that a source only loads as a constant | run F7: equiv and rtl found the partitions' scan inputs, which the RTL tied low, rewired by the layout, and `u_errors.er_code` next states that differed, because synthesis replaced the constant-loaded, unreset registers by their constants |
| `d3406c4` | each 32-bit slice of a parity link half takes its select from its own copy of the upper-half register (64 copies in all), which synthesis keeps apart | run T17: extraction read setup -203.5 ps on the link selects into `u_bank3`, because one register per bank drove all 512 selects of its link along the far bank's pins (slew 448 ps after the repair's buffers) |
| `efcd0c0`, `a47bb5c` | each 32-bit slice of each egress result half takes its bank select from registers of its own, decoded a stage early (128 copies); the parity port's own select register is held apart from its slice copies | run T18: extraction read setup -150.0 ps on the egress select, one decode of the entry for all 512 bits; synthesis had merged the parity port's select register into one of its copies |

## Targets and results

Figures come from the runs named in
[runs/README.rst](runs/README.rst). The top's figures (runs T26 and F21)
come from the flow of commit `eab8692`, whose last stage writes run T26's
database again byte for byte (run V2 read them again from a clean clone of
it), and the RTL of commit `20b4839`;
the partitions' (F9, F10) from databases that the flow builds again
unchanged (run R1, and their finish again after commits `e48594e` and
`7cbbfe1`). Timing is at SS, 0.63 V, 100 C with 5%
OCV and the uncertainties below, and paths through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rpu_scoreboard` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (27 and lock not applicable outside the project's folder in V2) | F10, V1, V2 |
| Sign-off, `rpu_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks (27 and lock not applicable outside the project's folder in V2) | F9, V1, V2 |
| Sign-off, `rpu_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | F21, V2 |
| Clock, function mode | 833 ps at every corner | bank +4.0 ps setup, +6.0 ps hold; scoreboard +11.7 ps, +2.4 ps; top +20.3 ps setup at SS (+129.4 TT, +169.2 FF), hold +2.3 ps at FF (+13.4 TT, +16.3 SS) | F9, F10, F21 |
| Flat timing across levels | clean | every net annotated; func setup +6.3 ps at SS, hold +2.3 ps at FF; shift hold +25.3 ps SS, +6.3 ps FF | T26 |
| Sustained rate | one sector per 16 cycles | 16.00 cycles with an 800 ns fetch, 16.52 with 850 ns | bench `workload` |
| Parity to P'/Q' latency | at most 8 cycles, equal at every bank | 7 cycles at each of the four banks | bench `latency` |
| Skewed data streams | full rate | 16.00 cycles (old lagging 2 and 64 beats, leading 16) | bench `skew` |
| Utilization | bank 53%, scoreboard 52% | 52.9% and 51.7% at sign-off (`scripts/utilization.tcl`) | F9, F10 |
| Plain channels | at most 12 um | 11.0 um between the partitions; a 33.6 um plain strip under `u_bank0` (missed) | T26 |
| SLVT share | at most 32% of cells | 2.3% of 176,956 cells over all levels, final | T26, F9, F10 |
| Static IR drop | 3% per rail (1% partition, 2% top) | bank 0.35%, scoreboard 0.73%; top 0.89% VDD, 1.09% VSS | F9, F10, F21 |
| Clock-pin slew (sign-off) | at most 60 ps at TT | bank 24.6 ps, scoreboard 15.8 ps, top 33.6 ps | F9, F10, F21 |
| Cells | 20,000 / 19,000 / 16,000 planned | 23,644 / 18,935 / 63,445 placed at sign-off | F9, F10, T26 |
| Routing layers | partitions M1-M6, top M1-M7 | partitions routed on M1-M6; top routed on M2-M7, 0 router violations | F5, F6, F21 |
| Coverage | 90% of lines and branches | 100% of the partitions' lines and branches; 99.7% and 99.2% at the top | F5, F3; top V1 |
| Mutants | 26 of 30, 14 of 20 in control | bank 28 and 17, scoreboard 28 and 17, top 30 and 19 | F5, F6; top V1 |
| Power (workload activity) | none set | bank 81.6 mW, scoreboard 9.9 mW, top's own 54.8 mW; whole engine 391.1 mW | F9, F10, F21 |
| Port budgets | 420 / 300 / 300 / 380 ps | in the SDC; `signoff run --early` passes at every level | CI |
| Port register skew | 5% of the period (41.65 ps) | top 28.2 ps at SS, 28.7 ps at TT, 28.1 ps at FF | F21 |
| Outline | at most 143,400 um2 | 463.54 x 309.15 um, 143,302 um2 | F21 |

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

## Using it

You need the machine's tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Tcl, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the project's tests: the bank through global placement, the reset X check, the floorplan and scan target check (with pins on power straps), SLVT share, scan shift and the cell growth count, each with its bad input, and the partition view merge on models that differ outside their checks |
| `bash .ci/run` | every landing check: bench, mutants and coverage at every level, the bank through placement, early sign-off runs, and `make test` (about 20 to 30 minutes on 4 threads; commit `eab8692`: 10 passed, 0 failed, 920 s with an empty environment and HOME) |
| `make finish BLOCK=rpu_bank` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`, `views`), every stage at the level's own thread count (`flow_threads` in `flow/<level>/setup.tcl`: 4, 4 and 10), whatever `NUM_THREADS` says; the top's `route` repairs in rounds against its global route and routes in detail once, its `eco` makes the change on that (`6_eco_cells`), routes the changed nets in a session of their own (`6_eco_routed`) and gives guides to new nets, moves clock pins off inner tree nets and swaps slew drivers (`6_eco`), and its `finish` starts from that |
| `make handoff` | the hand-off set in `build/handoff` from the final databases of every level: the top's GDS and netlists, each partition's LEF, Liberty at three corners, netlists and budgets, SPEF and SDC per mode of every level; it builds no stage |
| `make signoff` | every level from a clean checkout to GDS (both partitions side by side, then the top while the partitions' sign-off runs beside it), the hand-off set, the sign-off command at each level (the top on the hand-off set), and the project's own checks; each step's start time is printed |
| `make model` | the Murphi models of the ordering protocol, outside CI (about 5 minutes) |

The specification is [doc/interface.rst](doc/interface.rst), the plan with
its floorplan and clocking is [doc/plan.rst](doc/plan.rst), the floorplan as
built is [doc/floorplan.rst](doc/floorplan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Open

The first item has its row in `signoff/pending`; the others are limits of
the flow and of the project's checks, found by reading the runs.

- A 33.6 um plain strip stays under the west part of `u_bank0` (runs
  T15, T19, T21's first round and T23 to T26; 47.4 um in run T20), against
  12 um. Three attempts (density 0.28, 0.22, and a region for the parity
  port) narrowed it only at the cost of routing or stopped global
  placement; the next needs the top rebuilt from placement.
- The top's last stage (`flow/rpu_top/mend.tcl`) mends only the two kinds
  of router violation that run T24 left (M4 beside a supply via stack, a
  net against the notch's keep-out); another kind stays in its report. Its
  slew step only swaps drivers in place.
- The margins into the partitions (80 ps of setup at SS, 12 ps of hold at
  FF over the partitions' timing views) are numbers read from flat timing
  on run T24 and on probes, not computed in the stage: the top alone
  cannot see the gap, and only the flat timing script judges it. 3 inputs
  stay under the setup margin and 28 under the hold margin with no cell
  left to swap; flat timing passes with them.
- In the session that swaps registers, OpenSTA's worst slack read
  -1,050.7 ps (run T26; a probe with the same swaps read -1,050.8 ps where
  the worst path that it reported had +21.0 ps). The stage reads the
  constraints again before its last report, which cleared it in the probe;
  the finish stage and the sign-off read the database in sessions of their
  own (+4.3 ps and +20.3 ps).
- Flat timing takes each corner's port reference in a session of that
  corner, as the sign-off does, where the hand-off names one register for
  every corner (`u_parity.hold_p[10]_reg` in mode `func`).
