Clock paths round the macros, and make signoff in one piece
============================================================

Run 024 is the first ``make -k signoff`` from a clean checkout, at commit ``1665ac7``, with an empty ``build/``. It built the core from the RTL to the routed database with its ECO stage, signed it off, wrote its views, built and signed off the chip and ran the project's own checks, in one command. The only change to the flow against run 023 is in the clock tree step.

Cause
-----

Record 023 left one pin over the transition limit in the core (``gate_clk_tap_6_repeater_3/A``, 0.785 ns) and 39 clock-network pins over the 0.20 ns clock-path limit in ``make clock-slew``. We read each of the pins of the slow corner on run 023's database with sign-off's parasitics. Most were loads of clock nets whose driver and load stood on the two sides of a macro row. Neither layer that runs north and south (Metal2, Metal4) crosses a macro, so the router took these nets round the row's end, which the placement estimate does not see.

.. list-table:: Run 023, slow corner
   :header-rows: 1

   * - load pin
     - driver, place (um)
     - load, place (um)
     - wire
     - slew (ns)
   * - ``wire15560/A``
     - ``wire15561`` (909, 1081), north of bank 6
     - (909, 620), south of bank 7
     - 0.463 pF
     - 0.719
   * - ``gate_clk_tap_6_repeater_3/A``
     - ``gate_clk_tap_6_repeater_2`` (1218, 605)
     - (1124, 1085)
     - 0.415 pF
     - 0.787
   * - ``sram_clk_tap_8/A``
     - ``sram_clk_tap_8_repeater_2`` (1519, 722), south of the tables
     - (1526, 983), north of them
     - 0.264 pF
     - 0.381

The wire buffers came from the clock net repair after the tree, which puts them on the straight line between the pins, inside the macros too. Legalization then moved each to the nearest macro edge, which left pairs on the two sides of the pair of banks 6 and 7. The tap repeaters stood on the straight line for the same reason.

Fix
---

``flow/clock_paths.tcl`` plans clock paths round the macro blocks (physical notes, Clocks). After the clock net repair and a legalization, every clock load that neither L-shaped route reaches outside the blocks is moved to another net of its tree on its own side, within 250 um and with an arrival within 0.10 ns, or else gets buffers along a path round the block. The tap repeaters follow the same paths. A first version, which only chained buffers round the blocks and read the positions before legalization, led 111 loads round and left the setup slack at this step at -2.22 ns against -1.97 ns, since most of those positions were inside macros. With the legalization first, 12 loads crossed a block, 10 moved and 2 were led round, and the repair after the tree started from -1.31 ns (run 023: -1.29 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - run 024
   * - global route, overflow and wire
     - 0, 5.84 m (run 021)
     - 0, 5.87 m
   * - global route, setup and hold (flow)
     - -0.24, -0.02 ns (run 021)
     - +0.09, +0.03 ns
   * - detailed routing
     - 0 violations
     - 0 violations, 21.7 min on 12 threads
   * - setup, core sign-off, func slow
     - +0.275 ns
     - +0.387 ns
   * - hold, core sign-off, func slow, typical, fast
     - +0.248, +0.142, +0.070 ns
     - +0.234, +0.129, +0.069 ns
   * - hold, shift fast
     - +0.070 ns
     - +0.069 ns
   * - pins over their transition limit (sign-off)
     - 1 at slow
     - none at any corner
   * - clock-network pins over 0.20 ns (``make clock-slew``)
     - 39 at slow, 13 at typical, 12 at fast (run 021)
     - 5 at slow, 1 at typical, 1 at fast
   * - port skew, register clock slew at typical
     - 0.79 ns, 86 ps
     - 0.72 ns, 81 ps
   * - core IR drop
     - 0.13%
     - 0.14%

The five pins left at the slow corner (worst ``wire15500/A``, 0.496 ns) have two causes. ``wire15501`` and ``wire15500`` stand south and north of the two tables, and the path that the step chose for them runs through the middle channel, which takes no cell, so 461 um went unbuffered (0.338 pF). ``wire15508`` and ``wire15504`` lie west of bank 7 and their loads south of it, 580 um and 450 um away on a free L shape, after legalization had moved the clock net repair's buffers apart. The fifth is the clock pin of the ``clk_half`` gate's clone (0.234 ns), on a branch of 1.9 mm that also carries a scan input.

The core's sign-off ended in SIGNOFF FAIL with 26 checks passed. ``electrical`` failed only on its pending row, under which nothing failed any more, and ``record`` failed because ``runs/signoff.csv`` still held run 023's figures (10,480 excepted endpoints against 10,472). ``mutants`` stayed open at 25 of 30.

Times
-----

``make -k signoff`` started at 23:27. The core's synthesis took 0.7 minutes, placement with its repair 18 minutes, the tree 14.7 minutes, global routing 6.3 minutes and detailed routing 21.7 minutes and the ECO stage 19 minutes, and the core's final database was written 76 minutes after the start. The layout flow ran on 8 threads and detailed routing on 12.

The chip around run 024
-----------------------

.. image:: 024_chip.png
   :width: 600

The chip was laid out around the new core in the same run and signed off in 16 minutes with drc (the core in a black box after its own pass) and lvs. Its sign-off ended in SIGNOFF OPEN with 29 checks passed and ``levels`` open, because the core's report said FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chip sign-off timing, func
     - setup +3.540 ns slow, hold +0.596 ns slow and +0.741 ns fast
   * - chip drc, lvs, IR drop
     - 0 markers, 23 of 23, 0.31%
   * - ``make flat-timing``
     - pass: func setup +0.231 ns slow, hold +0.193 ns slow and +0.050 ns fast; shift setup +4.787 ns, hold +0.193 ns slow and +0.039 ns fast
   * - ``make clock-slew``
     - fail: 5 pins at slow, 1 at typical, 1 at fast (above)
   * - ``make check-floorplan-final``, ``scan-shift``, ``reset-x``, ``first-word``, ``chip-tm2``, ``board-sheet``, ``pad-list``
     - pass

``make -k signoff`` took 149 minutes in all and ended with make's error status, from the core's sign-off verdict and ``make clock-slew``. The board sheet that it wrote names its run ``final``, the default of ``FLAT_RUN``.
