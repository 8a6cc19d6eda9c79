# Modra-RPU

Modra-RPU is the RAID-6 read-modify-write parity updater of a storage array
controller. For every 512-byte small write it takes the new and the old data
of the sector and the old P and Q of the stripe, and returns
P' = P xor D and Q' = Q xor g^i * D in GF(2^8), where D = new xor old. It is
built in ASAP7 at 1.2 GHz (833 ps) as a top level, `rpu_top`, with four
hardened delta banks (`rpu_bank`, eight 128 x 64 SRAMs each) and a hardened
ordering scoreboard (`rpu_scoreboard`, 64 entries and one 64 x 28 SRAM)
around one crossbar.

![rpu_top after global placement (run P4): banks 1 to 3 along the south arm, the scoreboard and bank 0 in the north-west arm, the notch for the stripe cache blocked at the north-east](doc/images/rpu_top_place.png)

The design is **not signed off**. It is placed at every level and the bank
is routed; the full sign-off run has not been made at any level yet.

## Targets and results

Figures come from commit `8be7893` and the runs named in `runs/README.rst`.
Timing is at SS, 0.63 V, 100 C with 5% OCV and the uncertainties below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, function mode | 833 ps | placed WNS +8.0 ps (bank), +5.8 ps (scoreboard), -2.0 ps (top) | P2, P3, P4 |
| Clock after the tree | 833 ps | -80.7 ps (bank, open), +0.8 ps (scoreboard) | C1, C2 |
| Sustained rate | one sector per 16 cycles | 16.00 cycles with an 800 ns fetch, 16.51 with 850 ns | bench `workload` |
| Parity to P'/Q' latency | at most 8 cycles, equal at every bank | 7 cycles at each of the four banks | bench `latency` |
| Skewed data streams | full rate | 16.00 cycles (old lagging 2 beats, 64 beats, new lagging 16) | bench `skew` |
| Utilization | bank 53%, scoreboard 52% | 54.4%, 54.3% after placement | P2, P3 |
| Plain channels | at most 12 um | 10.8 um between partitions; 59.4 um of empty band above `u_bank1` (open) | P4 |
| SLVT share | at most 32% of cells | 1.3% over all levels | P2 to P4 |
| Cells | 20,000 / 19,000 / 16,000 planned | 19,546 / 17,546 / 39,282 placed | P2 to P4, S1 |
| Setup, hold uncertainty | 25 ps, 8 ps | in every SDC | |
| Port budgets | 420 / 300 / 300 / 380 ps | in the SDC; `signoff run --early` passes at every level | CI |
| Coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | bank 28 and 17, scoreboard 27 and 17, top 28 and 19 | CI run on `3ec46b2` |
| Routing layers | partitions M1-M6, top M1-M7 | set in the flow; not yet checked on a routed top | |
| Static IR drop | 3% per rail (2% top, 1% partition) | not run | |
| Sign-off | SIGNOFF PASS at every level | not run | |

## Using it

You need the machine's tools on the path: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Tcl, and the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian
package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the project's tests: the bank through global placement, the reset X check, the floorplan and scan target check, SLVT share and scan shift, each with its bad input |
| `bash .ci/run` | every landing check: bench and mutants at every level, the bank through placement, early sign-off runs, and `make test` (about 18 minutes on 4 threads) |
| `make place BLOCK=rpu_bank` | one level through a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`) |
| `make model` | the Murphi models of the ordering protocol, outside CI (about 5 minutes) |
| `signoff run signoff/rpu_top.toml` | sign-off of one level |

The specification is [doc/interface.rst](doc/interface.rst), the plan with
its floorplan and clocking is [doc/plan.rst](doc/plan.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst).

## Open

- Timing after the clock tree in the bank: the link valid inputs feed clock
  gates that are clocked early, and the gated input registers need hold
  buffers (run C1).
- The band above `u_bank1` and `u_bank3` holds too few top cells, so part of
  it counts as a plain channel (run P4).
- Routing, GDS, the full sign-off run, power and IR drop at every level, and
  flat timing across the levels.
