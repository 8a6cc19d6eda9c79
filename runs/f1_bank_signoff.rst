F1: first full sign-off run of the bank
=======================================

``signoff run signoff/rpu_bank.toml`` on the bank's first routed database and
GDS (commit ``1e9861e`` with the flow's working copy) took about 12 minutes on
four threads. 22 checks passed, among them bench, coverage, mutants, gate
simulation, equivalence with the RTL and the synthesized netlist, crossings,
clocks, sdc, placement, grid, power and IR drop. These failed::

  FAIL  routing  rules/Min_Area/M2: 7899 ... no wire has a patch: extract_parasitics
                 drops them, so write the database and the DEF before it
  FAIL  drc      rule/V1.M2.EN.2: 8140; rule/M3.S.6: 615; rule/M2.S.6: 53
  FAIL  lvs      gds/wires: 3 wires, vias or pins of the database are missing from the GDS
  FAIL  slack    setup/func/SS: -0.079304 ns, pl_valid to u_link_gate.u_icg/ENA
                 hold/func/SS: -0.064284 ns, dl_data[92] to u_data_queue.entry_data[92]_reg/D
  FAIL  electrical  slew/func/SS: 208 pins over; worst 0.4297 ns (at most 0.32)
  ERROR record   runs/signoff.csv has no row for rpu_bank

The routing, DRC and LVS failures share one cause: the final stage wrote the
database after ``extract_parasitics``, which drops the router's patches, so
the minimum-area and via-enclosure patches are missing from the database and
the GDS. The final stage must write the database, the DEF and the GDS before
extraction.

The setup miss was a clock gate enabled from a port (run C1); the RTL now
registers the parity link on every edge and enables the data entry gate from
registered state. The hold misses sit on registers behind that gate, which
the tree clocked late against the mean; they are rerun with the new RTL. The
slew misses are on long nets that the post-route repair did not reach.

The routed bank had 25,600 cells at 60.1% utilization against 19,546 after
placement, almost all of them hold buffers on the inputs (run C1).
