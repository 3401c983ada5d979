Timing repair at global routing
===============================

Run 010 left timing repair at global routing out, and the routed database of run 012 therefore carries the long wires and slews that only global routing shows. This run tried the flow's repair at global routing instead (``SKIP_INCREMENTAL_REPAIR = 0``) on the placement of run 010, with the clock tree built again so that the divider's net is ``dont_touch`` (three threads to global route, eight to detailed route).

On global-route parasitics, before repair, setup missed by 2.802 ns on 956 endpoints (``u_egress_b.rd_bank[2]`` through the read data return), and the design had 295 slew and 30 capacitance violations. ``repair_design`` added 320 buffers, and ``repair_timing`` brought setup to -0.116 ns on one endpoint in 32 minutes, but hold stayed at -1.256 ns on ``u_buffer.g_bank[0].u_bank.out_owner[2]/SCD`` after 1,000 iterations. That path meets hold by 0.242 ns on placement parasitics. On global-route parasitics the clock net from ``wire14771`` to ``clkbuf_leaf_244_clk_regs`` grows by about 1 ns, because the router takes clock nets around the congestion like any other, so the skew between two neighbouring leaves grows with it.

The incremental routes after the repairs cost the routing what it had gained:

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 (no repair)
     - this run
   * - global-route overflow after the first route
     - 63
     - 42
   * - global-route overflow after the incremental routes
     - 63
     - 3,071 on 2,685 gcells
   * - detailed-route violations after iterations 0 to 8
     - 45,491, 26,771, 24,096, 6,645, 5,286, 4,851, 4,487, 4,103, 3,682
     - 64,302, 36,864, 35,976, 15,751, 13,043, 11,881, 10,806, 10,288, 9,588

The incremental route does not run the congestion iterations of a full route, so the repairs' buffers and moved cells left thousands of overflows for detailed routing. The run was stopped in its ninth iteration to leave the machine to sign-off of run 012, and the repairs stay in the ECO stage on the routed database, where they reroute only the nets that they change. The clock nets need a better answer than either: a non-default rule that the router keeps, or fewer long leaf nets in the tree.
