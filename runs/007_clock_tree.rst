Clock tree: SRAM taps and the clk_half divider
==============================================

The core was placed from the RTL with the byte-select and port-reset fixes and taken through clock tree synthesis (``make core-cts``, 8 threads). The SRAM clock pins are parked on an undriven net while the tree is built and then tapped off it by ``flow/clock_taps.tcl``.

First attempt
-------------

The SRAM taps landed where the specification wants them, but ``clk_half`` did not::

   [INFO FLW-0741] Mean clk_core arrival at the flops 2.639 ns.
   [INFO FLW-0747] clk_half mean arrival 6.955 ns, divider clocked at 2.923 ns.
   u_tx_b.tx_data[3]$_DFF_PN0_/Q -> txb_data[3]   -2.667 (VIOLATED)
   tns max -2166.72

``clk_half`` reached its flops 4.3 ns after ``clk_core``. The transmit data then left 4.3 ns later than the forwarded clock allows, and every path between the two clocks lost or gained the same amount. The clock path showed three causes:

- Placement repair had cloned the ``clk_half`` clock gate (``clone_1_u_clocks.u_half_gate.u_cell``, placed at the west edge), so the divider drove two gates on opposite sides of the core.
- The tree builder gave the divider's output a tree of its own, 12 buffers rooted near the core's middle, so the clock went from the divider in the east to the middle and back to the gate beside it (about 1.7 ns).
- The divider flop drove that tree's long first wire, 1.24 ns from clock to output.

Clocking the divider from the root alone brought ``clk_half`` only to 5.14 ns.

Fix
---

Gate cloning is now off in every repair (``SKIP_GATE_CLONING`` and ``repair_timing -skip_gate_cloning``). After the tree, ``flow/clock_taps.tcl`` removes the divider's own tree buffers, gives the divider's data loads one buffer, and clocks the divider from the tree net that makes the two mean arrivals equal.

.. list-table::
   :header-rows: 1

   * - after the tree, before repair
     - first attempt
     - fix
   * - mean arrival ``clk_core`` (ns)
     - 2.639
     - 2.661
   * - mean arrival ``clk_half`` (ns)
     - 6.955
     - 2.660
   * - SRAM offset (ns, 0.9 to 1.5 allowed)
     - 1.13 to 1.28
     - 1.09 to 1.28
   * - ``txb_fwd`` setup / hold (ns)
     - -2.667 / 2.717
     - +1.644 / +0.680
   * - setup TNS (ns)
     - -2166.7
     - -1818.7

The remaining misses before repair are on ``scan_en`` into clock-gate enables (worst -1.05 ns), because the flow's functional constraints time ``scan_en`` as an input of ``clk_core`` so that shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in ``func``. After the repair in ``flow/post_cts.tcl``::

   final |  23 | 441 |  38 | 0 | 30 | +0.1% | -0.017 | -0.0 | -0.0 | 2 | u_scheduler.grant_first[17]
   [INFO RSZ-0046] Found 987 endpoints with hold violations.
   final |   0 | 904 |   0 | +0.6% | 0.050 | 0.000 | u_tx_b.u_fifo.g_entry[0].word[23]

Setup is 17 ps short on two endpoints and hold is met with the 50 ps margin, at 904 hold buffers. These figures use placement parasitics.
