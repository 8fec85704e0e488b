First runs of the project's own checks
======================================

The four checks were run on the routed layouts of the first routed pass while
the flow was still rebuilding them, so each names the layout it read.

Scan shift (``make scan-shift``) passed on both levels' final netlists. The
chains are traced from ``scan_in`` to ``scan_out`` through SI and QN, and a
pattern of chain length plus four bits is shifted through each.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Wrong bits
   * - pfl_tile
     - 4
     - 1,385 to 1,386
     - 0
   * - pfl_top, chains 0 to 15
     - 16
     - 3,873 to 3,875 (two tile chains and 1,103 to 1,105 of the top's own)
     - 0
   * - pfl_top, chain 16 on pclk
     - 1
     - 211
     - 0

The four-state reset check (``make xcheck``) passed: from an unknown state,
through both resets, the core reset alone and the APB reset alone, every one
of the 12 control outputs and 15 registers read known values. With a reset
synchronizer that never passes the reset it fails with 44,211 unknown values.

Flat timing (``make flat-timing``) failed, but the run read a top from two
different rebuilds (func sessions an older top than shift sessions):

.. code-block:: text

   func  SS  reg-to-reg setup WNS -307.7 ps  TNS -28114.8 ps  (calo store read_ptr to SRAM wdata_in)
   func  FF  setup +132.7 ps  hold +5.9 ps
   shift SS  all-path setup -4965.4 ps (presetn, the shift-mode bound later fixed in a87e3da)

An earlier run on one consistent pair of layouts read +7.5 ps setup and
+16.3 ps hold at SS, and +163.4 and +5.1 ps at FF. Flat timing has to be run
again on one consistent build.

The target check (``make check-targets``) failed on one target:

.. code-block:: text

   SLVT share: tile 10.4% of 31,089 cells, top 16.3% of 67,664 (at most 28%)   met
   tile port register to its SRAM clock pin: 34.6 ps at SS (at most 30)        missed
   tile handshake registers to the top's mean arrival: 13.4 ps at SS           met
   global-route overflow of the tile: 0                                         met

The SRAM skew target is the 30 ps allowance written into the tile's port
budgets; the miss stands in signoff/pending.
