Global routing overflow over the bank block
===========================================

The clock-tree database of run 007 went on to global routing (``make core-route``, 8 threads). Neither attempt converged, so both were stopped and the floorplan changed.

With the floorplan's reserves (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), the router left two thirds of the vertical Metal2 tracks unused::

   Metal2     Vertical       636469        210586          66.91%
   Metal4     Vertical       645248        515391          20.13%

The overflow fell from 19,641 after five extra iterations to 12,684 after ten, then rose to 13,750 after fifteen. The red boxes in the first picture are the overflowing routing cells. Most of them are vertical wires across banks 0 to 5, where the SRAMs block Metal1 to Metal3 and part of Metal4, so that a wire from a channel to the south band finds only the spine, the core's sides and some Metal4 tracks.

.. image:: 008_congestion_floorplan_reserves.png
   :width: 600

``flow/global_route.tcl`` now gives the router smaller reserves (Metal2 and Metal3 0.30, Metal4 and Metal5 0.10) and leaves the placer's estimate as it was. The overflow then fell to 5,700, 2,325 and 2,183 after five, ten and fifteen iterations and stopped falling. What remained lies where each channel meets the spine and the side bands (second picture), where every wire out of a channel turns, and where the placer had filled the channel to its ends.

.. image:: 008_congestion_lower_reserves.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - reserves (Metal2, Metal3, Metal4/5)
     - overflow after 5 / 10 / 15 iterations
   * - 0.65, 0.50, 0.15
     - 19,641 / 12,684 / 13,750
   * - 0.30, 0.30, 0.10
     - 5,700 / 2,325 / 2,183

The fix is in the floorplan. ``flow/macros.tcl`` puts partial placement blockages, 33% at most, over the 120 um at each end of both channels, across the spine included. At global placement these stretches were filled to 6 to 16%.

The pictures show placement density from an earlier placement (run 006), since only the macros and the overflow matter here.

Partial blockages at the channel mouths
---------------------------------------

The placement with the mouth blockages (run 009 in the table) left the mouths empty, but the router overflowed by 13,086, 7,569 and 7,901 after five, ten and fifteen iterations. The overflow sat in the same places (picture below): the wires out of a channel still have to turn into the spine or the side bands there, and over banks 0 and 1 the wires from the lower channel to the south band run upright across the SRAMs. The cells at the mouths were not the cause, the width of the passages was.

.. image:: 009_congestion_channel_mouths.png
   :width: 600

The spine was widened from 120 to 200 um and both channels from 100 to 130 um, which takes 60 um from the north band (now 184.7 um) and 40 um from each side band (now 348 um). A trial global route of that placement before the clock tree overflowed by 1,466, 402, 230 and 156 after five, ten, fifteen and twenty iterations, so the run went on to the clock tree.
