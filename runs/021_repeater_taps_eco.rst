Repeater taps and the ECO stage
===============================

Run 021 takes run 020b's placement (synthesis, floorplan and placement kept by their stamps) through a new tree step, routing, the ECO stage and the core's sign-off. Two changes came from run 020b's sign-off:

- ``flow/clock_taps.tcl`` puts repeaters on every tap farther than 250 um from its tree buffer, one every 250 um on the line between them, and counts 0.12 ns a buffer. In run 020b the long wire hung on the tree net, and the tap buffers' inputs saw up to 0.99 ns.
- The ECO stage (physical notes, ECO stage) now runs before the finish. It repairs shift-mode hold and then slew, setup and func hold on the routed core with its own extraction, and routes the changed nets.

The tree step ran on 8 threads, routing and the ECO stage on 12 and 10, and sign-off with 10 jobs (13 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 020b
     - run 021
   * - tree
     - divider lead (``FLW-0742``), SRAM offsets
     - 0.872 ns, two banks under 0.9 ns
     - 1.028 ns, 1.144 to 1.238 ns
   * - tree and chain step
     - setup WNS (placement parasitics)
     - +0.021 ns
     - -0.017 ns
   * - global route
     - overflow, wire length, setup before repair
     - 0, 5,841,907 um, -0.357 ns
     - 0, 5,906,556 um, -0.410 ns
   * - detailed route
     - violations, time
     - 0, 1,050 s (8 threads)
     - 0, 1,159 s (12 threads)
   * - ECO stage
     - shift hold cells, func repair
     - not run
     - 191 delay cells (133 endpoints), 3 resized, 4 buffers, 1 hold buffer; 0 routing and antenna violations after two rounds of the router (4 diodes)

Sign-off of the core, before and after the ECO stage, on the same routed database:

.. list-table::
   :header-rows: 1

   * - figure (core sign-off)
     - run 020b
     - run 021 before the ECO
     - run 021
   * - setup, func slow
     - +0.300 ns
     - +0.142 ns
     - +0.277 ns
   * - hold, func slow and fast
     - -0.036 and -0.025 ns
     - +0.173 and -0.075 ns
     - +0.249 and +0.070 ns
   * - hold, shift slow, typical, fast
     - -0.277, -0.135, -0.101 ns
     - +0.006, -0.084, -0.144 ns
     - +0.249, +0.142, +0.070 ns
   * - pins over their transition limit, slow
     - 18
     - 4
     - 4
   * - port skew, register clock slew (typical)
     - 1.10 ns, 91 ps
     - 0.79 ns, 86 ps
     - 0.79 ns, 86 ps
   * - routing, antennas, drc, lvs, equivalence, gate-level bench, IR drop
     - pass
     - pass
     - pass (IR drop 0.13%)
   * - mutants
     - 25 of 30
     - 25 of 30
     - 25 of 30

Timing now passes at every corner in both modes, so the pending row for the core's slack is removed. Sign-off still fails on three items. Four pins stay over their transition limits: the link table's ``A_DIN[0]`` (0.878 ns against the SRAM's own 0.595 ns) is driven from a buffer north of the descriptor table, and its net runs round both tables, which the repair's estimate does not see. ``gate_clk_tap_6_repeater_3`` (0.785 ns) is a repeater that the straight line between its neighbours put inside bank 6, and legalization moved it to the bank's north edge, 480 um from the repeater before it. Two more pins are within 0.012 ns of the limit. The mutant draw catches 25 of 30, with the five survivors that the verification note shows to change no pin. ``record`` failed because ``runs/signoff.csv`` held run 018's figures, which a run with ``--record`` renewed.

The project's clock-slew script reads 39 clock-network pins over the 0.20 ns clock-path limit at the slow corner before the ECO stage (worst 0.79 ns, at the same repeater), against 80 in run 018 (worst 1.29 ns). The others are the inputs of the tree's wire buffers, which the clock net repair after the tree places on long branches.

The chip around run 021
-----------------------

``make core-views`` wrote the core's abstract and its three timing views from sign-off's SPEF, one corner a session, and ``make chip-seal`` laid out, sealed and filled the chip around it. The chip's sign-off (10 jobs, 16 minutes) passed 29 checks: timing in both modes at every corner (setup +3.45 ns, hold +0.616 ns on the core's views), electrical, drc (0 markers, the core in a black box after its own pass), lvs (23 of 23), antennas, routing, the grid and IR drop (0.31%), the bench, coverage, mutants (93.3%) and the gate-level bench. It failed ``record``, since ``runs/signoff.csv`` had no row for the chip yet, and ``levels``, because the core's own run fails.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (both netlists, both levels' SPEF)
     - pass: func setup +0.149 ns slow, hold +0.219 ns slow and +0.035 ns fast; shift setup +4.609 ns, hold +0.219 ns slow and +0.035 ns fast
   * - ``make board-sheet``
     - every interface margin positive; smallest 0.49 ns host input hold, 0.69 ns ``spi_cs_n`` hold, 0.95 ns receive hold
   * - ``make clock-slew``
     - fail: 39 clock-network pins over 0.20 ns at the slow corner, 13 at typical, 12 at fast (worst 0.787 ns)
   * - ``make check-floorplan-final``, ``scan-shift``, ``first-word``, ``reset-x``
     - pass (channel 90.5 um with no cell, chains of 1,005 and 1,006 flops, 538 lockup latches, first word in 6 cycles)
   * - ``make chip-tm2``, ``pad-list``
     - pass (0 TM2.bR violations, 78 pads in ring order)

.. image:: 021_chip.png
   :width: 600

The assembled chip around run 021.

Trial 022: sizing on the extracted slew
---------------------------------------

Trial 022 ran the ECO stage again on run 021's routed database with one more step in ``flow/eco.tcl`` (a copy outside the repository). After ``repair_design`` it read ``report_check_types -max_slew -violators`` on the extracted parasitics and sized every buffer that drives a pin over its limit up to ``sg13g2_buf_16``. Read on run 021's layout, that took the link table's ``A_DIN[0]`` from 0.878 to 0.579 ns. The step sized four buffers (``FLW-0755``), and the report listed no clock-path pin, so the 39 clock-network pins over 0.20 ns were not touched.

.. list-table::
   :header-rows: 1

   * - figure (core sign-off)
     - run 021
     - trial 022
   * - pins over their transition limit
     - 4 slow, 1 typical, 1 fast
     - 0
   * - hold, func slow, typical, fast
     - +0.249, +0.142, +0.070 ns
     - -0.093 ns (3 endpoints), -0.147 ns (8), -0.166 ns (9)
   * - hold, shift fast
     - +0.070 ns
     - -0.166 ns (11)

Every new hold miss runs between entries of the host output's crossing FIFO (``u_host_out.u_fifo.g_entry[6].word[19]`` to ``g_entry[3].word[19]``, a scan path). One of the sized buffers was the tap repeater ``gate_clk_tap_6_repeater_2``, which feeds the clock gate of entry 6 of that FIFO, so entry 6 was clocked earlier, and the hold repair of the same session did not see it, since the resized net is estimated from placement while its neighbours keep their extracted figures. The trial's sign-off was stopped after timing and electrical, and the step was not taken into the flow. A next attempt should size only drivers of data nets, or read the clock arrivals again before the hold repair.
