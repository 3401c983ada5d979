Chip assembly on the draft core abstract
========================================

While the core was in detailed routing, the chip was laid out and timed against an abstract and timing views written from the core's clock-tree database of run 010 (``make chip-draft-views`` into ``build/core/views``, then ``make chip-seal``, 4 threads, about one minute). The pins of the core do not move after placement, so the pad-to-core wiring, the rings and the straps are those of the final chip. The core's cell stays empty in this GDS, since the core has no GDS yet.

Own checks on this chip and on the core's netlist after the clock tree::

   tm2_spacing: ... leatherback_chip.gds top cell leatherback_chip, 339 TopMetal2 polygons, 334 wide, 0 violations
   PAD PASS: 78 pads in the specification's ring order, from the chip's database 6_final.odb, written to doc/pads.rst
   chain 0  flops 1005  shift cycles 1005 (expected 1005)  pattern errors 0  inverse errors 0  flop mismatches 0    ok
   ...
   chain 6  flops 1005  shift cycles 1004 (expected 1004)  pattern errors 0  inverse errors 0  flop mismatches 0    ok
   scan shift: PASS

Chain 6 shifts in one cycle fewer than it holds flops, because its falling-edge forwarded-clock flops follow a rising-edge flop and take the bit in the same cycle, as the chain file's edge column predicts.

Sign-off of the chip's layout and timing groups (``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, draft views with placement parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, antenna, corners, electrical, clocks, sdc, exceptions
     - pass (routing: 124 signal nets, no open or short)
   * - slack, ``scan_en`` into the core in ``func``
     - -6.903 ns setup, -2.347 ns hold at the slow corner
   * - slack, ``irq`` output in ``func``
     - -0.280 ns at the slow corner (bound 8.333 ns, the core view's clock-to-output plus the pad into 5 pF)
   * - slack, ``spi_mosi`` hold in ``func``
     - -0.041 ns at the fast corner
   * - slack, ``scan_en`` hold in ``shift``
     - -0.347 ns at the slow corner
   * - constrained
     - the transmit outputs unconstrained, ``u_core/txa_clk`` and ``txb_clk`` without a clock

The ``scan_en`` misses in ``func`` came from the core view's enable arcs into its 8,000 scan and clock-gate enables. The board holds ``scan_en`` low in functional mode and the chip has no cells to repair, so ``constraints/chip_func.sdc`` now holds it at 0, and those misses are gone in the next run (``build/chip-draft-signoff2``).

The transmit interface cannot be timed through the core's view. ``write_timing_model`` turned the generated clock on the output port ``txa_clk`` into a clock pin that times itself, with negative delays, and gave the transmit data, which count from that clock and are launched by the internal ``clk_half``, no arcs at all. ``flow/core_views.tcl`` now drops the forwarded clocks before it writes a view, which gives ``txa_clk`` a falling-edge arc from ``clk``, but the data outputs still have no arcs, because their launch clock is generated inside the core. At the chip the interface is left to flat timing (``scripts/flat_timing.tcl``), which reads both netlists, until the view is mended. In ``shift`` the forwarded clock outputs then miss the tester's 20 ns output budget by 7.5 ns at the slow corner, since they launch on the falling edge of the scan clock.

Not run here: DRC, LVS, density, IR drop and power of the chip, which need the core's GDS, and the function and logic groups.

.. image:: 011_chip_ring.png
   :width: 600
