Wider spine and channels
========================

The spine between the bank columns was widened from 120 to 200 um and both channels from 100 to 130 um (131.8 um on the row grid), as the review of the floorplan change records (R17). The channel ends stay at a third of cells at most. The core was placed again and taken through the clock tree with six threads.

Global routing with the reserves of run 008 (0.30 on Metal2 and Metal3, 0.10 above) came down to 908 after twenty iterations but did not settle (2,542 after forty). The overflow was now a thin band along the bank edges where the channels meet the spine, and some upright wires in the spine beside bank rows 1 and 2 (picture).

.. image:: 010_congestion_wide_spine.png
   :width: 600

Two changes were tried on this placement and its neighbour:

.. list-table::
   :header-rows: 1

   * - change
     - overflow after 5 / 10 / 15 / 20 iterations
   * - reserves 0.30, 0.30, 0.10 (as run 008)
     - 4,083 / 1,436 / 1,041 / 908
   * - also the spine between the channels held to a third, channels of 35 rows (placed again)
     - 4,242 after ten (the others not read)
   * - reserves 0.15, 0.15, 0.05
     - 259 / 89 / 74 / 52

Holding the spine back pushed its cells farther out and made the overflow worse, so that placement was dropped. With the smaller reserves about 50 overflows were left after twenty iterations. The router then drops the clock tree's non-default rule from one net and starts its iterations again, about six minutes for each net, so ``flow/global_route.tcl`` drops those rules before it starts and the router accepts what is left (``-allow_congestion``) for detailed routing to clear.

Detailed routing
----------------

With timing repair at global routing left for the routed database (its incremental routes ran for over 20 minutes with the overflow left) the database went to detailed routing at 8 threads. The iterations each took 12 to 20 minutes::

   [INFO DRT-0199]   Number of violations = 45491.
   [INFO DRT-0199]   Number of violations = 26771.
   [INFO DRT-0199]   Number of violations = 24096.
   [INFO DRT-0199]   Number of violations = 6645.
   [INFO DRT-0199]   Number of violations = 5286.
   (after the third iteration)
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     6504    173    178     23
   Short            13861   2135    784    429

Most violations are shorts and spacing on Metal2, which carries the pin access and was given a reserve of only 0.15 at global routing; the global router used 33% of its Metal2 tracks overall, but the pins crowd it locally. The run was in its sixth iteration, 5,286 violations after the fifth and each iteration 12 to 20 minutes, when this pass closed, so no routed database came of it. The next attempt weighs a larger Metal2 reserve against the global overflow, and the timing figures of this run are those after the clock tree's repair:

   flow, placement parasitics after the tree: setup WNS -0.003 ns on 8 endpoints, hold met with 50 ps margin
   global-route database, placement parasitics: setup WNS -0.33 ns (tx_b ready synchronizer into the scheduler, clk_half to clk_core), hold -0.77 ns on scan inputs (before the clone's clock was defined)

.. image:: 010_placement_wide_spine.png
   :width: 600
