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
