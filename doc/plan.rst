Modra-RPU plan
==============

Modra-RPU is one of the two RAID-6 parity update engines of a storage array
controller. For every 512-byte small write it forms the delta D = new xor old
and returns P' = P xor D and Q' = Q xor c * D, where c is the coefficient of
the data strip in GF(2^8). It is built in ASAP7 at 1.2 GHz (833 ps) as a top
level, ``rpu_top``, with two kinds of hardened partition. The delta bank
``rpu_bank`` is placed four times (``u_bank0`` to ``u_bank3``) and the
ordering scoreboard ``rpu_scoreboard`` once (``u_scoreboard``).

Everything that can be seen at the ports is specified in Modra-RPU interface,
and this plan does not repeat it. A figure marked as an estimate rests on the
planned cell counts or on the typical-only SRAM models. Trial synthesis and
the flow runs replace these figures, and the run records name the run that
gave each new one.

Units
-----

===============  ====================  =================================================
Unit             Level                 Contents
===============  ====================  =================================================
Port queues      ``rpu_top``           command, new-data, old-data and parity queues
Decoder          ``rpu_top``           opcode check, 64 x 8 coefficient table
Crossbar         ``rpu_top``           data port checks and merge, parity acceptance,
                                       hold and join registers, ``pqo_`` register
Scoreboard       ``rpu_scoreboard``    64-row stripe table, allocator, attribute SRAM
Delta bank (x4)  ``rpu_bank``          eight delta SRAMs, delta former, seen bits,
                                       16 x 8 coefficient register file, GF unit
===============  ====================  =================================================

Decoder
~~~~~~~

The decoder takes one command per cycle from the command queue. An UPDATE
looks up the coefficient of its strip index and goes to the scoreboard on the
update link with its stripe, strip index, tag and coefficient. The link's
credit loop is five cycles (send, the decoder's link register, the
scoreboard's input register, its queue head, the credit register), so
``UPD_DEPTH`` = 5 credits carry one update per cycle. A CONFIG writes the table and goes no further. Because the
coefficient travels with the update, a CONFIG changes only the updates decoded
after it. The table resets to ``gf_pow2(i)`` for strip i.

Scoreboard
~~~~~~~~~~

The scoreboard has three stages and accepts one update per cycle while free
entries and completion credits last.

* S1 registers the update and compares its stripe with all 64 table rows, and
  with the two updates then in S2 and S3, whose rows are not written yet.
* S2 registers the match vector together with those two results.
* S3 takes the next free entry from a round-robin allocator and links the
  update behind its youngest match. The order of preference is the update
  that was in S2, then the one that was in S3, then the table's tail for that
  stripe. S3 writes the table row and the attribute row (tag 14 bits, strip
  6, coefficient 8, 28 bits in all), sends ALLOC and drives ``al_valid``,
  ``al_entry`` and ``al_coef`` toward the crossbar, which passes them to the
  entry's bank through one register at the junction.

Each table row holds the stripe, a valid bit, a tail bit for the youngest
update of its stripe, a predecessor bit, a successor pointer, a ready bit and
a pending bit. A bank's
``rd_valid`` and ``rd_slot`` set the ready bit of entry {slot, bank}. Once an
entry is ready and has no predecessor, the scoreboard sends FETCH and pulses
``fe_valid`` and ``fe_entry`` to enable parity for that entry in the crossbar.

The crossbar reports the acceptance of an entry's parity beat 7 on
``lb_valid`` and ``lb_entry``. A fixed number of cycles later the entry
completes. Its stripe match ends, its successor, if any, loses its predecessor,
and DONE is sent with the strip and tag read from the attribute SRAM. The count
is chosen so that neither the DONE nor the successor's FETCH reaches
``cpl_`` before the cycle in which the entry's last P'/Q' beat is on ``pqo_``.
The S3 write has priority over the DONE read, which waits on a pending bit
per entry. The entry returns to the allocator only after its DONE has been
sent.

Crossbar
~~~~~~~~

The entry selects the bank and the slot (bank = ``entry[1:0]``, slot =
``entry[5:2]``). Each data port checks its queue head against the next
expected beat of that entry on that port before anything is merged. The
expected counters are reset by the allocation link, which also marks the
entry as in its data phase. A beat that fails the check is dropped and
reported, and the expected index does not advance. A queue can be held for
long by the merge rule, so a beat can still wait there when its entry is
allocated again. Beside each queue a copy of its entries marks every queued
beat whose entry the allocation link restarts, from the cycle after the
beat arrived, and a marked beat fails the check as not in its data phase.
The marks compare registered values only, because the port's entry arrives
late. The parity port marks the beats in its store the same way when a
FETCH enables their entry, since they can wait there for a ``pqo_``
credit.

The two checked heads are then arbitrated as follows.

* If they carry the same entry and beat index, they are XORed and sent as one
  beat of kind both.
* Otherwise, when both heads are present, only the stream that has forwarded
  fewer beats so far advances, whatever the banks. On a tie the old-data
  stream advances.
* A head whose partner queue is empty advances alone.

A beat leaves only when its bank has a data-link credit (``BANK_DAT_DEPTH`` =
5, the bank's five-cycle credit loop). Because both ports send entries in ALLOC order, the stream that is behind
catches up and the two then merge beat by beat. A port never waits for the
other port to send, so a sender that finishes one stream before it starts the
other still makes progress, at the cost of a fold for every beat.

The parity beat at the head of the parity queue is accepted in cycle c when
four conditions hold. Its entry is parity-enabled, its beat index is the
entry's next expected one, its bank took no beat in cycle c - 1, and a
``pqo_`` credit is free. The credit is reserved at acceptance, so nothing
stalls after this point and the latency is fixed. The lower half goes to the
bank's parity link in cycle c and the upper half in cycle c + 1 from one
shared 512-bit hold register. One shared 512-bit join register holds the lower
result until the upper one arrives. After beat 7 the entry's enable clears and
the crossbar pulses ``lb_valid``. Since one beat is accepted per cycle and
every bank has the same latency, the results of different banks never meet in
the join register.

Delta bank
~~~~~~~~~~

The eight delta SRAMs form two groups of four, and one group row is 256 bits.
Data beat j of slot s lives in row 8s + j/2 of group j mod 2. Parity half h of
parity beat k therefore reads row 8s + k of group h.

Every half-row has two bits, new seen and old seen, 512 bits per bank. The
delta former writes the first contribution to a half-row directly and folds
the second in by a read, XOR and write through the SRAM's separate ports. A
beat of kind both sets both bits and is written directly. A beat whose bit is
already set is dropped and pulsed on ``er_valid`` and ``er_slot``. A read that
meets a write to the same row in flight takes the write data instead. When
every bit of a slot is set and its last write is done, the bank pulses
``rd_valid`` and ``rd_slot`` once.

Parity reads take the SRAM read port first. The delta former then stalls,
and the credit-based data link absorbs the stall. The allocation link writes
the slot's coefficient into the 16 x 8 coefficient register file and clears
the slot's seen bits. The 32-byte GF unit computes P half xor D half and
Q half xor c * D half, one half per cycle, so a bank takes one parity beat
every two cycles.

Internal links
~~~~~~~~~~~~~~

Every partition input is registered on entry and every partition output comes
straight from a register. The only exceptions are the two one-cycle paths
described under Timing budgets.

=================  =======================  ======================================================  =====
Link               Direction                Signals                                                 Wires
=================  =======================  ======================================================  =====
data               top to bank              ``dl_valid``, ``dl_kind[1:0]``, ``dl_slot[3:0]``,       268
                                            ``dl_beat[3:0]``, ``dl_data[255:0]``, ``dl_credit``
parity             top to bank              ``pl_valid``, ``pl_half``, ``pl_slot[3:0]``,            521
                                            ``pl_beat[2:0]``, ``pl_p[255:0]``, ``pl_q[255:0]``
result             bank to top              ``rl_valid``, ``rl_p[255:0]``, ``rl_q[255:0]``          513
allocation         junction register to     ``al_valid``, ``al_slot[3:0]``, ``al_coef[7:0]``        13
                   bank
ready and error    bank to top              ``rd_valid``, ``rd_slot[3:0]``, ``er_valid``,           10
                                            ``er_slot[3:0]``
reset and scan     top to bank              ``rst_n``, ``scan_en``, ``scan_in[7:0]``,               18
                                            ``scan_out[7:0]``
**bank total**                                                                                      1,343
update             top to scoreboard        ``up_*`` and ``up_credit``                              70
allocation         scoreboard to top        ``al_valid``, ``al_entry``, ``al_coef``                 15
fetch, last beat   both ways                ``fe_valid``, ``fe_entry``, ``lb_valid``, ``lb_entry``  14
ready              top to scoreboard        ``rd_valid[3:0]``, ``rd_slot[15:0]``                    20
error              top to scoreboard        ``er_*`` and ``er_credit``                              28
completion         scoreboard to top        ``cp_valid``, ``cp_data[31:0]``, ``cp_credit``          34
reset and scan     top to scoreboard        as for a bank                                           18
**scoreboard**                                                                                      199
=================  =======================  ======================================================  =====

``clk`` comes on top of these counts.

Parity path latency
-------------------

The upper half of a beat leaves last, so the latency follows it. The table
gives the register that each half reaches at each edge. Edge 0 is the end of
the cycle in which ``par_valid`` carries the beat.

====  ==================================  ==================================  ===========
Edge  Lower half                          Upper half                          Place
====  ==================================  ==================================  ===========
0     parity port register (queue head)   parity port register                top
1     bank's parity link input register   shared hold register                bank, top
2     read address taken by group 0       bank's parity link input register   bank
3     GF input register                   read address taken by group 1       bank
4     bank result register                GF input register                   bank
5     shared join register                bank result register                top, bank
6     ``pqo_`` port register              ``pqo_`` port register              top
====  ==================================  ==================================  ===========

``pqo_valid`` is therefore high 7 cycles after ``par_valid`` (``PQ_LATENCY``
in ``rpu_pkg``). Every bank has the same pipeline and the same one-cycle
links, so the count is equal for every bank. The bound is 8 cycles, which
leaves one stage in hand. If the far links or the acceptance decision need a
second cycle, you add that stage for every bank and change ``PQ_LATENCY`` to
8, so the latency stays equal.

Throughput
----------

==============================================  =========================================
Quantity                                        Value
==============================================  =========================================
beats per sector on each data port              16
cycles per sector at one beat per cycle         16
written payload at 833 ps                       512 B / 13.3 ns = 38.4 GB/s
entry lifetime allowed at 64 entries            64 x 16 = 1,024 cycles (853 ns)
lifetime outside the parity fetch               53 cycles (measured)
fetch hidden at 64 entries                      1,024 - 53 = 971 cycles (809 ns)
fetch hidden at 48 entries                      48 x 16 - 53 = 715 cycles (596 ns)
cycles per sector, 850 ns fetch, 64 entries     (1,020 + 53) / 64 = 16.77
cycles per sector, 640 ns fetch, 48 entries     (768 + 53) / 48 = 17.10
workload fetch at 64 entries                    60 x 16 = 960 cycles (800 ns)
workload fetch at 48 entries                    44 x 16 = 704 cycles (586 ns)
==============================================  =========================================

An entry lives from ALLOC through its data phase, FETCH, the parity fetch and
its eight paced parity beats to DONE, and is given again two cycles later.
The bench's trace of the workload (``+trace``) gives the parts below for every
entry in steady state where the entries limit the rate: at 64 entries with an
850 ns fetch, and at 48 entries with 600 and 640 ns. F is the fetch, counted
from FETCH to the first parity beat. Where the data ports limit the rate
instead (800 ns at 64 entries), an entry's first data beat waits for the
ports and comes 12 cycles after its ALLOC.

=========================================  ======
Part of an entry's lifetime                Cycles
=========================================  ======
ALLOC to the first data beat               1
first to last data beat                    15
last data beat to FETCH                    13
FETCH to the first parity beat             F
first to last parity beat                  14
last parity beat to the last P'/Q' beat    7
last P'/Q' beat to DONE                    1
DONE to the entry's next ALLOC             2
**total**                                  F + 53
=========================================  ======

The 53 cycles outside the fetch are why 64 entries hide less than the 853 ns
of 64 x 16 cycles. The requirements' figures leave almost none: an 850 ns
fetch at 64 entries leaves 4 of the 1,024 cycles, and a 640 ns fetch at 48
entries none of the 768. At 64 entries the design hides 809 ns against the
850 ns required, and at 48 entries 596 ns against about 640 ns. Both are
misses.

The workload streams 900 updates to different stripes and takes the rate from
the 180th to the 880th DONE, after every entry has turned over at least twice.
It runs with a fetch of (entries - 4) x 16 cycles, which the design hides with
11 cycles to spare, and must reach 16 cycles per sector. A second workload
with an 850 ns fetch reports the rate at the required fetch.
``scripts/workload_depth.sh`` builds the bench at another depth, with
``SB_DEPTH`` set in a copy of the package, and runs the workload at the fetch
times that you give it. The window of 700 DONEs is not a whole number of
turns of the entries, so a measured rate can differ from the quotient in the
table by a few hundredths.

Hierarchy and size
------------------

====================  ============================================  ============  ============  =====  ========
Level                 Contents                                      Cells         Cells         SRAMs  Limit
                                                                    (planned)     (run S1)
====================  ============================================  ============  ============  =====  ========
``rpu_bank`` x4       link registers, delta former, GF unit         20,000 each   18,459 each   8      40,000
``rpu_scoreboard``    table, allocator, attribute SRAM              19,000        16,944        1      38,000
``rpu_top``           port queues, decoder, crossbar                16,000        33,750        0      32,000
**total**                                                           115,000       124,530       33
====================  ============================================  ============  ============  =====  ========

Trial synthesis (run S1) put the top at twice its planned size, because its
queues and the 1,024-bit parity and result paths are flops and AND-OR muxes,
and the partitions slightly under theirs. The planned sizes are corrected to
these counts. The top's count is within the 1.5 times its sign-off setting
that synthesis may hold.

As built at release 1.0 (run V1), synthesis gives 18,465 cells for the
bank, 17,016 for the scoreboard and 34,643 for the top, and the final
databases place 23,644, 18,935 and 60,848 cells with scan, tree, hold and
repair buffers: 174,359 over the whole block with four banks. Rebuilt for
release 1.1 (run V3), the partitions place the same counts, and the top,
with its data queues placed by region (Modra-RPU floorplan note), places
47,098 cells and holds 56,764 after its clock tree. Run N1 counts them by
class.

The flip-flop counts follow from the registers above. A bank holds its data
queue (1,064), the parity path from link register to result register (2,332),
the delta former (about 770), the seen bits (512), the coefficients (128)
and its control (about 200).
The scoreboard holds the stripe table (2,560), the successor pointers and
per-entry bits (about 900) and its stage and queue registers (about 700). In
the top the queue depths alone give about 12,000 flip-flops, so trial
synthesis will probably put the top above its planned 16,000 cells. That is
still well within its limit.

``SB_DEPTH`` in ``rpu_pkg`` is 64 as planned, and any value from 48 to 64 is
accepted. If you lower it, the hidden fetch falls as the throughput table
shows, and the workload's fetch time falls with it. At trial synthesis the cells are counted and ``SB_DEPTH`` is set in
that range to come nearest the planned sizes. If the design is still off, the
planned sizes are corrected. Nothing is padded or cut.

Memories
--------

========================  ===========  =============  ===========  ===========================  =================
Macro                     Count        Size (um)      Area (um²)   Pins                         Timing view
========================  ===========  =============  ===========  ===========================  =================
``fakeregfile_128x64``    32, 8/bank   8.36 x 33.6    280.9        west edge, M4, power on M4   typical only
``fakeram7_64x28``        1            14.63 x 6.0    87.8         west edge, M4                typical only
========================  ===========  =============  ===========  ===========================  =================

The delta SRAM is a 1R1W register file wrapped by ``rpu_delta_ram``. Its read
data is registered on ``clk``, and a read and a write of one address on one
edge return the old data. The attribute SRAM is a 1RW memory wrapped by
``rpu_attr_ram``. Neither macro has a GDS, so both are black boxes in DRC and
LVS, and the project models both from their LEF pins.

Floorplan
---------

Partition areas
~~~~~~~~~~~~~~~

The partition outlines follow from the planned cell counts. A flip-flop counts
as ``SDFHx1_ASAP7_75t_R`` (0.3645 um²) and every other cell as 0.10 um²,
which is an estimate for this mix of XOR, mux and buffer cells. Utilization
counts cells, tap cells and macros over the core. Each partition has a core
margin of 1.08 um (4 rows). When trial synthesis reports the real counts, you
recompute the outlines from this table in the same way.

=======================================  ======================  ======================
Item                                     ``rpu_bank``            ``rpu_scoreboard``
=======================================  ======================  ======================
flip-flops x 0.3645 um² (estimate)       1,823 um²               1,531 um²
other cells x 0.10 um² (estimate)        1,500 um²               1,480 um²
tap cells                                58 um²                  41 um²
macros                                   2,247 um²               88 um²
placed area (estimate)                   5,627 um²               3,140 um²
utilization                              53%                     52%
core (estimate)                          139.00 x 76.41 um       63.02 x 95.85 um
outline (estimate)                       141.16 x 78.57 um       65.18 x 98.01 um
=======================================  ======================  ======================

The bank is nearly twice as wide as it is tall, so that its port edge is long.
Its core height is chosen so that the row of three banks and the crossbar band
fill the 3:2 outline exactly, as derived below. The scoreboard's width is what
the north-west arm leaves beside ``u_bank0``.

Band width
~~~~~~~~~~

Top-level routes may cross a partition only north to south on M7, so the
horizontal routes between the junction and the banks run in the crossbar
band on M2, M4 and M6. The pitches are those of the ASAP7 technology LEF and
the platform's track definitions. The shares assume that the band's own cells
use most of M2 and that the top's power straps take 16% of M6.

=====  ==========  ======================  ==============  ======  =============
Layer  Direction   Pitch                   Tracks per um   Share   Usable per um
=====  ==========  ======================  ==============  ======  =============
M2     horizontal  36 nm, 6 free per row   22.2            20%     4.4
M4     horizontal  48 nm                   20.8            60%     12.5
M6     horizontal  64 nm                   15.6            50%     7.9
total                                                                      24.8
=====  ==========  ======================  ==============  ======  =============

The data links start from the data port logic at the band's west end, and
the parity and result links from the junction at the notch corner. The four
data links share one payload (``dl_kind``, ``dl_slot``, ``dl_beat`` and
``dl_data``, 266 wires), because at most one beat leaves the merge in a cycle,
and only ``dl_valid`` and ``dl_credit`` are per bank. The links of ``u_bank2``
drop straight from the junction, and those of ``u_bank0`` rise through the
part of the junction under it, so neither loads the band. The cuts assume the
bank pin map given under Pins. If you move a pin group, recount the cuts
before you change the band.

.. list-table::
   :header-rows: 1
   :widths: 30 50 8 12

   * - Cut
     - Wires crossing
     - Total
     - Width
   * - west, above the east end of the parity and result pins of ``u_bank1``
       (x = 128.5)
     - parity and result links of ``u_bank1`` (1,034), shared data payload
       (266), allocation, ready, error, reset and data-link valid and credit
       lines of three banks and one scan hop (111)
     - 1,411
     - 56.9 um
   * - east, between the junction and the parity and result pins of
       ``u_bank3`` (x = 277)
     - parity and result links of ``u_bank3`` (1,034), shared data payload
       (266), the other lines of ``u_bank3`` and those passing to ``u_bank2``
       (84)
     - 1,384
     - 55.8 um

Both cuts count the links of one bank. At the notch corner itself the band
carries more, because the parity queue lies west of the corner and the
egress registers, ``u_bank3`` and the east part of ``u_bank2`` lie east of
it: the parity links of ``u_bank3`` and of most of ``u_bank2``, the result
links of ``u_bank0``, ``u_bank1`` and part of ``u_bank2``, and the data
payload, about 2,300 wires. With the junction's cells on the same tracks,
global routing overflowed there by 5,244 to 8,901 (runs G1 and T1). The band
therefore has no rows on a 12 um strip under the corner, and the egress
registers sit east of it under a ``pqo_`` row of 136 um (runs T4 and T5).

The band is 68.0 um wide along its whole length, which leaves about 11 um in
hand over the west cut for repeaters. It is set by the ``par_`` pins rather
than by the cuts. The part of the junction under ``u_bank0`` is as tall as the
band, and the 1,035 ``par_`` pins need 68 um of the notch's west edge at 42%
of the M4 and M6 tracks (57 um would need 50%, the densest that a two-track
pin spacing allows). The band holds top logic, so it is not a plain channel.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The top is an L, a 3:2 bounding box W wide and H tall with the north-east
quarter (x > W/2, y > H/2) left for the stripe cache. The row of three banks
sets the width, with 5.4 um from the die edge and 10.8 um channels.

* W = 3 x 141.16 + 2 x 10.8 + 2 x 5.4 = 455.9 um
* H = 2W/3 = 303.9 um, so each arm is H/2 = 152.0 um wide
* south arm = 5.4 + 78.57 (bank) + 68.0 (band) = 152.0 um

The L covers 103,900 um² (estimate). The partitions take 50,750 um², about
one and a half banks of partition area for each quarter of the L. The rest is
top area, and the top's cells fill about 9% of it, because the band is sized
by its wires.

===================  ==============  ===========  ==========  ===================================================
Instance or region   Origin (um)     Orientation  Port edge   Place
===================  ==============  ===========  ==========  ===================================================
``u_bank1``          5.40, 5.40      R0           north       south arm, west end
``u_bank2``          157.36, 5.40    R0           north       south arm, centred under the notch corner
``u_bank3``          309.31, 5.40    R0           north       south arm, east end of the long arm
``u_bank0``          81.38, 219.94   MX           south       north-west arm, north edge, above the junction
``u_scoreboard``     5.40, 200.50    R0           south       north-west arm, west edge
crossbar band        5.40, 83.97     -            -           445.1 by 68.0 um, along the south arm
junction             81.38, 151.96   -            -           146.6 by 68.0 um under ``u_bank0``, with the band
                                                              below it around x = 227.9
north-west logic     5.40, 151.96    -            -           decoder, command queue, coefficient table and
                                                              completion port, under the scoreboard
===================  ==============  ===========  ==========  ===================================================

At RTL freeze the outline was derived again from the partitions' signed-off
cell and macro areas, with each partition sized so that it signs off at its
utilization target rather than starting from it. Clock, hold and repair
cells added 9.7% to the bank's scan netlist and 12.2% to the scoreboard's
(runs F5 and F6), so the cores are sized for that growth.

* bank outline 11,612 um² at 53%, scoreboard 6,862 um² at 52%
* bank 143.8 um wide with the height the south arm leaves, so that
  W = 3 x 143.8 + 2 x 10.8 + 2 x 5.4 = 463.7 um
* H = 2W/3 = 309.1 um, and the south arm is 5.4 + 80.8 + 68.3 um
* the box is 143,300 um², the goal of the outline

As built on the resized partitions (runs F9, F10 and T13), the outline is
463.54 by 309.15 um (143,303 um²), with the bank 143.64 by 81.00 um at
52.9% and the scoreboard 66.37 by 103.95 um at 51.7%. The banks stand on a
154.66 um pitch, so the channels between them are 11.0 um.

The bank row stands on the die's south edge, with no edge margin under it,
so the band at the notch corner is 73.58 um tall, 5.4 um more than the
derivation above gives. On the fixed RTL about 2,900 nets cross the band
there, not 2,300, and with a 5.4 um margin under the banks the global route
filled the junction's horizontal tracks to 75% of their length, and the
detailed route did not converge (records G3 and G4). Top logic rows
start at 81.00 um above the bank row and reach 198.99 um under the
scoreboard and 222.75 um under ``u_bank0``.

The junction holds the parity queue, the acceptance logic, the hold and join
registers and the ``pqo_`` register. The data port logic sits at the band's
west end. The three plain channels (``u_bank1`` to ``u_bank2``, ``u_bank2`` to
``u_bank3`` and ``u_scoreboard`` to ``u_bank0``) are 10.8 um wide, within the
12 um limit. The far bank's parity and result pins lie up to 204 um from the
junction, about half the die's width.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 10 12 14

   * - Pins
     - Edge
     - Layers
     - Span
     - Track use
   * - ``dat_new_``, ``dat_old_`` (536)
     - west, at the band's west end
     - M4, M6
     - 68 um
     - 22%
   * - ``cmd_``, ``cpl_``, ``rst_n``, ``scan_`` (118)
     - west, beside the north-west logic and ``u_scoreboard``
     - M4, M6
     -
     - below 5%
   * - ``clk``
     - notch corner, west inner edge
     - M6
     -
     -
   * - ``par_`` (1,035)
     - notch west inner edge, y = 151.6 to 217.6
     - M4, M6
     - 66 um
     - 44%
   * - ``pqo_`` (1,035)
     - notch south inner edge, x = 232.3 to 368.1, east of the corner strip
     - M5, M7
     - 136 um
     - 21%
   * - bank port edge (1,343)
     - north, south for ``u_bank0``
     - M3, M5
     - 139.0 um
     - 20%

One bank pin map serves all four placements, and ``u_bank0`` is mirrored
about the x axis, so the order along the edge is the same. From west to east
the port edge holds the data link (24 um), the parity and result links
interleaved (98 um), then the allocation, ready, error, reset and scan pins.
The parity and result pins are thus central, so the farthest of them is
about equally far from the junction in ``u_bank1`` and ``u_bank3``.

Inside a bank
~~~~~~~~~~~~~

The eight SRAMs stand in four back-to-back pairs along the edge away from the
ports, each pair 16.72 um wide, so that every pin edge faces a column of
logic. The columns between the pairs are about 14.4 um wide. The GF unit and
the result register sit between the SRAMs and the port edge, and the link
input registers sit at the port edge.

Layers and power
~~~~~~~~~~~~~~~~

======================================  ============  =============================================
Level                                   Signals       Power
======================================  ============  =============================================
``rpu_bank``, ``rpu_scoreboard``        M1 to M6      M1 and M2 rails, M5 and M6 straps, pins on M6
``rpu_top``                             M1 to M7      M1 and M2 rails, M5 and M6 straps, an M7
                                                      lattice and groups over the partitions, M8
                                                      and M9 from bump columns
======================================  ============  =============================================

M8 and M9 carry only power. The static IR drop is shared between the levels,
because their drops add.

===============================  ============  ===================
Share                            Per rail      At 0.70 V (typical)
===============================  ============  ===================
top grid                         2%            14 mV
inside a partition               1%            7 mV
total                            3%            21 mV
===============================  ============  ===================

The analysis counts 2.5 mW for each delta SRAM (20 mW for a bank) and 1 mW for
the attribute SRAM, on top of the workload's own cell power.

The top's grid is sized from the current of the workload at the typical
corner. Each partition counts with the power of its own sign-off run.

===========================  ==========  ============  ===============  ===========
Load                         Power (mW)  Current (mA)  Density (A/mm²)   Run
===========================  ==========  ============  ===============  ===========
``rpu_bank``, each of four   81.8        116.8         11.1             F8
``rpu_scoreboard``           9.9         14.1          2.3              F6
top cells                    45.6        65.1          1.2              F7
whole L                      382.6       546.6         5.4              F7
===========================  ==========  ============  ===============  ===========

As built (run F16 on run T20) the top's own cells draw 50.2 mW and the
whole L 386.6 mW, 1% above the current that the grid was sized for; the
drop reads 0.89% on VDD and 1.09% on VSS against the top's 2% share.

The banks draw 85% of the current from 42% of the area, and the SRAMs take
72.7 mW of each bank's 81.8 mW. The drop analysis of the sign-off draws a
partition's whole current at the points of its supply straps on its
vertical centre line (run F7 took all 116.8 mA of ``u_bank2`` in at
x = 224.4 um). A real partition spreads its current over its straps, so
this is the harder case, and the grid is sized for it. A bank's 116.8 mA
within 10.5 mV (1.5%, leaving a quarter of the share) allows 90 mohm from
the bumps to its centre line. The grid of run F7, with 1.6 um M8 and M9
straps at 40 um, left a centre line up to 20 um of M8 from the nearest
bump, about 150 mV (159 mV measured).

* Bumps. Columns stand an eighth of the bank pitch apart (154.66 / 8 =
  19.33 um), so that one falls on the centre line of every partition. Along
  a column, 16 um pads stand every 20 um, VDD and VSS alternating and the
  phase flipping from one column to the next, so each net has a pad every
  40 um along a column, about 4.4 mA a pad. No pad stands over the notch.
  The bump map gives each pad nine feed points on every strap of its net
  under it.
* M9. The deck allows at most 2 um, and the sign-off reads 0.40 ohm a
  square, so each column holds three VDD and VSS pairs of 1.8 um straps on
  a third of the column pitch (6.44 um). Each net sees 1.39 ohm a square.
* M8. Straps of 1.16 um on a 4.32 um pair pitch, with the 1.0 um spacing
  that wide M8 needs, spread the current across the columns (1.49 ohm a
  square a net).
* M7. The lattice of 0.288 um straps on a 4.32 um pair pitch crosses every
  M6 supply strap of every partition and takes 21% of the band's M7 tracks.
  Over each partition's centre line a group of nine VDD and nine VSS straps
  stands on a 0.864 um pair pitch. Each M6 strap then has up to nine 4-cut
  vias within 3.7 um of the centre line, about 42 mohm a bank (4.9 mV),
  where the lattice alone gave about 14 mV.
* Cuts. V6 takes a cut pitch of 0.34 by 0.08 um for its spacing rule, V7
  and V8 0.114 um.

On the routed database of run T6 with this grid in place of its own, the
sign-off's drop check read 1.12% on VDD (``u_bank0``) and 1.10% on VSS
(``u_bank2``). A group of 0.544 um straps on 1.44 um read 1.34% in an
OpenROAD estimate, because its straps stand further from the centre line.
Inside a bank, the feed every 4.32 um along each M6 strap adds about
0.6 mV to the bank's own 0.39% (hand estimate).

Clocking and test
-----------------

==================================  ==========================================================
Item                                Value
==================================  ==========================================================
clock                               ``clk``, one domain, no asynchronous input
period, mode ``func``               833 ps (1.2 GHz)
period, mode ``shift``              4.0 ns (250 MHz)
setup and hold uncertainty          25 ps and 8 ps, in both modes
corners                             SS 0.63 V 100 C for setup and hold, FF 0.77 V 0 C for hold
on-chip variation                   5% derate, early and late, on cells and nets
typical-only SRAMs                  10% derate on their arcs at every corner
SLVT cells                          at most 32% of the cells at every level
==================================  ==========================================================

Wide registers, such as queue entries, link and pipeline registers and table
rows, load through ``rpu_clock_gate``, enabled by their valid or load enable.
``scan_en`` drives the test enable of every clock gate, so every flip-flop
shifts in mode ``shift``. All flip-flops are scan flip-flops without
asynchronous reset. The top's clock tree drives each partition's ``clk`` pin
early by that partition's own insertion delay, so that the registers at the
two ends of a boundary path are clocked together. ``clk`` enters at the notch
corner, and a trunk of BUFx12f buffers every 60 um runs both ways along the
band to a tap beside each partition's clock pin, so that the far bank and the
west ports are both within 300 um of the port. The top's own registers hang
from one root buffer at the port, and their free and gated branches are
padded to each other before the root is delayed to the partitions' registers
(common latency 486 ps at SS in run T5, 677 ps with the port on the west
edge in run T1).

The engine has eight scan chains. Each partition carries eight balanced
segments on its ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain k starts at
``scan_in[k]`` on the west edge and passes ``u_scoreboard``, ``u_bank0``,
``u_bank3``, ``u_bank2`` and ``u_bank1`` in that order, a loop around the L,
as the top's RTL connects them. The top's own flip-flops follow the last
segment, stitched by place from the band's south-west corner, and the chain
ends at ``scan_out[k]`` on the west edge. Layout therefore changes only the
scan outputs' connections. With the flip-flop counts above a chain holds about 4,500
flip-flops, and one load takes about 18 us at 4 ns (estimate).

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the port and
passed through a reset pipeline of the same depth to every partition. Each
partition registers it once more and uses that register as its internal
reset. Only control state is reset, and the data registers and SRAM contents
keep their values. The minimum length and the time by which the ingress
credits come back are given in Modra-RPU interface, section Clock and reset.

Credits need care at the end of reset.

* Every sender's credit count is zero in reset.
* A partition returns no initial credit while its own reset is asserted.
  Afterwards it returns its queue depth as one pulse per cycle.
* A credit pulse that crosses into a partition passes through exactly as many
  registers as the reset does. A pulse in the first cycle after ``rst_n``
  rises then reaches the partition in the cycle in which its reset ends, and
  is counted.
* The ``pqo_`` and ``cpl_`` credit counters count from the first cycle after
  ``rst_n`` rises, saturate at 15 and start at 0.

Timing budgets
--------------

Top ports
~~~~~~~~~

The external budgets of the top ports are those in Modra-RPU interface,
section Ports. Each port has a register beside its pins, and the table gives
the time left for the path inside the top at 833 ps with 25 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Ports
     - External
     - Left inside the top
   * - ``cmd_``, ``dat_new_``, ``dat_old_``, ``rst_n``, ``cpl_credit``,
       ``scan_en``, ``scan_in``
     - 420 ps
     - 388 ps
   * - ``par_`` and ``pqo_`` in both directions
     - 300 ps
     - 508 ps
   * - ``cpl_valid``, ``cpl_data``, ``scan_out``
     - 380 ps
     - 428 ps

Partition ports
~~~~~~~~~~~~~~~

Each partition has one set of budgets, which must hold in every placement, so
it is derived from the farthest one. Budgets count from the mean clock
arrival at the partition's registers. Inside a partition every port has only
a register beside it, so one budget serves every port.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Every partition port but ``clk``
     - Input delay
     - Output delay
     - Left inside
   * - mode ``func``
     - 600 ps max, 20 ps min
     - 500 ps max, 0 min
     - 208 ps in, 308 ps out
   * - mode ``shift``
     - 2,000 ps max, 20 ps min
     - 2,000 ps max, 0 min
     - 1,975 ps

Every partition input but ``scan_en``, and the scoreboard's ``scan_in``, is
launched by a register of the top or of another partition. The fastest flop
that any level may hold is ``DFFHQNx1_ASAP7_75t_SL``, because the top's
engineering change swaps cells to SLVT. Its QN falls 22.3 ps after the clock
at the fast corner's smallest table point, 21.1 ps after the 5% early
derate, so the minimum input delay is 20 ps. ``scan_en`` and the
scoreboard's ``scan_in`` come straight from pins of the block and keep 0.
With a minimum of 0 ps on every input the bank's hold repair had put 2,357
buffers on its inputs (run F1).

The two boundary paths that carry logic put it on the top's side. Their
estimates below use the Liberty clock-to-output of ``SDFHx1_ASAP7_75t_R`` at
SS (95 ps) and about 90 ps per 100 um of repeated wire (estimate). Flat timing
with extracted parasitics across both levels confirms them.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Path, farthest placement
     - Parts of the top side in ps (estimate)
     - Top side
     - Partition side
   * - parity port register, acceptance, bank's parity link input register
     - 95 clock to output, 200 acceptance and bank select, 215 for 240 um
     - 510 ps
     - 70 ps
   * - bank result register, join or ``pqo_`` register
     - 215 for 240 um, 60 bank select, 35 setup
     - 310 ps
     - 130 ps
   * - data link register, bank's data input register (``u_bank3``)
     - 95 clock to output, 315 for 350 um
     - 410 ps
     - 70 ps
   * - junction allocation register, bank's allocation input register
       (``u_bank3``)
     - 95 clock to output, 270 for 300 um
     - 365 ps
     - 70 ps

Each top side is within the 600 ps that the partition input budget leaves,
and each partition side within 208 ps. The output budget is 500 ps rather
than 600 ps, because in the placed bank the output buffer and the wire to the
port edge took up to 193 ps, more than 208 ps would safely cover. The parity launch to the far bank has the least
in hand, about 90 ps. If it fails, the spare latency stage goes there first.

No line runs from one partition to another through top wiring alone. Such
a line would keep only 808 - 208 - 308 = 292 ps for the top by the budgets,
and the lines between ``u_scoreboard`` and ``u_bank3`` run about 520 um,
about 470 ps (estimate). So the allocation link passes one register for
each bank at the junction, each bank's ``rd_valid`` and ``rd_slot`` pass one
register there on their way back (they missed setup by 117 ps unregistered
in run C3), and so do each bank's dropped-beat lines on their way to the
error collector beside the scoreboard. None of these lines has a fixed latency, so the extra cycle
changes nothing at the ports.

Two stages inside the partitions are worth watching. In a bank the SRAM read
and group select share one cycle ahead of the GF multiply, about 240 ps of
SRAM read with the 10% derate plus 115 ps of select, route and setup, 355 ps
in all (estimate). In the scoreboard the S1 compare drives the stripe to 64
comparators, about 450 ps at SS (estimate).

Special cases
-------------

The table gives the rules that keep the pipeline correct where requests meet
inside the engine. What the ports show in each case is in Modra-RPU
interface, section Where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Rule
   * - An entry completes after an update in S1 to S3 has matched it
     - Every completion is compared with the matches held in S1, S2 and S3,
       stalled cycles included, and clears them. A completion in the cycle in
       which S3 links also clears the match, so the update starts with no
       predecessor.
   * - An entry is freed while its DONE still waits for the attribute read
     - The entry returns to the allocator only after its DONE has been sent,
       so a new ALLOC cannot overwrite its attribute row first.
   * - A repeated data beat meets a valid beat of the other port
     - The port check runs before the merge and drops the repeat. Only beats
       that pass the check are merged.
   * - Parity beats out of order
     - The crossbar accepts only the entry's next expected beat, so beat 7 is
       always the last and ``lb_valid`` cannot come early.
   * - Parity read and delta fold in one bank
     - The parity read goes first, the fold waits, and the data link credits
       absorb the stall.
   * - Read of a row with a write in flight
     - The read takes the write data.

The testbench runs and models that cover these cases are listed in Modra-RPU
design review.
