Detailed routing capped at thirteen iterations
==============================================

The global-route database of run 010 (spine 200 um, channels 130 um, router reserves 0.15, 0.15, 0.05 and 0.05, 63 overflows, no timing repair at global routing) was routed again with twelve threads and the detailed router stopped after its iteration 12 (``DETAILED_ROUTE_END_ITERATION = 12``, the first thirteen iterations). Antenna repair after routing was left to the ECO stage. The run repeats run 010's first five iterations exactly::

   iteration   violations   elapsed (min)   CPU (min)
   0           45,491       16.6            117.6
   1           26,771       11.5             97.0
   2           24,096       10.5             82.5
   3            6,645       25.0             69.9
   4            5,286       17.8             41.1
   5            4,851       17.0             38.2
   6            4,487       13.5             27.8
   7            4,103       13.8             30.4
   8            3,682       20.5             33.2
   9            3,201       25.0             36.6
   10           1,976       33.4             44.4
   11           1,463       33.1             37.7
   12             958          52.1            61.7

The router took 4 hours 50 minutes in all. From iteration 8 on, one worker ran alone for most of each iteration, so the CPU time came close to the elapsed time. The 958 violations left after iteration 12 are shorts (655) and spacing (302) on Metal2 (663), Metal3 (198), Metal4 (74) and Metal5 (22), and one cut spacing on Via2::

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Cut Spacing          0      1      0      0      0
   Metal Spacing      264      0     19     13      6
   Short              399      0    179     61     16

Nearly all of them lie in the spine where a channel crosses it. Counted in 100 um squares from the router's report:

.. list-table::
   :header-rows: 1

   * - square (um)
     - place
     - violations
   * - x 1,100 to 1,200, y 1,100 to 1,200
     - spine, where the upper channel (banks 4 to 7) crosses it
     - 590
   * - x 1,100 to 1,200, y 700 to 800
     - spine, where the lower channel (banks 0 to 3) crosses it
     - 194
   * - x 1,000 to 1,300, y 1,100 to 1,400, other squares
     - around the upper crossing
     - 161
   * - elsewhere
     - 
     - 13

These are the squares that global routing had already marked (record 010), where every wire between a channel and the spine turns, and the placer fills the spine beside them at full density. The floorplan, not the router, is the cause. The next floorplan holds the spine's cells back from both crossings and gives the crossings' upright wires room on Metal2 and Metal4.

The flow then finished the database (``do-finish``, ``do-gds``), ``make core-fill`` added the front-end fill and the chip was assembled around it (``make core-abstract chip-seal``). The picture is the assembled chip's GDS.

.. image:: 012_chip_routed.png
   :width: 600

Sign-off of the core
--------------------

``signoff run signoff/leatherback_core.toml -j 12 --record`` on this database (``build/signoff/leatherback_core``) ended in SIGNOFF FAIL, since the pending list was still empty when it started. It wrote its main figures to ``runs/signoff.csv`` (51,846 synthesized cells, 1.068 mm2 of cells, 69.6 mW).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, gatesim, size, structure, equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, constrained, sdc, exceptions
     - pass
   * - crossings
     - fail: 2,058 crossings in ``func`` and 4,117 in ``shift`` had no ``[[crossing]]`` entry. The entries were written after this run, and ``--only crossings`` then passed (13 of 13 items, ``build/signoff-core-crossings``)
   * - slack
     - setup -5.541 ns in ``func`` at the slow corner on 1,289 endpoints (``u_egress_b.rd_bank[0]`` through the read data return to ``u_egress_host.rd_bytes_q[0]``); hold -1.539 ns (slow), -0.957 ns (typical) and -0.634 ns (fast) in ``func`` on 140 to 194 endpoints, -3.277 ns in ``shift`` on 455; ``txa_clk`` output -1.721 ns in ``shift``
   * - electrical
     - 3,724 pins over the 0.75 ns transition at the slow corner (worst 4.309 ns), 75 over their capacitance limit (the SRAMs' ``B_DOUT`` up to 315 fF against 64 fF), one fanout of 9
   * - clocks
     - port skew 1.861 ns on ``clk_core`` (the early ``clk_half`` divider at 1.24 ns against a mean of 3.1 ns, and 1,019 of 6,167 port registers over 0.5 ns), 2.528 ns on ``scan_clk``; clock pin slew 823 ps at the typical corner on 430 pins (limit 150 ps)
   * - routing
     - 958 rule violations as the router left them (Metal2 shorts 359, Metal2 spacing 261), 273 shorts between nets
   * - antenna
     - 302 nets over the ratio of 200 (worst 428.6 on Metal4), since antenna repair was left to the ECO stage
   * - lvs
     - 53 shorts, those of the routing
   * - drc
     - 181 markers of six rules (M2.b 140, M3.b 14, M2.a 12, M4.b 9, M5.b 5, V2.b 1), all in the spine crossings where routing left its violations; density not checked (87 minutes, most of it the extra rules)
   * - mutants
     - 22 of 30 (73.3%) in the core's own draw, against 85%; 17 of 20 (85%) in control, against 70%

Sign-off of the chip
--------------------

``signoff run signoff/leatherback_chip.toml -j 12 --record`` on the assembled chip, with the core's abstract, filled GDS and timing views (``build/signoff/leatherback_chip``). The kit's DRC deck with its extra rules had run for two hours without a result when this pass closed, and lvs had not reported, so the run has no verdict.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, placement, macros, grid, routing, antenna, electrical, clocks, parasitics, corners, sdc, exceptions, power, ir
     - pass
   * - gatesim
     - every run on the chip's synthesized netlist, in which the core is simulated from its RTL with random initial values, stops with two errors at 284.4 ns (``txa: frame cut after 0 bytes`` and the same on ``txb``), from every start
   * - crossings
     - the transmit data of the core's view have no clock, and ``rst_n`` into ``u_core`` had no entry (written after the run)
   * - constrained
     - the twelve transmit data outputs are unconstrained through the core's view; ``u_core/host_clk`` and ``spi_sclk`` have no clock in ``shift``
   * - slack
     - ``spi_mosi`` hold -0.025 ns (slow), -0.080 ns (fast) in ``func``; ``txa_clk`` output -7.115 ns in ``shift``; ``scan_en`` hold -1.019 ns in ``shift``
   * - drc, lvs
     - no result when the pass closed

ECO stage on this database
--------------------------

The ECO stage (``flow/eco.tcl``) was run on a copy of this database while its sign-off ran, and failed twice over:

- It extracted the wires but did not load the result into timing, so it saw setup met by 1.22 ns, hold at -0.39 ns and no slew violation, where sign-off reads -5.54 ns and 3,724 slew violations. It inserted 155 hold buffers and one fanout buffer on those bare-pin figures. The script now writes and reads the SPEF after each extraction.
- Its detailed route stopped at once on the wires that it had kept::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(422.7, 703.21) end=(422.88, 701.4), layer Metal3 on net net447
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1.44, 315) end=(2.4, 315.84), layer Metal3 on net txa_data[0]

  These are the router's own pin access jogs, at the bank pins (y = 703.21 and 1,160.88 um) and at the core's edge pins, read back from the database. The stage must take the wires off such nets too before it routes, and that is not written yet.

A second trial on a fresh copy, with both mends (the SPEF read back, and every net on an SRAM pin or a port rerouted), got past that point::

   worst slack max -4.67                      (OpenRCX, nominal RC, no derate)
   [INFO RSZ-0034] Found 591 slew violations.
   [INFO RSZ-0038] Inserted 169 buffers in 630 nets.
   repair_timing -setup: WNS -4.464 -> -3.001 ns, 864 -> 83 violating endpoints
   repair_timing -hold:  WNS -0.646 -> -0.305 ns
   ECO: 1519 new or resized cells
   ECO: 6504 nets rerouted
   [INFO GRT-0303] Global routing runtime = 00:06:09
   ECO: 0 nets without wires or guides
   [INFO DRT-0195] Start 0th optimization iteration.

The detailed route then started without DRT-1010, but its first iteration ended with 830,839 violations (``[INFO DRT-0199]``), against 45,491 for the first iteration of the whole block's route, and the run was stopped. With fresh guides for every net the router does not keep the wires that were left; it reroutes around them and over them. The ECO stage therefore needs guides only for the nets that it changes, for example the incremental router with the changed nets marked after it starts, or the whole block routed again from the repaired placement. No database of this pass has been through the ECO stage, and the sign-off figures above are those of the routed database without it. The repairs also leave setup 3 ns short: the worst path, ``u_egress_b.rd_bank[0]`` through the read data return, needs more than sizing, and the resizer's rebuffering failed on its drivers (RSZ-0075).

Own checks
----------

Run on the final databases and netlists of both levels after sign-off had extracted them::

   utilization 52.0% at synthesis, 62.1% placed, of 3821957 um2
   scan chains: 1005 1005 1005 1006 1005 1005 1005 1006
   Floorplan and scan targets met.
   scan shift: PASS                       (all eight chains on the final core netlist)
   reset x: PASS
   tm2_spacing: ... 339 TopMetal2 polygons, 334 wide, 0 violations
   PAD PASS: 78 pads in the specification's ring order
   FLAT setup_slack_ns -5.660 hold_slack_ns -1.584 mode func corner slow
   FLAT setup_slack_ns 2.862 hold_slack_ns -0.671 mode func corner fast
   FLAT setup_slack_ns -2.844 hold_slack_ns -3.335 mode shift corner slow
   FLAT setup_slack_ns 0.616 hold_slack_ns -1.528 mode shift corner fast
   board_sheet: negative margins: spi_mosi min slow -0.06, spi_cs_n min fast -0.03, spi_mosi min fast -0.10

Three of the scripts needed mending on their first real input. The floorplan check's routing-layer test had never met a wire and called a method that the database does not have, and its placed utilization counted fill cells (92.4%). It now decodes each wire's paths, and with Metal5 left out of its layer list it fails on the first net routed there. Flat timing stopped on 879 unannotated drivers, the clock tree's dummy loads, which drive no net, and it defined ``clk_half`` on the original gate only, so the transmit outputs behind the cloned gate were unclocked and the board sheet stopped on ``txa_data[0]``. Both are mended, and the board sheet (``doc/board_timing.rst``) is now written: every interface but SPI meets its budget, the transmit outputs with 3.8 ns of setup margin.
