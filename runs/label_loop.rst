Label loop of the routed tile
=============================

The label network's round is a two-cycle loop: the label registers feed the
first half of each element's minimum tree, whose result is held in
``middle_q``, and the second half writes the next labels. ``make loops-tile``
reports the worst setup path of each half on the finished tile, with the
flow's extracted parasitics at SS, 680 ps, 20 ps of setup uncertainty and the
5% derate of the constraints. The tile was rebuilt from commit 01dbb84; its
flow figures (setup +20.0 ps at SS, hold +8.8 ps at FF, 0 router violations)
are those of the layout that gave SIGNOFF PASS at 9630b38.

.. list-table::
   :header-rows: 1

   * - Half
     - Path
     - Slack
     - Levels
     - Cell delay
     - Wire delay
   * - labels to middle
     - ``labels[5]`` to ``g_calo[3].middle_q[0]``
     - +41.8 ps
     - 10
     - 549.5 ps
     - 15.0 ps
   * - middle to labels
     - ``g_calo[5].middle_q[2]`` to ``labels[99]``
     - +41.2 ps
     - 10
     - 558.6 ps
     - 2.2 ps

Cell delay counts the clock-to-output arc and every gate, and wire delay the
interconnect between them; the clock network's latency is in neither. Wires
take under 3% of either half. The loop is set by the depth of the minimum
trees, not by the all-to-all wiring that the plan feared, because the tile's
placement keeps the label registers and their trees together.

Both worst paths launch later than they capture: the launching registers are
clocked 162 and 164 ps after the tree's root, and the capturing ones at 136 ps.
The label and ``middle_q`` registers sit behind two clock gates whose branches
the tree does not balance closely, so about 27 ps of each half goes to skew.

The loop is not the tile's worst path: the subtractor's carry to its residual
register is, at +20.0 ps.
