Run T19: the top with egress select copies and long wires buffered
==================================================================

Run T19 rebuilds the top from synthesis at commit ``a47bb5c`` (egress bank
select decoded a stage early into registers per 32-bit slice, the parity
port's select register kept apart from its copies, slew repair buffering
every wire over 200 um), with ``make BLOCK=rpu_top
BUILD_DIR=build/rpu_top_t19 PARTITION_BUILDS=no`` at 8 threads up to the
route stage and 14 for the finish (commit ``0b04533``: 15 ps of hold
margin on the routed top).

==============================  ================================  ================================
Stage                           Run T18                           Run T19
==============================  ================================  ================================
synthesis                       34,433 cells                      34,643 cells (10,309 flops)
placement                       setup -2.4 ps; repair buffers     setup -4.9 ps; repair buffers
                                7,085, 761 and 980                7,435, 1,472 and 1,400
clock tree                      setup -42.2 ps, hold -31.1 ps,    setup -27.8 ps, hold +5.9 ps,
                                54 hold buffers                   1,870 hold buffers
global route                    0 overflow, 5 extra passes        0 overflow, 11 extra passes
route-stage repair (estimate)   -184.4 to +0.0 ps                 -160.7 to +0.1 ps
detailed route, 12 passes       30 violations                     171 violations
extracted after route           setup -121.8 ps, hold -13.0 ps,   setup -137.5 ps, hold -46.7 ps,
                                1,901 slew                        1,535 slew
==============================  ================================  ================================

The egress select no longer leads. The worst extracted paths now start at
a parity link select copy, ``u_parity.gen_bank[3].gen_slice[5].upper_q_copy_reg``:
its buffer drives 55 loads on 80.3 fF with 591 ps of slew at the far mux,
where the route stage's estimate had seen no slew violation (656 slew
violations by the estimate, 1,535 extracted). The link beyond each mux is
now buffered (three wire buffers to the pin on the worst path). Hold at the routed top read
-46.7 ps, against -13.0 ps in run T18, and the finish's repair inserted
7,855 hold buffers at its 15 ps margin.

Finish
------

The finish repaired 823 slew violations against the route stage's
extraction (240 buffers, 169 resized cells), setup to +11.9 ps by its own
estimate, and hold with 7,855 buffers at its 15 ps margin; 14,943 nets
changed. It then routed the whole top again with no global-route overflow.
Its detailed routing converged more slowly than run T18's, through the
added hold buffers: 2,093 violations after pass 5 (run T18: 695) and 189
after pass 14, and was still routing at the end of the session, so run T19 has no
final database yet; the route stage's database (``5_route.odb``) stands in
the build cache, and the finish runs again from it.
