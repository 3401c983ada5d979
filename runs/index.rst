Runs
====

Each row is one run of the core flow or the bench, read at the last stage it reached. Timing is at the slow corner for setup and the fast corner for hold, with scan, clock gates, 5% OCV and the specification's uncertainty. Up to run 006 it is read before any clock tree. From run 007 on it is the flow's own figure after the clock tree's repair, on placement parasitics, and from run 012 on it is sign-off's, on extracted parasitics, where a run reached it. Overflow is the global router's total after its last iteration. The record of each deciding run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - sessions
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - trial synthesis
     - 8 and 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.363 and 0.773
     - :doc:`001_trial_synthesis`
   * - first placement
     - 8
     - global placement, repair_design
     - -23.743
     - -36835.1
     - -0.257
     - not routed
     - not run
     - 1.090
     - :doc:`002_first_placement`
   * - placement with repair
     - 4
     - placement, repair_timing
     - -7.793 (core clock -0.465)
     - -18.0
     - 0.004
     - not routed
     - not run
     - 0.909
     - :doc:`003_placement_four_sessions`
   * - resized, repaired, clock-aware scan
     - 4
     - placement, repair_timing
     - -0.133
     - -1.9
     - 0.000
     - not routed
     - not run
     - 0.936
     - :doc:`004_placement_resized`
   * - chip bench
     - 4
     - RTL simulation, ten runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`005_bench`
   * - model fixes in RTL
     - 4
     - placement, repair_timing
     - -0.056
     - -0.3
     - -0.003
     - not routed
     - not run
     - 0.934
     - :doc:`006_placement_final_rtl`
   * - clock tree with SRAM and divider taps
     - 4
     - clock tree, repair
     - -0.017
     - -0.0
     - 0.050 (margin met)
     - not routed
     - not run
     - 
     - :doc:`007_clock_tree`
   * - first global route
     - 4
     - global route, stopped
     - -0.017
     - -0.0
     - 0.050
     - 13,750 (floorplan reserves), 2,183 (reserves 0.30)
     - not run
     - 
     - :doc:`008_global_route_congestion`
   * - channel ends held to a third
     - 4
     - global route, stopped
     - -0.550 (``scan_en`` enables)
     - -211.0
     - 0.050
     - 7,901
     - not run
     - 
     - :doc:`008_global_route_congestion`
   * - spine 200 um, channels 130 um
     - 4
     - detailed route, sixth iteration (5,286 violations after the fifth), stopped
     - -0.003
     - -0.0
     - 0.050
     - 63 (reserves 0.15, accepted for detailed routing)
     - 
     - 
     - :doc:`010_wide_spine`
   * - chip on the draft core abstract
     - 4
     - chip GDS with seal ring and fill, empty core cell
     - -0.280 (chip ports, draft views)
     - 
     - -0.347
     - 0 (124 nets)
     - not run
     - 
     - :doc:`011_chip_draft`
   * - detailed routing capped at 13 iterations, chip assembled
     - 4
     - core and chip GDS, whole sign-off of both levels
     - -5.541 (sign-off, extracted)
     - -1,177
     - -1.539 (slow), -0.634 (fast)
     - 63
     - 958 (router), 273 shorts, 181 DRC markers
     - 1.068
     - :doc:`012_routed_core_signoff`
   * - timing repair at global routing
     - 4
     - detailed route, ninth iteration (9,588 violations after the eighth), stopped
     - -0.116 (global-route estimate)
     - -0.4
     - -1.256 (estimate, 50 ps margin not met)
     - 3,071 after the repairs (42 before)
     - 
     - 
     - :doc:`013_repair_at_global_route`

   * - ECO stage on the run 012 database
     - 4
     - ECO detailed route, fourth iteration (9,080 violations after it)
     - -3.77 (ECO stage's own, before routing)
     - -186.8
     - +0.05 (ECO stage's own, before routing)
     - 
     - 
     - 
     - :doc:`014_eco_on_routed_core`
   * - registered bank grants, through global routing
     - 4
     - global route
     - -2.72 (global-route estimate)
     - -412.4
     - -0.76 (estimate); -1.777 after the clock tree's repair
     - 89
     - 
     - 
     - :doc:`015_registered_grants_to_global_route`
   * - columns with the real global routing reserves (fpA)
     - 4
     - global route, stopped unconverged
     - -0.122 (after the clock tree's repair)
     - -0.6
     - +0.05 (after the clock tree's repair)
     - 22,479 (15,124 gcells, after 25 iterations)
     - 
     - 
     - :doc:`016_floorplan_without_spine`
   * - middle pair of banks, no spine (fpC)
     - 4
     - global route
     - -0.409 (global-route estimate after its repair)
     - -3.9
     - -2.50 (estimate, before the clk_half crossing bound)
     - 0
     - 
     - 
     - :doc:`016_floorplan_without_spine`
   * - middle pair, synthesis to routed core (run 017)
     - 4
     - routed and finished; ECO route stopped unconverged (1,909 violations); sign-off of timing, clocks, slew, routing and antennas
     - -2.499 (sign-off, func)
     - -239.7
     - -0.027 func fast; -2.608 shift slow (sign-off)
     - 0
     - 0 routing violations after detailed routing
     - 
     - :doc:`017_middle_pair_routed`
   * - lockup latches, gate taps, repair margins and chain removal at global routing (run 018)
     - 4
     - routed, finished and through sign-off of both levels (drc still running when recorded); flat timing and board sheet
     - -0.974 (sign-off, func)
     - -87.7
     - -0.264 func fast, -0.301 func slow; -1.445 shift slow (sign-off)
     - 0
     - 0 routing violations after detailed routing
     - 
     - :doc:`018_lockups_gate_taps`
   * - fitted wire parasitics, shift-mode hold, chain removal after the tree (run 019)
     - 4
     - global route, stopped three times
     - -3.93 (global-route estimate, before repair)
     - 
     - +0.05 shift after its own repair (placement parasitics)
     - 0
     - 
     - 
     - :doc:`019_fitted_parasitics`
   * - stream reset registers, 12.8 um slit kept free (run 020a)
     - 4
     - global route, stopped in its repair
     - -0.688 (global-route estimate, before repair)
     - 
     - 
     - 0
     - 
     - 
     - :doc:`020_middle_channel`
   * - stream reset registers, 90.5 um middle channel (run 020b)
     - 4
     - routed, finished, filled and through the core's sign-off
     - +0.300 (sign-off, func)
     - 0.0
     - -0.025 func fast, -0.036 func slow; -0.277 shift slow (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.123
     - :doc:`020_middle_channel`
   * - repeater taps and the ECO stage (run 021)
     - 4
     - routed, ECO stage, finished, filled and through the core's sign-off
     - +0.277 (sign-off, func)
     - 0.0
     - +0.070 func fast, +0.249 func slow; +0.070 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.132
     - :doc:`021_repeater_taps_eco`
   * - ECO sizing of every buffer over its extracted slew, clock buffers too (trial 022, on run 021's routed core)
     - 4
     - ECO stage and the core's timing and electrical sign-off; stopped there
     - met (sign-off, func)
     - 
     - -0.166 func fast, -0.093 func slow (sign-off)
     - 0
     - 
     - 
     - :doc:`021_repeater_taps_eco`
   * - ECO sizing of data buffers over their extracted slew (run 023, on run 021's routed core)
     - 4
     - ECO stage, finished, filled and through both levels' sign-off
     - +0.275 (sign-off, func)
     - 0.0
     - +0.070 func fast, +0.248 func slow; +0.070 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.132
     - :doc:`023_eco_data_sizing`
   * - clock paths round the macros; first ``make -k signoff`` from a clean checkout (run 024)
     - 8, 12
     - both levels to GDS, both sign-offs, own checks
     - +0.387 (sign-off, func)
     - 0.0
     - +0.069 func fast, +0.234 func slow; +0.069 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.124
     - :doc:`024_clock_paths`
   * - clock step in the ECO stage, with a second pass (run 025, on run 024's routed core)
     - 12
     - ECO stage, finished, filled and through both levels' sign-off and the own checks
     - +0.412 (sign-off, func)
     - 0.0
     - +0.069 func fast, +0.237 func slow; +0.069 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.124
     - :doc:`025_eco_clock_paths`
   * - divider tree kept from the ECO's repairs; ``make -k signoff`` from a clean checkout (run 026)
     - 8, 12
     - both levels to GDS, both sign-offs, own checks, both ``--release`` runs
     - +0.426 (sign-off, func)
     - 0.0
     - +0.079 func fast, +0.269 func slow; +0.079 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.117
     - :doc:`026_clean_signoff`
   * - ``clk_core`` to ``clk_half`` timed as synchronous, divider tree kept from the tree step, test mode run (run 027)
     - 4
     - both levels to GDS, both sign-offs with ``--record`` and ``--release`` in SIGNOFF PASS, own checks
     - +0.234 (sign-off, func)
     - 0.0
     - +0.072 func fast, +0.226 func slow; +0.072 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.122
     - :doc:`027_synchronous_clk_half`
   * - divider tree flags after the tree step's slew repair, ECO setup margin 0.2 ns (run 028a)
     - 8
     - global route, stopped in its antenna step (``ODB-0373`` on a tree net)
     - +0.18 (global-route estimate, after repair)
     - 
     - +0.03 (global-route estimate)
     - 0
     - 
     - 
     - :doc:`028_one_command`
   * - antenna repair after the tree's flags are cleared; one ``make -k signoff`` from synthesis, then a second on the kept stages (run 028)
     - 8, 12
     - both levels to GDS, both sign-offs and own checks in one command; SIGNOFF PASS at both levels in the second, and with ``--release``
     - +0.389 (sign-off, func)
     - 0.0
     - +0.074 func fast, +0.231 func slow; +0.074 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.120
     - :doc:`028_one_command`
   * - RTL mend of the CRC preset, PLCW pages and transmit cuts; one ``make -k signoff`` from synthesis (run 029)
     - 4
     - both levels to GDS, both sign-offs and own checks; core ``record`` and ``make clock-slew`` failed (0.290 ns on the divider's net), core SIGNOFF PASS with ``--record``
     - +0.318 (sign-off, func)
     - 0.0
     - +0.069 func fast, +0.185 func slow; +0.069 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.148
     - :doc:`029_rtl_mend`
   * - run 029's routed core with a buffer on the ``clk_half`` divider's output, ``make -k signoff`` from the final stage (run 030)
     - 4
     - both levels to GDS, SIGNOFF PASS at both levels, every own check passed
     - +0.317 (sign-off, func)
     - 0.0
     - +0.068 func fast, +0.185 func slow; +0.068 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.148
     - :doc:`029_rtl_mend`
   * - one ``make -k signoff`` from an empty build folder with the divider step in the ECO stage (run 031)
     - 4
     - both levels to GDS, SIGNOFF PASS at both levels, every own check passed, in one command
     - +0.317 (sign-off, func)
     - 0.0
     - +0.068 func fast, +0.185 func slow; +0.068 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.148
     - :doc:`029_rtl_mend`
   * - diodes beside the SRAMs and forwarded clock paths to the ports; placement, tree and ``make -k signoff`` from routing in an empty build folder, then ``--record`` at both levels (run 032)
     - 4
     - both levels to GDS, both sign-offs and own checks; core ``record``, chip ``record`` and ``levels``, ``clock-slew`` (0.2032 ns) and ``antenna-gds`` (200.2) failed; SIGNOFF PASS at both levels with ``--record``
     - +0.392 (sign-off, func)
     - 0.0
     - +0.062 func fast, +0.202 func slow; +0.051 shift fast (sign-off)
     - 0
     - 0 (drc), 0 routing violations
     - 1.149
     - :doc:`032_antenna_forwarded_clocks`
