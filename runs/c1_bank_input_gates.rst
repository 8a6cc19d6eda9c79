C1: bank clock tree, input paths into clock gates
=================================================

After the clock tree, ``rpu_bank`` missed by 81 ps on its input paths::

  Startpoint: pl_valid (input port clocked by clk)
  Endpoint: u_link_gate.u_icg (rising clock gating-check end-point clocked by clk)
  -80.7   slack (VIOLATED)
  Startpoint: dl_data[202] (input port clocked by clk)
  Endpoint: u_data_queue.entry_data[202]_reg
  -72.5   slack (VIOLATED)

``pl_valid`` and ``dl_valid`` enable the clock gates of the link input
registers. The gates sit high in the tree, about 156 ps before the mean
register arrival from which the port budgets count, and need 68 ps of enable
setup, so a 600 ps input budget leaves them too little. On ``dl_data`` the
hold repair at the fast corner had put four buffers (about 170 ps at the
slow corner) in front of each register, because the minimum input delay is
zero and the gated registers are clocked after the mean.

The fix is open: the valid inputs need a budget that leaves room for the
gate's early clock and setup, which the top must then meet, and the input
registers need a tree balanced to the mean, which the sign-off check of port
registers also requires.
