Sizing on the extracted slew in the ECO stage
=============================================

Run 023 repeats the ECO stage on run 021's routed database (``5_3_fillcell.odb``, kept by its stamps) with one more step in ``flow/eco.tcl``. After ``repair_design`` it reads ``report_check_types -max_slew -violators`` on the extracted parasitics and sizes every buffer that drives a data pin over its limit up to ``sg13g2_buf_16``. Trial 022 (record 021) sized clock buffers as well and broke hold by 0.17 ns, so clock buffers are left alone here. The step sized three buffers (``FLW-0755``). Everything else of the stage is as in run 021 (191 shift-mode hold cells, one func hold buffer, 11 cells legalized, 55 nets routed again). The ECO stage ran on 6 threads and the core's sign-off with 6 jobs (21 minutes). The comment above the step was rewritten after the run, and the stage stamps were saved again for it.

.. list-table::
   :header-rows: 1

   * - figure (core sign-off)
     - run 021
     - run 023
   * - setup, func slow
     - +0.277 ns
     - +0.275 ns
   * - hold, func slow, typical, fast
     - +0.249, +0.142, +0.070 ns
     - +0.248, +0.142, +0.070 ns
   * - hold, shift fast
     - +0.070 ns
     - +0.070 ns
   * - pins over their transition limit
     - 4 slow, 1 typical, 1 fast
     - 1 slow (``gate_clk_tap_6_repeater_3``, 0.785 ns)
   * - port skew, register clock slew (typical)
     - 0.79 ns, 86 ps
     - 0.79 ns, 86 ps
   * - drc, lvs, equivalence, routing, antennas, IR drop, gate-level bench
     - pass
     - pass
   * - verdict
     - FAIL (electrical and mutants, record until renewed)
     - OPEN, 27 passed (electrical and mutants in ``signoff/pending``)

The pin left is a clock-tree repeater that the tap step put on the straight line between its neighbours, inside bank 6. Legalization moved it to the bank's north edge, 480 um from the repeater before it. The repeaters need positions that avoid the macros, or a route-aware split, which no run has tried yet.

The chip around run 023
-----------------------

``make core-views`` and ``make chip-seal`` built the core's views and the chip around run 023 in the same way as for run 021. The chip was signed off by ``signoff run --release`` only (``build/release/leatherback_chip``), and flat timing read that run's chip SPEF with the core's from its own sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass: func setup +0.146 ns slow, hold +0.219 ns slow and +0.034 ns fast; shift setup +4.610 ns, hold +0.219 ns slow and +0.034 ns fast
   * - ``make board-sheet``
     - every interface margin positive, as for run 021 within 0.01 ns; smallest 0.49 ns host input hold
   * - ``make clock-slew``
     - fail: 39 clock-network pins over 0.20 ns at the slow corner, 13 at typical, 12 at fast (worst 0.787 ns), as in run 021
   * - ``make check-floorplan-final``, ``scan-shift``, ``chip-tm2``, ``pad-list``
     - pass

The core's ``signoff run --release`` ended in SIGNOFF FAIL with 27 checks passed, failing ``electrical`` and ``mutants`` as the sign-off run did. The chip's release run ended in SIGNOFF FAIL with 28 checks passed, drc and lvs among them, and failed ``levels`` and ``record`` (its checkout's ``runs/signoff.csv`` had no chip row yet). A first start of it had read the core flat, since it began before the core's release run had passed drc, and was stopped after 40 minutes in the kit's extra rule sets.
