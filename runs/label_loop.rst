Label loop of the routed tile
=============================

The label network's round is a two-cycle loop. The label registers feed the
first half of each element's minimum tree, whose result is held in
``middle_q``, and the second half writes the next labels. The 120 label
registers are clocked behind ``u_label_gate`` and the 410 ``middle_q``
registers behind ``u_middle_gate``. ``make loops-tile`` reports the worst
setup path of each half on the finished tile, with the flow's extracted
parasitics at SS, 680 ps, 20 ps of setup uncertainty and the 5% derates of the
constraints.

The tile was rebuilt from commit 913bcbd for this record with
``make route-tile THREADS=4``. Its flow figures (setup +20.0 ps at SS, hold
+8.8 ps at FF, 0 router violations, no global-route overflow) and its loop
paths are those of the build of 01dbb84.

Cause of the skew
-----------------

The tree builder balances the two gated branches closely. At SS the label
registers are clocked at 162.4 ps on average (161.0 to 163.1 ps) and the
``middle_q`` registers at 163.2 ps (160.7 to 165.2 ps). Without derates the
two means are 154.6 and 155.4 ps.

A half loses its skew to the derates on the part of the tree that the two
branches do not share. Each gate hangs on a leaf buffer of its own below the
root buffer ``clkbuf_0_clk``, so about 130 ps of each clock path is its own.
A setup check takes the launching branch late and the capturing branch early,
and the reconvergence credit covers only the port and the root buffer. The
clock paths of the second half's worst path, from ``report_checks -format
full_clock_expanded`` on the finished tile of 913bcbd, show it:

.. code-block:: text

    25.9   33.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
    33.9   66.9 ^ clkbuf_leaf_2_clk/Y (BUFx6f_ASAP7_75t_SL)
    26.4   93.3 ^ u_label_net.u_middle_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    31.8  125.1 ^ clkbuf_0__05587_/Y (BUFx12f_ASAP7_75t_SL)
    37.6  162.7 ^ clkbuf_leaf_2__05587_/Y (BUFx6f_ASAP7_75t_SL)
     1.7  164.4 ^ u_label_net.g_calo[5].middle_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
    22.3  708.1 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
    32.7  740.8 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_SL)
    28.7  769.5 ^ u_label_net.u_label_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    21.6  791.0 ^ clkbuf_0__05569_/Y (BUFx12f_ASAP7_75t_SL)
    22.5  813.5 ^ clkbuf_leaf_1__05569_/Y (BUFx12f_ASAP7_75t_SL)
     2.1  815.6 ^ u_label_net.labels[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -20.0  795.6   clock uncertainty
     4.9  800.6   clock reconvergence pessimism

The skew of a path in the tables below is its launching clock latency less its
capturing one, less the reconvergence credit. The earlier edition of this
record took the 162 and 136 ps for an imbalance between the branches, but
they are the late and early arrivals of two balanced branches.

Gates on one buffer
-------------------

Commit 76e649e joined the two gates in the clock-tree stage:

- Both gates move onto one new buffer fed from ``clknet_0_clk``, and the leaf
  buffer that drove only the middle gate is removed.
- The label branch, whose root drives five leaf buffers against the middle
  branch's 17, then runs 15 ps ahead. Its root buffer is slowed from BUFx12f
  to BUFx4, and its BUFx12f leaf buffers are kept. A search over one size for
  each depth picks the choice that keeps the two means within 2 ps and gives
  the best worst slack between the branches.
- The shared buffer (BUFx12f) keeps the mean arrival of the 530 registers
  within 2.0 ps. ``clkbuf_leaf_1_clk``, which lost the label gate, is resized
  to BUFx6f, so that the subtractor and broadcast gates on it stay within
  0.8 ps of their arrival.

The reconvergence credit rose to 10.7 ps. At the clock-tree stage, before
repair, the worst setup slack between the branches rose from 17.4 to 24.9 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Half
     - Path
     - Slack
     - Levels
     - Cell delay
     - Wire delay
     - Skew
   * - 913bcbd
     - labels to middle
     - ``labels[5]`` to ``g_calo[3].middle_q[0]``
     - +41.8 ps
     - 10
     - 549.5 ps
     - 15.0 ps
     - 21.5 ps
   * - 913bcbd
     - middle to labels
     - ``g_calo[5].middle_q[2]`` to ``labels[99]``
     - +41.2 ps
     - 10
     - 558.6 ps
     - 2.2 ps
     - 23.9 ps
   * - 76e649e
     - labels to middle
     - ``labels[5]`` to ``g_calo[7].middle_q[0]``
     - +32.0 ps
     - 10
     - 565.8 ps
     - 13.4 ps
     - 17.2 ps
   * - 76e649e
     - middle to labels
     - ``g_calo[3].middle_q[2]`` to ``labels[89]``
     - +47.3 ps
     - 10
     - 561.7 ps
     - 1.5 ps
     - 16.6 ps

Cell delay counts the clock-to-output arc and every gate, and wire delay the
interconnect between them. The clock network's latency is in neither. The
skew fell by 4.3 and 7.3 ps, but the first half's slack fell too, because the
setup repair after the tree left its data path 14.7 ps longer.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - 913bcbd
     - 76e649e
   * - Setup at SS / hold at FF, clock-tree stage
     - +17.1 / +10.0 ps
     - +16.7 / +10.0 ps
   * - Setup at SS / hold at FF, global route
     - +17.7 / +10.0 ps
     - +13.4 / +10.1 ps
   * - Setup at SS / hold at FF, after routing
     - +20.0 / +8.8 ps
     - +18.6 / +10.0 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Cells without taps and fill
     - 31,089
     - 31,096
   * - Sign-off setup / hold
     - not run
     - +24.2 / +9.8 ps
   * - Sign-off clock skew, port skew, clock-pin slew
     - not run
     - 14.1 ps, 7.5 ps, 27.8 ps

The sign-off figures of 76e649e come from
``signoff run signoff/pfl_tile.toml --only slack,clocks,electrical -j 4``,
which passed all three checks. The whole sign-off of the layout of 01dbb84
gave setup +27.3 ps and hold +8.9 ps.

Outcome
-------

The joined gates were taken back in commit 2e9be39, because the tile's setup
after routing fell from +20.0 to +18.6 ps. The tile rebuilt from 2e9be39
gives the figures and loop paths of 913bcbd again. The worst paths of 76e649e
run from subtractor registers to ``residual``, as before. On the worst one
the clock arrivals stayed within 1 ps of the earlier build, and the rest of
the loss is in data paths that the setup repairs after the tree and at global
route ended differently.

A first version slowed the label branch at its leaf buffers (BUFx4) instead of
at its root. It ran on the working tree over 913bcbd and was not
committed. The weak leaf buffers spread the label registers' arrivals, so the
worst slack between the branches before repair stayed at 17.2 ps, and the
tile's setup after routing was +14.4 ps.

The middle branch sets the length of both branches, since its ICGx1 drives a
root buffer that drives 17 leaf buffers. A stronger gate would shorten it, but
the RTL instantiates ICGx1, and the equivalence proof and the scan shift
simulation model that cell alone. Neither the equivalence proof, the scan shift
simulation nor a whole sign-off was run on 76e649e.

The loop is not the tile's worst path. The subtractor's carry to its residual
register is, at +20.0 ps.

Signed-off tile of the clean run
--------------------------------

The tile of the clean ``make signoff`` run of 6b86625 keeps the branches as
they were at 913bcbd; its flow only routes every net again after the repairs
at global route. ``make loops-tile``, which ``make signoff`` runs after the
sign-off, times it with the flow's extracted parasitics in ``6_final.spef``
(one RC set for every corner), at SS with the 5% derates and 20 ps of setup
uncertainty:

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
     - +39.3 ps
     - 10
     - 552.9 ps
     - 13.2 ps
   * - middle to labels
     - ``g_calo[5].middle_q[2]`` to ``labels[99]``
     - +42.2 ps
     - 10
     - 556.8 ps
     - 2.2 ps

The worst half is +39.3 ps, and wires take 2% of it. The tile's whole
sign-off in that run gave setup +26.8 ps and hold +8.5 ps.
