Modra-RPU interface
===================

Modra-RPU updates the RAID-6 parity of a stripe after a small write. For each
512-byte sector that the host writes, the RAID sequencer sends an update
command with the stripe number, the data strip index and a requester tag. The
host DMA then sends the new and the old data of the sector, and the stripe
cache sends the old P and Q of the stripe. The engine returns

* P' = P xor D
* Q' = Q xor c * D

where D = new xor old, the product is taken byte by byte in GF(2^8) with the
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and c is the coefficient of the
data strip, g^i for strip i with the generator g = 2 unless it was configured
otherwise.

This document gives everything that can be seen at the ports of ``rpu_top``:
the signals, the credit protocol, the message encodings, the ordering and error
rules, the reset behaviour, and the outcome wherever two requests meet on one
stripe, entry, bank, memory row or cycle. The testbench is written from it.

Clock and reset
---------------

The engine has one clock, ``clk``, at 1.2 GHz (833 ps) in function mode and
250 MHz (4.0 ns) in scan shift mode. Every input is sampled and every output
is driven on its rising edge. There is no asynchronous input.

``rst_n`` is active low and synchronous to ``clk``. It must stay low for at
least 8 consecutive cycles. It resets the whole engine and both ends of every
link together: the sequencer, the host DMA and the stripe cache must be reset
in the same cycles, drop the credits that they hold, and discard any fetch
that the engine asked for before the reset. The stripe cache applies an
entry's eight P'/Q' beats together once the eighth has come. After a reset,
the updates in flight whose eighth P'/Q' beat did not reach the stripe cache
are sent again; the others are complete.

While the engine is in reset it accepts nothing, because every sender's
credit count is zero. The engine returns the credits of its ingress queues
only once its own internal reset has ended, which is within 16 cycles after
``rst_n`` rises. Credits returned to the engine (``pqo_credit``,
``cpl_credit``) count from the first cycle in which ``rst_n`` is high, so a
receiver may return its credits in that cycle and none is lost.

Ports
-----

All widths are in bits. Budgets are the external delays assumed at the slow
corner in function mode.

===================  =====  =====  ========================================  =======
Signal               Dir    Width  Meaning                                   Budget
===================  =====  =====  ========================================  =======
``clk``              in     1      core clock                                
``rst_n``            in     1      synchronous reset, active low             420 ps
``cmd_valid``        in     1      command transfer                          420 ps
``cmd_data``         in     64     command word                              420 ps
``cmd_credit``       out    1      one command credit returned               420 ps
``dat_new_valid``    in     1      new-data beat transfer                    420 ps
``dat_new_entry``    in     6      entry that the beat belongs to            420 ps
``dat_new_beat``     in     4      beat index, 0 to 15                       420 ps
``dat_new_data``     in     256    32 bytes of new data                      420 ps
``dat_new_credit``   out    1      one new-data credit returned              420 ps
``dat_old_*``        in     as     old data, as ``dat_new_*``                420 ps
``dat_old_credit``   out    1      one old-data credit returned              420 ps
``par_valid``        in     1      parity beat transfer                      300 ps
``par_entry``        in     6      entry that the beat belongs to            300 ps
``par_beat``         in     3      beat index, 0 to 7                        300 ps
``par_p``            in     512    64 bytes of old P                         300 ps
``par_q``            in     512    64 bytes of old Q                         300 ps
``par_credit``       out    1      one parity credit returned                300 ps
``pqo_valid``        out    1      result beat transfer                      300 ps
``pqo_entry``        out    6      entry of the beat                         300 ps
``pqo_beat``         out    3      beat index, 0 to 7                        300 ps
``pqo_p``            out    512    64 bytes of P'                            300 ps
``pqo_q``            out    512    64 bytes of Q'                            300 ps
``pqo_credit``       in     1      one result credit returned                300 ps
``cpl_valid``        out    1      completion transfer                       380 ps
``cpl_data``         out    32     completion word                           380 ps
``cpl_credit``       in     1      one completion credit returned            420 ps
``scan_en``          in     1      scan shift enable, 0 in function mode     420 ps
``scan_in``          in     8      scan chain inputs                         420 ps
``scan_out``         out    8      scan chain outputs                        380 ps
===================  =====  =====  ========================================  =======

Credit protocol
---------------

Every link is credit based. A sender holds a count of credits. It may transfer
one item in a cycle in which its count is not zero, by asserting the link's
``valid`` for that cycle, and the count then falls by one. The receiver returns
one credit by asserting the link's ``credit`` for one cycle, and the count
rises by one; a pulse in cycle t can be spent from cycle t + 1. In a cycle in
which ``valid`` is low, the link's other signals carry nothing, and the sender
may drive them to any value. A sender's count is zero in reset. The receiver
returns its whole queue depth after its reset, as one pulse per cycle. A
transfer without a credit is a protocol error of the sender, and the engine's
behaviour after it is undefined.

============  ===============================  =====
Link          Receiver                         Depth
============  ===============================  =====
``cmd_``      engine, command queue            4
``dat_new_``  engine, new-data queue           5
``dat_old_``  engine, old-data queue           5
``par_``      engine, parity queue             3
``pqo_``      stripe cache                     any
``cpl_``      sequencer                        any
============  ===============================  =====

The engine counts up to 15 credits on each of ``pqo_`` and ``cpl_``. A
receiver that returns more than 15 without receiving items in between loses
the excess. If ``rst_n`` is first high in cycle r, each ingress link's first
credit pulse comes in cycle r + 4, and its whole depth follows as one pulse
per cycle. A command place is returned two
cycles after its transfer at the earliest, a data place three cycles after,
and a parity place in the cycle after the beat was accepted, so the data
ports run at one beat per cycle. A ``pqo_`` credit pulse in cycle t can pay
for an acceptance in cycle t + 4 at the earliest, and the engine holds a
``pqo_`` credit for at least 10 cycles from acceptance, so the stripe cache
needs 10 credits for one result beat per cycle and 5 for the sustained
rate.

Commands
--------

The opcode is ``cmd_data[63:60]``. Commands are taken in the order that they
arrive.

========  ======  =================================================================
Opcode    Name    Fields
========  ======  =================================================================
``0x1``   UPDATE  ``[59:20]`` stripe number, ``[19:14]`` strip index, ``[13:0]`` tag
``0x2``   CONFIG  ``[19:14]`` strip index, ``[7:0]`` coefficient
other     none    reported as an error and dropped
========  ======  =================================================================

The engine holds a table of 64 coefficients, one for each strip index. After
reset, entry i holds g^i in GF(2^8). CONFIG writes one entry and sends no
completion. The coefficient is read when the engine decodes an UPDATE and
travels with the update, so a CONFIG changes every update that arrives after
it on ``cmd_`` and none that arrived before. The unused bits of a CONFIG are
ignored.

Completions
-----------

The engine reports on ``cpl_`` with one 32-bit word per transfer.

===========  ===========================================================
Bits         Contents
===========  ===========================================================
``[31:30]``  kind: 0 ALLOC, 1 FETCH, 2 DONE, 3 ERROR
``[29:24]``  entry
``[23:20]``  error code, 0 unless the kind is ERROR
``[19:14]``  strip index (ALLOC, DONE); source in ``[19:18]`` (ERROR)
``[13:0]``   tag (ALLOC, DONE); information (ERROR)
===========  ===========================================================

ALLOC
  The update with this tag was given this entry. From now on, its data beats
  and its parity beats carry the entry number.
FETCH
  The stripe cache may fetch old P and Q for the entry now and send them on
  ``par_``. Only the kind and the entry are set; the other fields are zero.
DONE
  Every P'/Q' beat of the entry has left on ``pqo_``. The entry is free.
ERROR
  A transfer was dropped. The codes are given under Errors below.

Each update gets exactly one ALLOC, one FETCH and one DONE, in that order.
ALLOC messages are sent in command order.
The DONE of an entry comes before the next ALLOC of that entry number. DONE
messages are sent in the order in which the entries' last parity beats were
accepted, so the DONEs of one stripe come in command order. The four kinds
share ``cpl_`` in round-robin order. After a message of one kind, the first
kind in the order ALLOC, FETCH, DONE, ERROR that follows it and has a message
waiting goes next, so a message waits for at most three others while credits
last.

The DONE of an entry, and the FETCH of the next update to its stripe, are
sent on ``cpl_`` in a later cycle than the entry's last result beat on
``pqo_``.

Updates in flight
-----------------

The engine has ``SB_DEPTH`` entries, 64 as delivered and 48 to 64 accepted,
numbered 0 to ``SB_DEPTH`` - 1. A beat for a higher entry is dropped with
code 2 or 4. The engine holds one update in flight per entry. An update takes
an entry when it is accepted and releases it when its DONE is sent. When all
entries are in use, further commands wait in the engine and then on the
link. How many commands the engine takes before its command credits stop is
free.

An update to a stripe that already has an update in flight is linked behind
the youngest of them. Its FETCH is sent only once the earlier update's last
P'/Q' beat has left on ``pqo_``, so the stripe cache always fetches parity
that already contains every earlier update to that stripe. The stripe cache must apply the
P'/Q' beats that it has received to its copy of the stripe before it serves a
later fetch of that stripe. Updates to different stripes are independent,
and their completions may come in any order.

FETCH for an entry is sent only when both conditions hold:

* all 16 new and all 16 old beats of the entry have been received and their
  delta has been written, and
* every earlier update to the same stripe has sent its last P'/Q' beat.

Data beats
----------

An update's sector is sent as 16 new-data beats on ``dat_new_`` and 16
old-data beats on ``dat_old_``. Beat j carries the sector's bytes 32j to
32j + 31, with byte 32j + b in bits ``[8b+7:8b]``. Each data port must send
whole entries in the order of their ALLOC messages, and an entry's 16 beats in
order 0 to 15 before any beat of the next entry. The two ports are
independent of each other, and a sender must never wait for transfers on one
port before it sends on the other. The engine merges the two streams beat by
beat, so it runs at full rate when both ports send the same entry's beats at
the same time.

The engine offers at most one beat from each port in a cycle, the beat at the
head of the port's queue if it passed the port check. Two offered beats with
the same entry and beat index go together. Otherwise, let L be the number of
beats forwarded from ``dat_new_`` minus the number forwarded from
``dat_old_``, where a merged beat counts for both. The new beat waits if an
old beat is offered and L is at least 0, and the old beat waits if a new beat
is offered and L is below 0. A beat whose partner port offers nothing goes
alone. A beat also waits while its bank's data link has no credit. So a port
that runs ahead is held back while the other port offers beats, the two
streams pair again once the lagging one catches up, and the sustained rate
does not change. After a data error the
streams can stay offset by a few beats and no longer pair, which costs up to
half the data rate until the next reset; no beat waits forever.

A beat that breaks these rules is dropped and reported (see Errors). A beat
is judged against the state of its entry in the cycle in which it arrives,
so a beat sent before an entry's ALLOC never counts for that update, however
long it waits in the queue. The engine does not check the order of entries on a port: a port that
interleaves the beats of two entries still gives correct results, at a lower
rate, because its beats no longer pair with the other port's.

Parity and result beats
-----------------------

The stripe cache sends old P and Q as 8 beats per entry on ``par_``. Beat k
carries bytes 64k to 64k + 63 of P in ``par_p`` and of Q in ``par_q``, with
byte 64k + b in bits ``[8b+7:8b]``. Beats of an entry must be sent only after
its FETCH, in order 0 to 7. The beats of different entries may be
interleaved. A beat is judged against the state of its entry in the cycle in
which it arrives, so a beat sent before an entry's FETCH never counts for
that update, however long it waits in the queue.

Bank b = entry ``[1:0]`` processes the entry, and a bank takes one parity beat
every two cycles. The stripe cache must send two beats whose entries share a
bank at least two cycles apart. A beat that is not so paced waits at the head
of the parity queue for one cycle, which delays it and every beat behind it by
one cycle.

Each parity beat returns as one result beat on ``pqo_`` with the same entry
and beat index, and the same byte map in ``pqo_p`` (P') and ``pqo_q`` (Q').
If a beat is at the head of the parity queue, its bank took no beat in the
previous cycle and a ``pqo_`` credit is free, it is accepted at once, and its
result beat is valid exactly 7 cycles after the cycle in which ``par_valid``
carried it. This latency is the same for every bank. A beat that waits behind
another, or for its bank, or for a ``pqo_`` credit, leaves that many cycles
later. Result beats leave in the order in which their parity beats were
accepted.

The engine reserves the ``pqo_`` credit when it accepts the beat, so a
receiver that holds back credits stalls the parity queue and, through it,
the ``par_`` link.

Errors
------

An error drops the transfer and sends one ERROR completion. A beat is judged
against the state of its entry in the cycle in which it arrives, so a beat
sent before an entry's ALLOC or FETCH never counts for that update.

====  =====================  ======  =====================================================================
Code  Name                   Source  Cause
====  =====================  ======  =====================================================================
1     unknown opcode         0       opcode is neither UPDATE nor CONFIG; information is ``cmd_data[13:0]``
2     data entry             1, 2    beat for an entry that is not in its data phase, or that has had all
                                     16 beats on this port
3     data order             1, 2    beat index is not the next one expected for the entry on this port
4     parity entry           3       beat for an entry whose FETCH has not been sent, or that has had all
                                     8 parity beats
5     parity order           3       beat index is not the next one expected for the entry
6     bank duplicate         1       a bank found a delta half written twice; information is 0, and the
                                     source field does not name a port
====  =====================  ======  =====================================================================

Sources are 0 for ``cmd_``, 1 for ``dat_new_``, 2 for ``dat_old_`` and 3 for
``par_``, and bits ``[17:14]`` of an ERROR are zero. For code 1 the entry
field is zero, and for code 6 it holds the entry of the half that was written
twice. When a beat meets the causes of two codes, the lower code is
reported. For codes 2 to 5, the entry field holds the entry of the dropped
beat and the information field holds its beat index. A dropped beat does not
advance the expected beat index, so after a missing beat every later beat of
that entry on that port is dropped too, the entry never sends FETCH, and
updates linked behind it wait until reset. Each of five sources (``cmd_``,
``dat_new_``, ``dat_old_``, ``par_`` and the banks together) holds one error
until it moves to a queue of two errors in front of ``cpl_``. The first
error from a source that holds none is always reported. A further error from
a source whose error is still held is dropped without a report, although its
beat is still dropped. Held errors move to the queue in turn. If several banks report a duplicate in
one cycle, only the lowest-numbered bank's is kept.

Code 6 can only be seen if the engine's own port check fails, because the data
port check drops a duplicate before it can reach a bank.

Where requests meet
-------------------

==============================  ==============================================================
Case                            Outcome
==============================  ==============================================================
Two updates to one stripe       Linked in command order. The later update's FETCH follows the
                                earlier update's last P'/Q' beat. Back-to-back updates to one
                                stripe in consecutive cycles are accepted at one per cycle.
Update to a stripe whose only   The update starts with no predecessor. It never waits for an
earlier update completes while  update that has already completed, in whichever cycle of its
the update is being linked      linking the completion falls, stalled or not.
Entry freed and given again     The DONE of the old update is sent before the ALLOC of the new
                                one, and carries the old update's tag.
CONFIG and UPDATE of one strip  The UPDATE uses the coefficient of the last CONFIG that arrived
                                before it on ``cmd_``.
New and old beat of one entry   Merged into one write. A pair is merged only if both beats pass
and beat in one cycle           the port check, so a duplicate never hides a valid beat.
Data and parity for one bank    Parity reads take the memory first; the data beat waits. Neither
in one cycle                    is lost, and the parity latency does not change.
Parity beats of two entries     The second waits one cycle at the queue head.
of one bank back to back
Completions of different        The order is free, apart from the per-entry and per-stripe
entries                         rules above.
Result beats of different       Leave in the order of their acceptance.
entries
==============================  ==============================================================

Throughput
----------

The engine sustains one sector update every 16 cycles (38.4 GB/s of written
data at 1.2 GHz) when both data ports send one beat per cycle, the stripe
cache sends each entry's parity beats two cycles apart, and the parity fetch
is short enough for the entries to hide it. The fetch is counted from the
FETCH to the first parity beat. An update holds its entry from its ALLOC
until two cycles after its DONE, when the entry can be given again. With its
data from the cycle after ALLOC, that is the fetch plus 53 cycles for the
data phase, the parity beats and the completion path. At 64 entries a fetch
of up to 971 cycles (809 ns) is hidden at the full rate. With an 850 ns fetch
(1,020 cycles) an entry is held for 1,073 cycles, and the rate falls to 16.77
cycles per sector.
