Run W1: partition views over the pin's transition
=================================================

Run W1 writes the partitions' timing views again from their final
databases (runs F9 and F10) with the views stage of commit ``8ffbdcd``, in
a probe folder, and times the routed top of run T26 through the old and the
new views against flat timing across both levels. Setup is at SS, hold at
FF, function mode, one corner a session.

Cause
-----

``write_timing_model`` gives each setup and hold check of an input pin one
number, taken at the transition that the view's constraints give the port.
The views stage drops ``set_driving_cell`` (the model would count the
driver into every arc), so every check was taken at an ideal transition.
The top's far link wires reach the bank pins at up to 128 ps at SS, and
flat timing read those pins up to 55 ps worse than the top did through the
views. The model also leaves out the partition's own derates (5% OCV, the
SRAMs' 10%), which the first probe with transition tables alone showed:

============  =================  =================
Instance      setup, view less   hold, view less
              flat, ps           flat, ps
============  =================  =================
u_bank0       +18.0              +11.0
u_bank1       +18.7              +8.7
u_bank2       +20.3              +9.8
u_bank3       +18.8              +10.8
u_scoreboard  +11.7              +7.9
============  =================  =================

Timing the bank alone with and without its derates moved the slack of six
pins by 16.7 to 17.8 ps (setup, SS) and 10.5 to 11.0 ps (hold, FF), which is
that gap.

Fix
---

The views stage writes the model at seven input transitions (0, 10, 20, 40,
80, 160 and 320 ps, the kit's own slew steps with 0 in place of 5), reads
each input's slack with and without the partition's derates, and merges the
models into one view a corner (``flow/lib/merge_models.tcl``). Each setup
and hold check becomes a table over ``constrained_pin_transition``, with the
derates' effect added. The merge stops on any other difference between the
models. On ``u_bank0``'s ``pl_q[0]`` at SS the setup check reads -185.07 ps
at 0 ps and -156.27 ps at 100 ps. Against a 16-step sweep of every bank
check at SS, interpolation between the seven steps erred by 0.45 ps at most.
Neither partition has an input-to-output arc, and the output arcs, pin
capacitances, clock pin and LEF are the same as before, line for line. A
corner's view takes about 38 s instead of 12.5 s.

Result
------

Worst slack at the partitions' input pins, ps:

============  =========  =========  =========  =========  =========  =========
Instance      setup old  setup new  setup flat hold old   hold new   hold flat
============  =========  =========  =========  =========  =========  =========
u_bank0       114.3      67.9       68.9       10.9       3.7        3.8
u_bank1       89.5       47.9       48.1       11.7       9.4        10.8
u_bank2       86.0       30.7       30.9       10.9       8.1        8.9
u_bank3       62.7       23.1       22.2       87.5       87.8       88.3
u_scoreboard  146.7      120.8      122.2      9.6        4.0        4.0
============  =========  =========  =========  =========  =========  =========

The new views agree with flat timing within 1.4 ps at every instance. The
worst endpoint, ``u_bank3/al_slot[1]``, reads +23.1 ps through the view and
+22.2 ps flat.

Not matched
-----------

Of the pins under 150 ps of flat slack, four ``scan_in`` pins still read
more than 3 ps better through the view at SS, the worst ``u_bank3/scan_in[0]``
by 15.1 ps (68.0 ps flat), and 29 pins at FF on ``scan_in``, ``al_coef``,
``al_slot`` and ``al_valid``, each with at least 89 ps of flat slack. Pins
with large slack read up to 77 ps worse through the view (``dl_valid``). The
cause was not found; the view gives the top's driver one pin capacitance
where the partition has a wire. The top through the views reported up to
418.9 ps of transition at ``u_bank2/pl_q[224]``, beyond the tables' last
step, where OpenSTA extrapolates; that pin agrees with flat timing within
0.2 ps. The views were written by the stage's own command line into the
probe folder, not by ``make views``.

With these views the top needs no margin of its own on the paths into the
partitions, and the mending stage no longer swaps cells for one.
