Run T20: the top with its estimates calibrated to extraction
============================================================

Run T20 rebuilds the top from synthesis at commit ``ba0ad97`` with ``make
BLOCK=rpu_top BUILD_DIR=build/rpu_top_t20 PARTITION_BUILDS=no`` at 6
threads up to the route stage. The RTL is run T19's; what changed is the
wire figures of every estimate before extraction (``flow/rpu_top/rc.tcl``).

Why: the estimate against extraction on run T19
-----------------------------------------------

Every repair before the routed top works against an estimate, and every
top run so far read kinder there than after extraction: run T19's route
stage repaired setup to +0.1 ps by its estimate, and extraction read
-137.5 ps, 1,535 slew violations against 656, and hold -46.7 ps against
-35.5 ps. Two measurements on run T19's route stage (``5_route.odb`` and
its extraction) found the two causes.

Signal wires. ``scripts/estimate_vs_extraction.tcl`` compares the
placement estimate of every net with the extraction of the same routed
database. With the platform's figures::

    Estimate: all, 56937 nets, extracted over estimated wire capacitance: median 1.09, 90th percentile 1.43
    Estimate: over 10 fF, 6849 nets, extracted over estimated wire capacitance: median 1.24, 90th percentile 1.65
    Estimate: over 10 fF, 6849 nets, extracted over estimated worst load slew: median 1.22, 90th percentile 1.78

The slew ratio follows the capacitance ratio at the median, so the
resistance figures stand and the capacitance is low. With every signal
capacitance figure (per layer, and the average that placement uses) times
1.25, the same comparison reads::

    Estimate: all, 56937 nets, extracted over estimated wire capacitance: median 0.87, 90th percentile 1.14
    Estimate: over 10 fF, 8073 nets, extracted over estimated wire capacitance: median 0.97, 90th percentile 1.31
    Estimate: over 10 fF, 8073 nets, extracted over estimated worst load slew: median 1.01, 90th percentile 1.45

Short nets now read a little worse than extracted, which costs setup
repair a little and leaves hold to the repairs against extraction.

Clock branches. 870 of the 978 hold misses at FF after the route stage's
extraction run from the parity queue's slot registers to its head
registers. The clock stage pads each branch behind a clock gate to the
latest one by the estimate, and balanced them with the platform's clock
figure (51 ohm/um). ``scripts/clock_estimate_vs_extraction.tcl``
on run T19's route stage gives the mean clock arrival at SS of the
registers behind each clock gate, in ps, by figure:

=================================================  ========  ================  =========
Registers behind                                   platform  M5, C times 1.25  extracted
=================================================  ========  ================  =========
``u_parity.u_queue.u_head_gate`` (1,034)           528.5     504.4             513.6
``u_parity.u_queue.gen_store[0].u_gate`` (1,034)   531.3     471.9             460.6
``u_parity.u_queue.gen_store[1].u_gate`` (1,034)   528.8     469.5             457.7
``u_data_old.u_queue.u_head_gate`` (267)           513.4     480.5             462.3
``u_data_old.u_queue.gen_store[0].u_gate`` (267)   530.0     497.7             484.0
``u_egress.u_port_gate`` (1,034)                   509.9     475.1             486.7
free registers (1,866)                             544.2     529.6             524.0
=================================================  ========  ================  =========

The platform figure showed the parity queue level; extraction put its head
registers 53 ps after its slots, and every gated branch 10 to 66 ps ahead
of the free registers. Over the 23 gated branches of eight or more
registers, each branch's mean arrival less the free registers' against the
same difference extracted:

=========================================  ============  ===========
Clock wire figure                          rms error     worst error
=========================================  ============  ===========
platform (51.4 ohm/um, 0.145 fF/um)        29.2 ps       50.9 ps
M4                                         13.7 ps       25.0 ps
M5                                         13.9 ps       31.1 ps
M6                                         17.4 ps       42.1 ps
M7                                         20.2 ps       47.0 ps
M5, capacitance times 1.10                 13.5 ps       27.0 ps
M4, capacitance times 1.25                 16.1 ps       28.2 ps
M5, capacitance times 1.25                 13.9 ps       23.2 ps
=========================================  ============  ===========

M5's figure with a quarter more capacitance has the least worst error and
matches the signal correction, and every estimate of the top now uses it
for clock wires, the clock stage's balancing among them.
The comment in ``flow/rpu_top/rc.tcl`` quotes 28.6 ps and 13.6 ps rms from
a first comparison that carried each candidate's clock figure into the
next; the committed script sets the platform's figures before each
candidate, and its figures are the ones above (worst errors the same).

First attempt (commit ``ba0ad97``)
----------------------------------

Synthesis gave the same netlist as run T19 (34,643 cells, byte for byte).
With the calibrated figures:

========================  ==================================  ==================================
Stage                     Run T19                             Run T20, first attempt
========================  ==================================  ==================================
placement                 setup -4.9 ps, 47 slew              setup -7.4 ps, 135 slew
clock tree, estimate      free registers 465 ps, gated 479    free registers 488 ps, gated 479
                          ps, latest branch 500 ps            ps, latest branch 518 ps
clock tree, hold repair   6,599 endpoints, worst -110.7 ps,   6,003 endpoints, worst -85.1 ps,
                          1,870 buffers                       7,060 buffers
clock tree, setup         -27.8 ps                            -127.9 ps (6 endpoints)
global route              0 overflow, 11 extra passes         0 overflow, 9 extra passes
route-stage estimate      -160.7 ps before repair             -104.0 ps before repair
========================  ==================================  ==================================

The setup miss after the tree is one scan hop: a lockup latch beside the
last register of a chain segment under the egress join gate drives the
first register of the next segment, ``u_data_new.u_credit.credit_reg/SI``,
over a long wire (slew 490 ps at its buffer's input). The hold repair now
sees the parity queue's slots and head level with each other; its worst
endpoints are slot registers loaded from the banks' links.

The route stage's setup repair then stopped after 1,420 moves, at -65.3 ps
by its estimate, when the incremental router found an edge whose usage had
gone below zero::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (129, 343) usage=65535 limit=3300

Runs T18 and T19 made the same kinds of moves there without this. The top
now leaves setup at the route stage to the repair on its routed design,
which works against extraction (commit ``20b4839``),
and run T20 was built again from synthesis with that setting.

Second attempt (commit ``20b4839``)
-----------------------------------

The same stages again to the tree (their reports equal the first
attempt's), then the route stage without a setup repair, at 6 threads; the
finish at 8 threads.

============================  ==================================  ==================================
Stage                         Run T19                             Run T20
============================  ==================================  ==================================
route-stage estimate          +0.1 ps after its repair            -104.0 ps (no repair), hold -7.7
                                                                  ps, 912 slew
detailed route, 12 passes     171 violations                      91 violations
extracted after route         setup -137.5 ps, TNS -3,685.9 ps,   setup -111.3 ps, TNS -2,158.7 ps,
                              hold -46.7 ps, 1,535 slew           hold -12.4 ps, 809 slew
finish: repair                823 slew, 30 setup endpoints,       473 slew, 63 setup endpoints,
                              7,855 hold buffers                  5,160 hold buffers
finish: routing, 32 passes    11 violations                       5 violations
extracted after the finish    setup -114.0 ps, hold -5.6 ps, 543  setup -132.0 ps, TNS -1,033.7 ps,
                              slew                                hold +2.7 ps, 452 slew
cells after the finish        65,256                              60,848
============================  ==================================  ==================================

With calibrated figures the route stage's estimate read -104.0 ps, and
extraction -111.3 ps: the estimate now misses by 7 ps where run T19's
missed by 138 ps, and hold after the route stage is -12.4 ps against
-46.7 ps, without a route-stage repair.

The finish still makes the worst path worse (-111.3 to -132.0 ps) while
it halves the total: the worst path after it runs from the link select
copy ``u_parity.gen_bank[3].gen_slice[5].upper_p_copy_reg`` through a
buffer that the finish added for slew (``load_slew30191``, 16 loads,
39.7 fF, 334 ps of slew at the far mux) and an ``AO21x2`` that drives
28.4 fF of link unbuffered (182 ps slew) to ``u_bank3/pl_p[164]``. The
finish repairs against the route stage's extraction, and the nets of the
buffers that it adds have no parasitics there (EST-0027), so it reads
them as free of wire. That is the cause left to remove: the repair on the
routed top needs an estimate for its own new nets (placement parasitics
with the calibrated figures for those nets alone), or a second round
against a new extraction.
