F6: the scoreboard signed off again after the credit queue change
==================================================================

Commit ``f0ac570`` changed ``rpu_credit_queue``, which the scoreboard's
update queue shares with the top's port queues: its slots and head now load
whenever free, and it gives the store's next key apart. The scoreboard was
therefore rebuilt from synthesis (17,015 cells, was 17,022) and signed off
again.

Its repair against extraction stopped in detailed routing three times::

  Route: 6 nets to route again after the repair
  [ERROR DRT-1231] Pin g_row\[34\].stripe\[19\]_reg/SE does not have access point

The pin belongs to a flop that the repair had not touched. Routing the
nets of the moved cells' neighbours again (185 nets), and then padding the
new and resized cells by a site, each stopped on the same pin. The router
raises this error from its worker threads, so a Tcl ``catch`` around
``detailed_route`` does not see it. The repair now routes every net again
once anything changed (18,728 nets, 0 violations, about 9 minutes).

======================================  ==========  ==========
Figure                                  F3          F6
======================================  ==========  ==========
synthesised cells                       17,022      17,015
setup WNS, func, SS (ps)                9.7         10.4
hold WNS, func, FF (ps)                 6.5         6.0
utilization                             57.8%       57.9%
static IR drop                          0.73%       0.73%
clock-pin slew, TT (ps)                 16.4        28.4
mutants, all / control                  28 / 17     28 / 17
verdict                                 PASS        PASS
======================================  ==========  ==========

``signoff run signoff/rpu_scoreboard.toml`` gave SIGNOFF PASS with 28
checks, and ``record`` passed against the figures of F3. The partition's
views were written again from this database, one corner a session.
