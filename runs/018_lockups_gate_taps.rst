Lockup latches, gate taps and repair at global routing
======================================================

Run 018 is the base flow on the floorplan of record 016, from the placement of run 017's netlist (synthesis and floorplan unchanged, so their stamps were kept), with the changes that run 017's sign-off called for. Placement ran on 8 threads, the tree step on 8 and routing on 12.

- Shift hold between domains (-2.61 ns in run 017) is taken at its cause. The chains change clock wherever a run of interface flops is entered or left, and each domain reaches ``clk`` in test mode through its own mux and tree. ``flow/scan_stitch.tcl`` now puts a lockup latch at every such change between two rising-edge flops.
- The tree builder's gated branches came 0.84 ns after the free-running flops on a trial tree (c1, run 017's flow on run 017's placement), which made hold misses on every path into a gated flop. ``flow/clock_taps.tcl`` now feeds each late clock gate from an earlier tree net.
- The ``clk_half`` divider keeps the tree that the tree builder gives it, since the builder clones the gate beside each transmit port, and leads the mean flop arrival by 1.0 ns at most (design review R25). In run 017 it was clocked 3 ns early with its net ``dont_touch``, which gave the scan clock's port skew of 3.78 ns and the 2.9 ns slew at the cloned gate.
- ``repair_design`` runs once more after the taps, for the cloned gate's test enable (3.17 ns of slew in run 017).
- Repair at global routing works to 80% of the slew and capacitance limits (``flow/grt_margins.tcl``), and the rebuffer chains that its setup repair strings are taken out after it, followed by another slew and setup repair (``flow/grt_chains.tcl``).
- Each non-clock input pin has an antenna diode beside it for the chip's wires (``flow/place.tcl``).

Two starts of the tree step stopped. The first stopped with signal 11 in the tree builder's latency balancing (``cts::LatencyBalancer::buildGraph``) on the pin diode at the root of ``clk``, so clock inputs get no diode, and placement was repeated from its resized database (``3_4_place_resized.odb``). The second stopped on an empty net in the gate walk of ``flow/clock_taps.tcl``, which now skips it.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 017
     - run 018
   * - placement
     - lockup latches, pin diodes
     - none
     - 684 (``FLW-0727``), 30 (``FLW-0728``)
   * - placement repair
     - setup WNS after repair (ideal clocks)
     - 0.000 ns
     - +0.002 ns, TNS -2.0 ns
   * - clock tree
     - clock gates moved, free flops' mean arrival
     - none
     - 40 of 40, 3.140 ns (``FLW-0739``)
   * - clock tree
     - mean arrival, clk_core and clk_half
     - 3.368 and 3.717 ns
     - 3.366 and 5.450 ns (``FLW-0748``); the divider leads by 0.952 ns (``FLW-0742``)
   * - clock tree
     - SRAM clock offsets ahead of the mean
     - 1.007 to 1.236 ns
     - 0.974 to 1.383 ns
   * - clock tree
     - clk_core flop arrivals, 5th, 50th and 95th percentile and largest (placement parasitics, slow corner)
     - 3.458, 3.554, 4.775 and 5.243 ns (trial c1)
     - 3.298, 3.804, 4.202 and 4.560 ns
   * - clock tree repair
     - setup WNS; hold endpoints before repair, delay cells
     - +0.179 ns; 1,292 (trial c1), 1,035
     - +0.134 ns; 925, 1,041
   * - global route
     - overflow, wire length
     - 0, 6,107,004 um
     - 0, 6,171,206 um (Metal2 50.4%, Metal3 51.1%, Metal4 30.4%, Metal5 32.2%)
   * - global route repair
     - slew misses mended, setup WNS after the flow's repair
     - 366; -1.351 ns on 58 endpoints
     - 452 (to 80% of the limit); -0.880 ns on 10 endpoints
   * - rebuffer chains after global route repair
     - buffers taken out, setup WNS after the second repair
     - not run
     - 58 (the ``port_enable`` path again), +0.056 ns (global-route estimate, margin 0.2)
   * - global route step
     - elapsed
     - 56 min 36 s
     - 25 min 9 s, 2 min 4 s of it in the chain removal and second repair
   * - detailed route
     - violations after each iteration
     - 21,649, 5,462, 5,146, 226, 0
     - 23,672, 5,625, 5,100, 297, 58, 22, 8, 8, 1, 1, 0
   * - antenna repair after routing
     - nets over the ratio, each round followed by the router to 0 violations
     - 33, 12, 1, 0
     - 36, 1, 1, 0
   * - detailed route step
     - elapsed (12 threads)
     - 56 min 46 s
     - 60 min 31 s

The routed core went through ``make core-final`` and ``make core-fill`` and then through the whole sign-off (``signoff run`` on 8 threads into ``build/signoff/leatherback_core``). The flow's ECO stage was not run, and ``make core-route`` no longer runs it (physical notes, Routing).

.. list-table:: Core sign-off, run 017 against run 018
   :header-rows: 1

   * - check
     - run 017
     - run 018
   * - setup, func, slow corner
     - -2.499 ns, 514 endpoints, TNS -239.7 ns
     - -0.974 ns, 434 of 17,376 endpoints, TNS -87.7 ns (``u_clocks.port_enable[0]`` to the link table's address register)
   * - hold, func
     - -0.027 ns at the fast corner, 9 endpoints
     - -0.301 ns slow (42 endpoints), -0.276 ns typical (51), -0.264 ns fast (96); the worst from the flops behind ``u_regs.g_session[3]``'s gate into ``u_tracker.holdoff_timer``
   * - hold, shift
     - -2.608 ns slow, -1.406 ns fast
     - -1.445 ns slow (125 endpoints, ``u_host_out.u_fifo.wr_gray[3]`` into its synchronizer), -0.976 ns typical, -0.747 ns fast (186)
   * - shift setup
     - -1.791 ns (``scan_en`` to the cloned gate)
     - met
   * - recovery (``u_core_reset`` to ``u_spi``)
     - -0.571 ns
     - met
   * - slew over 0.75 ns, slow corner
     - 1,475 pins, worst 3.17 ns
     - 1,065 pins, worst 2.21 ns (the cloned ``clk_half`` test mux's select, on ``test_mode``), median 0.84 ns
   * - capacitance
     - 2 to 3 pins
     - none
   * - ports without a buffer (``port_buffers``)
     - the same 8 ports
     - 8 ports, ``host_fwd_data[0..7]``, whose chain-head flop takes its scan input from the pin's own net
   * - port skew
     - ``host_clk`` 0.664 ns; ``scan_clk`` 3.78 ns slow
     - ``host_clk`` within 0.6 ns; ``scan_clk`` 1.94 ns slow, the ``clk_half`` divider alone (at 2.263 ns against the mean of 4.205 ns)
   * - crossings
     - not run
     - pass once the transmit outputs and the synchronized radio ready were listed (74 crossings of ``clk_half`` into ``clk_core`` and the ports)
   * - structure, equivalence, RTL, gate-level bench
     - not run
     - pass, with the 684 lockup latches listed
   * - routing, antennas, grid, IR drop, power
     - routing and antennas pass
     - all pass
   * - lvs
     - pass (run 017, 11 of 11)
     - pass (11 of 11)
   * - mutants (the core's draw)
     - 25 of 30
     - 26 of 30 (survivors 5, 21, 22 and 27)
   * - drc
     - every deck 0 markers but one extra set unfinished, and 260 NW.b1 in the wells report inside the table SRAMs' black box
     - back end, front end and wells pass (release run); extra sets 1 and 2 pass, the others had not ended

.. image:: 018_global_route_placement.png
   :width: 600

Cause and effect
----------------

The shift hold misses that remain are capture paths between domains (``u_host_out.u_fifo.wr_gray`` into its synchronizer in the host domain, -1.45 ns), not chain steps: the lockup latches took every chain step out of the worst list. The flow repairs in ``func`` only, where those paths are crossings without a hold check.

The gate taps took the spread of ``clk_core`` arrivals at the tree step from 1.32 ns (5th to 95th percentile, trial c1) to 0.90 ns, and the hold repair after the tree from 1,292 to 925 endpoints. After routing a few gated branches came out early, the worst the gates of ``u_regs.g_session[3]``, whose flops now take their clock 0.88 ns before ``u_tracker``'s at the fast corner, so func hold is worse than in run 017 (-0.26 ns against -0.03 ns) while setup gained 1.5 ns. A tap with a bound on how early it may move a branch, or hold repair on extracted parasitics, is the next step.

The worst setup path is the port enable ``u_clocks.port_enable[0]`` through the link table's access arbiter (-0.97 ns), an 8 ns chain of about twenty gates and four long wires that repair has already buffered and sized. Register stages for the enables beside their consumers are an RTL change, with this report as its reason.

Of the 1,065 slew misses, the worst is the cloned ``clk_half`` test mux's select on ``test_mode`` (2.21 ns), which no repair sees while the constraints hold ``test_mode`` by case analysis. Nine in ten of the rest lie under 1.01 ns. The port buffer misses are the eight chain heads, whose scan input the stitcher takes from the pin's own net, ahead of the input buffer.

``clk_half`` reaches its flops 2.1 ns after ``clk_core`` at the tree step with the divider 0.95 ns early, and the transmit outputs keep 3.70 ns of setup and 1.71 ns of hold at the pins in flat timing. At sign-off the divider led the mean by 1.94 ns at the slow corner, more than the tree step gave, so it is now listed as a timing offset, clocked apart for the transmit pins.

Sign-off's wells deck marks 260 NW.b1 inside the two table SRAMs in both runs, in parts of their layout that its black box keeps. The kit's rules on the whole filled GDS give none. Sign-off 1.6d does not count them: its release run of run 018 found nothing failing under the ``tool:`` row that listed them, so the row, and the project's own check that stood in for it, were taken out again.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - run 018
   * - ``make scan-shift`` (final netlist, 684 lockup latches)
     - pass, every chain at its length (chain 7 in 1,003 cycles for 1,005 flops, as before)
   * - ``make check-floorplan-final``
     - pass: 63.2% placed, 288 read registers within 43.1 um of their pins, chains of 1,004 and 1,005 flops
   * - ``make clock-slew``
     - fails: 80 of 14,741 clock-network pins over 0.20 ns at the slow corner, 56 at typical, 55 at fast, all at the inputs of tap and wire buffers (worst 1.29 ns, ``gate_clk_tap_0``), which stand beside their sinks and far from the tree net that feeds them
   * - ``make flat-timing``
     - fails inside the core only: func setup -1.110 ns and hold -0.365 ns slow, hold -0.301 ns fast; shift hold -1.522 ns slow, -0.799 ns fast
   * - ``make board-sheet``
     - every interface budget met at both corners (doc/board_timing.rst)
   * - ``make pad-list``, ``make chip-tm2``
     - pass

Not run or not finished here: ``make signoff`` as one command from a clean checkout, the ECO stage (``make core-eco``), and the drc of both levels, whose extra rule sets were still running when this record was written. ``signoff run --release`` was started at both levels after the sign-off runs.
