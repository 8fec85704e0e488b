Spurious apply after power-up
=============================

The top bench passed all nine runs from a zero start in Verilator, but failed
from random start states (seeds 1, 3, 5 and 8 of nine) and in four-state
simulation. The bench releases ``rst_n`` at 11 ns and ``presetn`` at about
57 ns.

Diagnosis
---------

Until the APB reset has acted, the APB block's request flops hold their
power-up values. The core left its reset first, and its request synchronizers
have no reset, so it took an unknown apply request: ``pfl_core_config`` loaded
an applied copy that had not been reset, toggled the generation bit and
cleared its reset-configuration flag. The APB block then saw no reason to
re-apply, and every later record named an applied configuration while its
thresholds were random. An unknown injection request armed a parity flip in
the same way (seeds 3, 5 and 8: an element-buffer parity error on the first
region with no INJECT write). In four-state simulation the injection arm went
X one cycle after the core reset ended.

Fix
---

The core now sees the APB reset through its own two-stage synchronizer
(``u_apb_reset_core_sync``) and holds the apply, snapshot and injection request
synchronizers at zero while it is asserted (commit 0f32a67). The reset must
last at least three ``pclk`` periods, so that the APB flops are reset before
the core sees it end.

.. list-table::
   :header-rows: 1

   * - Start state
     - Before
     - After
   * - zero, 9 runs
     - 9 pass
     - 9 pass
   * - random, seeds 1 to 9, 9 runs each
     - seeds 1, 3, 5, 8 fail
     - 81 of 81 pass
