# Modra-RPU

Modra-RPU is the RAID-6 read-modify-write parity updater of a storage array
controller. For every 512-byte small write it takes the new and the old data
of the sector and the old P and Q of the stripe, and returns
P' = P xor D and Q' = Q xor g^i * D in GF(2^8), where D = new xor old. It is
built in ASAP7 at 1.2 GHz (833 ps) as a top level, `rpu_top`, with four
hardened delta banks (`rpu_bank`, eight 128 x 64 SRAMs each) and a hardened
ordering scoreboard (`rpu_scoreboard`, 64 entries and one 64 x 28 SRAM)
around one crossbar.

![rpu_top after its clock tree (run T5): banks 1 to 3 along the south arm, the scoreboard and bank 0 in the north-west arm, the band of top logic between them with the cell-free strip under the notch corner and the egress registers east of it, and the notch for the stripe cache blocked at the north-east](doc/images/rpu_top_cts.png)

**The design is not signed off.** Both partitions give SIGNOFF PASS. The top
is routed and streamed to GDS, and its first full sign-off run (run F7)
fails: it misses setup by 661 ps on lines that the router sent around the
bank row, its `pqo_` pins short to the M5 straps, the band's top row east
of the notch corner has no VSS, the drop on VDD is 22.8%, and the mirrored
bank stood at the wrong place in its GDS. Every miss stands in
`signoff/pending`.

RTL freeze is declared at commit `9d46290`. Later RTL changes need a reason
from a report, a review or a failing test. These came after it:

| Commit | Change | Reason |
|---|---|---|
| `f0ac570` | ready lines from the banks take one register at the top; port queue slots and heads load whenever free; the parity check takes the input and the store apart | run C3: setup -117.3 ps on `rd_slot` from `u_bank3`, -86.5 ps on `cmd_valid` into queue gate enables, -73.4 ps on `par_entry` into the parity check |
| `680eea3` | the parity input check tests every entry at once and selects through kept OR gates | run T3: setup -155.5 ps on `par_entry` into the parity check |
| `0a95a9b` | the top's RTL connects each scan chain from its input through the scoreboard and banks 0, 3, 2 and 1 to its output; the error collector holds no field that a source only loads as a constant | run F7: equiv and rtl found the partitions' scan inputs, which the RTL tied low, rewired by the layout, and `u_errors.er_code` next states that differed, because synthesis replaced the constant-loaded, unreset registers by their constants |

## Targets and results

Figures come from the runs named in
[runs/README.rst](runs/README.rst). Timing is at SS, 0.63 V, 100 C with 5%
OCV and the uncertainties below, and paths through the SRAMs rest on their
typical-only views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `rpu_scoreboard` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | F6 |
| Sign-off, `rpu_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | F5, F8 |
| Sign-off, `rpu_top` | SIGNOFF PASS | SIGNOFF FAIL, 18 checks pass; slack, electrical, clocks, routing, grid, IR, DRC, LVS, equiv, rtl, levels and record miss | F7 |
| Clock, function mode | 833 ps at every corner | bank +6.2 ps setup, +5.2 ps hold (FF); scoreboard +10.4 ps, +6.0 ps; top -4.2 ps after its tree, -661.0 ps setup and -62.0 ps hold when routed and extracted | F5, F6, T5, T6 |
| Flat timing across levels | clean | setup -848.1 ps, hold -49.9 ps (estimates, 3,771 port drivers unannotated) | F7 |
| Sustained rate | one sector per 16 cycles | 16.00 cycles with an 800 ns fetch, 16.52 with 850 ns | bench `workload` |
| Parity to P'/Q' latency | at most 8 cycles, equal at every bank | 7 cycles at each of the four banks | bench `latency` |
| Skewed data streams | full rate | 16.00 cycles (old lagging 2 and 64 beats, leading 16) | bench `skew` |
| Utilization | bank 53%, scoreboard 52% | floorplans sized at 53% and 52%; 58.5% and 57.9% at sign-off | F5, F6 |
| Plain channels | at most 12 um | 10.8 um between partitions; a 43.6 um plain strip in the band | T5 |
| SLVT share | at most 32% of cells | 2.1% of 162,867 cells over all levels, final | F7 |
| Static IR drop | 3% per rail (1% partition, 2% top) | bank 0.39%, scoreboard 0.73%; top 22.78% on VDD, and 239 pins without VSS | F5, F6, F7 |
| Clock-pin slew (sign-off) | at most 60 ps at TT | bank 26.0 ps, scoreboard 28.4 ps | F5, F6 |
| Cells | 20,000 / 19,000 / 16,000 planned | 23,391 / 18,964 at sign-off; top 50,218 after its tree | F5, F6, T5 |
| Routing layers | partitions M1-M6, top M1-M7 | partitions routed on M1-M6; top routed on M2-M7 (M7 22,823 um), 2 router violations | F5, F6, T6 |
| Coverage | 90% of lines and branches | 100% of the partitions' lines and branches; 99.7% and 99.6% at the top | F5, F3; top on `1e9861e` |
| Mutants | 26 of 30, 14 of 20 in control | bank 28 and 17, scoreboard 28 and 17, top 30 and 19 | F5, F6; top on `680eea3` |
| Power (workload activity) | none set | bank 81.8 mW, scoreboard 9.9 mW | F5, F6 |
| Port budgets | 420 / 300 / 300 / 380 ps | in the SDC; `signoff run --early` passes at every level | CI |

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
| `bash .ci/run` | every landing check: bench, mutants and coverage at every level, the bank through placement, early sign-off runs, and `make test` (15 minutes on 4 threads, commit `47de388`) |
| `make finish BLOCK=rpu_bank` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `views`) |
| `make handoff` | the hand-off set in `build/handoff` from the final databases of every level: the top's GDS and netlists, each partition's LEF, Liberty at three corners, netlists and budgets, SPEF and SDC per mode of every level; it builds no stage |
| `make signoff` | every level from a clean checkout to GDS, the hand-off set, the sign-off command at each level (the top on the hand-off set), and the project's own checks (hours) |
| `make model` | the Murphi models of the ordering protocol, outside CI (about 5 minutes) |

The specification is [doc/interface.rst](doc/interface.rst), the plan with
its floorplan and clocking is [doc/plan.rst](doc/plan.rst), the floorplan as
built is [doc/floorplan.rst](doc/floorplan.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Open

Each item below has its row in `signoff/pending` and its record in
[runs/f7_top_signoff.rst](runs/f7_top_signoff.rst).

- The top needs repair against extraction: setup -661 ps and hold -49.9 ps
  (run F7), worst on the ready line from `u_bank2`, which the router sent
  around the bank row through the die's edge margin, and on the banks'
  parity-link mux selects; 2,568 slew violations on detoured nets.
- The `pqo_` pins short to the M5 power straps (84 shorts), and the band's
  top row east of the notch corner has no VSS rail: the floorplan must keep
  the pins off the straps and end that row lower.
- The top's grid drops 22.8% on VDD against its 2% share.
- In the GDS of run F7 the mirrored `u_bank0` stood one block height too
  low, which fails LVS and most of DRC. The stream-out now places it right,
  but DRC and LVS have not run again.
- The top's figures are not yet recorded, and its level check has not run
  since the bank's new sign-off run (F8, SIGNOFF PASS).
- The partitions' scan inputs fail equiv and rtl as macro inputs, because
  `[[inserted]]` takes only ports; the scan shift simulation of the final
  top passes. rtl also finds `u_errors.er_code` different from the RTL.
- Flat timing on extracted parasitics fails, and 3,771 partition port
  drivers are left without parasitics in its link.
- The band under the west half of `u_bank0` is a 43.6 um plain strip.
