# Modra-RPU

Modra-RPU is the RAID-6 read-modify-write parity updater of a storage array
controller. For every 512-byte small write it takes the new and the old data
of the sector and the old P and Q of the stripe, and returns
P' = P xor D and Q' = Q xor g^i * D in GF(2^8), where D = new xor old. It is
built in ASAP7 at 1.2 GHz (833 ps) as a top level, `rpu_top`, with four
hardened delta banks (`rpu_bank`, eight 128 x 64 SRAMs each) and a hardened
ordering scoreboard (`rpu_scoreboard`, 64 entries and one 64 x 28 SRAM)
around one crossbar.

![rpu_top routed and filled (run T15): banks 1 to 3 along the south arm, the scoreboard and bank 0 in the north-west arm, the band of top logic between them with the cell-free strip under the notch corner and the egress registers east of it under the P'/Q' pins, and the notch for the stripe cache blocked at the north-east](doc/images/rpu_top_final.png)

**The design is not signed off.** Both partitions give SIGNOFF PASS at
their utilization targets (runs F9 and F10). The last sign-off of the top
is run F11 (on run T15): its grid drops 0.89% and 1.09% against its 2%
share, its port registers stand within 29.8 ps of the mean clock arrival,
its pins keep off the straps, and equiv and rtl pass; it fails on timing and
slew, because that repair stage used the kit's weakest cells (setup
-1,617.9 ps), on the clock slew of four scan lockup latches, on 9 router
violations, and on 8 scan output nets with two drivers. Run T17 rebuilt
the top from synthesis with the fixes of all four (record
`runs/t17_top_rebuild.rst`): on its tree every lockup latch stands within
4.9 um of its leaf, routing left 109 violations after 12 passes, and its
first repair round took the extracted setup of the far parity links from
-181.0 ps to -11.1 ps by its own estimate, but the routing of that round
did not converge (2,131 violations after 20 passes, after an incremental
global route that ended with congestion), so T17 has no final database.
Every miss stands in `signoff/pending`.

RTL freeze is declared at commit `9d46290`. Later RTL changes need a reason
from a report, a review or a failing test. These came after it:

| Commit | Change | Reason |
|---|---|---|
| `f0ac570` | ready lines from the banks take one register at the top; port queue slots and heads load whenever free; the parity check takes the input and the store apart | run C3: setup -117.3 ps on `rd_slot` from `u_bank3`, -86.5 ps on `cmd_valid` into queue gate enables, -73.4 ps on `par_entry` into the parity check |
| `680eea3` | the parity input check tests every entry at once and selects through kept OR gates | run T3: setup -155.5 ps on `par_entry` into the parity check |
| `0a95a9b` | the top's RTL connects each scan chain from its input through the scoreboard and banks 0, 3, 2 and 1 to its output; the error collector holds no field that a source only loads as a constant | run F7: equiv and rtl found the partitions' scan inputs, which the RTL tied low, rewired by the layout, and `u_errors.er_code` next states that differed, because synthesis replaced the constant-loaded, unreset registers by their constants |
| `d3406c4` | each 32-bit slice of a parity link half takes its select from its own copy of the upper-half register (64 copies in all), which synthesis keeps apart | run T17: extraction read setup -203.5 ps on the link selects into `u_bank3`, because one register per bank drove all 512 selects of its link along the far bank's pins (slew 448 ps after the repair's buffers) |

## Targets and results

Figures come from the runs named in
[runs/README.rst](runs/README.rst). Timing is at SS, 0.63 V, 100 C with 5%
OCV and the uncertainties below, and paths through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rpu_scoreboard` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | F10 |
| Sign-off, `rpu_bank` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | F9 |
| Sign-off, `rpu_top` | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks (lockup latch slew), routing, structure and goals miss; grid, IR, equiv, rtl, levels, power, sdc, exceptions, constrained, crossings, placement, macros, parasitics, corners and gatesim pass | F11 |
| Clock, function mode | 833 ps at every corner | bank +4.0 ps setup, +6.0 ps hold; scoreboard +11.7 ps, +2.4 ps; top -1,617.9 ps setup, -23.4 ps hold (-36.3 ps setup by the repair's own estimate before its weak buffers were routed) | F9, F10, F11 |
| Flat timing across levels | clean | stops on 16 scan output nets without complete parasitics on run T15; last figures setup -848.1 ps, hold -49.9 ps | F11, T6 |
| Sustained rate | one sector per 16 cycles | 16.00 cycles with an 800 ns fetch, 16.52 with 850 ns | bench `workload` |
| Parity to P'/Q' latency | at most 8 cycles, equal at every bank | 7 cycles at each of the four banks | bench `latency` |
| Skewed data streams | full rate | 16.00 cycles (old lagging 2 and 64 beats, leading 16) | bench `skew` |
| Utilization | bank 53%, scoreboard 52% | 52.9% and 51.7% at sign-off (`scripts/utilization.tcl`) | F9, F10 |
| Plain channels | at most 12 um | 11.0 um between the partitions; a 33.6 um plain strip under `u_bank0` | T15 |
| SLVT share | at most 32% of cells | 2.0% of 170,085 cells over all levels, final | T15, F9, F10 |
| Static IR drop | 3% per rail (1% partition, 2% top) | bank 0.35%, scoreboard 0.73%; top 0.89% VDD, 1.09% VSS | F9, F10, F11 |
| Clock-pin slew (sign-off) | at most 60 ps at TT | bank 24.6 ps, scoreboard 15.8 ps; top 243.7 ps at four lockup latches | F9, F10, F11 |
| Cells | 20,000 / 19,000 / 16,000 planned | 23,644 / 18,935 / 56,574 placed at sign-off, 170,085 over all levels | F9, F10, F11 |
| Routing layers | partitions M1-M6, top M1-M7 | partitions routed on M1-M6; top routed on M2-M7 (M7 22,823 um), 2 router violations | F5, F6, T6 |
| Coverage | 90% of lines and branches | 100% of the partitions' lines and branches; 99.7% and 99.6% at the top | F5, F3; top on `1e9861e` |
| Mutants | 26 of 30, 14 of 20 in control | bank 28 and 17, scoreboard 28 and 17, top 30 and 19 | F5, F6; top on `680eea3` |
| Power (workload activity) | none set | bank 81.6 mW, scoreboard 9.9 mW; whole engine 384.9 mW | F9, F10, F11 |
| Port budgets | 420 / 300 / 300 / 380 ps | in the SDC; `signoff run --early` passes at every level | CI |
| Port register skew | 5% of the period (41.65 ps) | top 29.8 ps at SS, 22.7 ps at TT, 19.3 ps at FF | F11 |
| Outline | at most 143,400 um2 | 463.54 x 309.15 um, 143,303 um2 | F11 |

The clock-tree slew is not limited in the SDC (no
`set_max_transition -clock_path`), so the project's clock-slew script is not
part of the sign-off; the sign-off command's own clock-pin slew check applies.

## Using it

You need the machine's tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Tcl, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the project's tests: the bank through global placement, the reset X check, the floorplan and scan target check (with pins on power straps), SLVT share and scan shift, each with its bad input |
| `bash .ci/run` | every landing check: bench, mutants and coverage at every level, the bank through placement, early sign-off runs, and `make test` (about 20 minutes on 4 threads, commit `e584820`: 10 passed) |
| `make finish BLOCK=rpu_bank` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `views`) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases of every level: the top's GDS and netlists, each partition's LEF, Liberty at three corners, netlists and budgets, SPEF and SDC per mode of every level; it builds no stage |
| `make signoff` | every level from a clean checkout to GDS, the hand-off set, the sign-off command at each level (the top on the hand-off set), and the project's own checks (hours) |
| `make model` | the Murphi models of the ordering protocol, outside CI (about 5 minutes) |

The specification is [doc/interface.rst](doc/interface.rst), the plan with
its floorplan and clocking is [doc/plan.rst](doc/plan.rst), the floorplan as
built is [doc/floorplan.rst](doc/floorplan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Open

Each item below has its row in `signoff/pending`.

- The top's repair stage on the routed design set no dont-use list, so it
  put 338 of the kit's weakest buffers on long nets: setup -1,617.9 ps,
  1,243 slew and 323 capacitance violations (run F11). The stage now sets
  the list and repairs in rounds against extraction; run T17 is the first
  build with it, and its routing did not converge (run T17).
- Four scan lockup latches see up to 243.7 ps of clock slew in run F11,
  because placement pulled them away from the leaf that clocks them. The
  tree now moves each beside its launching flop: 0.7 to 4.9 um from its
  leaf on run T17's tree, not yet signed off.
- 9 router violations remain after the repair of run T15, 5 of them spacing
  to the notch's obstruction. The rows now end 1 um short of the notch, and
  the repair rounds route the nets of violations again (run T17).
- The chain nets that the scan outputs leave kept the outputs' names in
  run T15, which gives 8 nets two drivers in the netlist and stops flat
  timing, the top's scan shift and its reset X simulation. The stitch now
  renames them; on run T17's tree the two outputs read have one driver.
- DRC of run F11 finds one rule beyond a stock block's, M4.S.1 at the
  router's M4 spacing violation (2 markers). LVS of run T15's GDS finds only
  the router's 3 shorts; opens, ports and wells pass, with the mirrored bank
  at its place.
- A 33.6 um plain strip stays under the west part of `u_bank0`. Three
  attempts (density 0.28, 0.22, and a region for the parity port) narrowed
  it only at the cost of routing or stopped global placement.
