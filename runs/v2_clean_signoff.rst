Run V2: make signoff from a clean clone, every level
====================================================

Run V2 is ``make signoff`` once in full from a clean clone of commit
``eab8692`` (the flow and records of runs T26 and F21), with ``build``
linked to the build cache (``NUM_THREADS=14``, 3,624 s, 2026-12-28). It
builds every level to GDS, writes the hand-off set, runs the sign-off
command at each level (the top on the hand-off set) and the project's own
scripts::

    SIGNOFF PASS rpu_scoreboard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    Failed: channel width
    14 passed, 1 failed

Build. Every stage's inputs matched its stamp, and no stage ran; the
hand-off set was written again from the final databases.

Lock. The clone stood outside the project's folder, where the command
found no locked limits beside it to compare against and gave lock as not
applicable; the limits in
``signoff/`` are the locked ones, which run F21 compared in the project's
folder (lock passes: 0 of 3 locked files missing or changed).

Sign-off. Each level's record check passes against ``runs/signoff.csv``
(27 figures each). The partitions read their figures of runs F9 and F10
again (bank setup +4.0 ps at SS, hold +6.0 ps; scoreboard +11.7 ps,
+2.4 ps; the worst paths are excerpted in those records), the top those of
run F21 (setup +20.3 ps at SS, hold +2.3 ps at FF, port skew 28.2 ps,
0 router violations, DRC 1,783 s, LVS 946 s).

Own scripts:

- utilization: bank 52.90% (target 53%), scoreboard 51.67% (target 52%),
  PASS;
- scan shift through every chain of the scoreboard, the bank and the whole
  engine: PASS (8 chains each);
- reset X on the RTL and on the three final netlists: PASS;
- flat timing, both modes at both corners: PASS (function setup +6.3 ps at
  SS, hold +2.3 ps at FF; shift hold +25.3 ps at SS, +6.3 ps at FF; 71 s);
- SLVT share: 3,989 of 176,956 cells, 2.3%: PASS;
- channel width: FAIL, the 33.6 um plain strip under ``u_bank0`` (limit
  12 um), in ``signoff/pending``.
