Chip integration
================

The chip instantiates the hardened core once, as ``u_core``, inside the pad ring. It has no logic of its own. Every core port is one of the chip's 62 signal pins, with the same name, joined to its pad's core-side pin by a short top-level wire.

Views of the core
-----------------

The chip reads the core through the views that the core's own flow writes into ``build/core/views``.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``leatherback_core.lef``
     - abstract for placement and routing, supply pins on TopMetal1
   * - ``leatherback_core_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - timing at each corner, each written in a session with that corner alone
   * - ``leatherback_core.gds``
     - the core's GDS with its Activ and GatPoly fill, merged into the chip's GDS
   * - RTL
     - stays in the chip's design list, so the chip's testbench tests the core where it stands (``dut.u_core``)

Each timing view is written in a session of its own, without ``set_driving_cell`` in the constraints. With several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the chip. The views are written from the parasitics that the core's sign-off extracted. The LEF carries the antenna areas of the cells behind each pin, which OpenROAD's abstract leaves out.

The views cannot carry the transmit interface. With the forwarded clocks defined on the core's output ports, ``write_timing_model`` made ``txa_clk`` a clock pin timed against itself and gave the transmit data no arcs. The views are therefore written with the forwarded clocks dropped, which times ``txa_clk`` and ``txb_clk`` from ``clk``, but the data, launched by ``clk_half`` inside the core, still have no arcs (run record 011). The transmit budget at the chip's pins is judged by flat timing.

Placement of the core
---------------------

``u_core`` is placed in R0 in the middle of the die, so that every core pin faces its pad. The core partition is 2,287.2 x 1,710 um and the die 2,987.2 x 2,410 um, which leaves a 30 um channel between the inner edge of the pads and the core for the core ring and the pad-to-pin wires. The core's pins are spread along each edge in ring order, in the same shares as the pads, so each wire runs almost straight across the channel.

Power
-----

- The chip's core ring (two TopMetal1 lines of 9 um) joins the four VDD and four VSS pads through TopMetal2.
- TopMetal2 straps across the core (18 pairs, 10 um wide and 5 um apart) connect down to the core's TopMetal1 supply pins through a macro grid that only adds the connection.
- I/O supplies (IOVDD, IOVSS) stay in the pad ring, joined by abutment.
- The IR drop limit is 1.0% at the chip and 2.0% inside the core, since their drops add.

Timing across the boundary
--------------------------

The chip's budgets are those of the specification at the pins. The core's budgets are the chip's with the pad and the top-level wire taken off, as the physical notes derive them. A change of output pad cell, board load or top-level wire length moves the core's budgets, and the derivation must be repeated.

- Clock pads drop out of the budgets, because both levels count from the mean clock arrival at the registers.
- ``clk_half`` exists inside the core only. At the chip it is optional.
- ``txa_fwd`` and ``txb_fwd`` are generated on the chip's ports ``txa_clk`` and ``txb_clk`` from ``clk``, through the core's clock-to-output arc and the pad.
- Flat timing reads both final netlists and both sets of parasitics, because the chip's own run times the core by its Liberty only.

Test
----

Scan chains stay inside the core. Chain i enters on ``host_fwd_data[i]`` and leaves on ``host_ret_data[i]``, through the functional pads, so the chip adds no test pins. ``test_mode`` and ``scan_en`` come straight from their pads. In ``func`` the chip's constraints hold ``scan_en`` at 0, as the board does, because the core's view times it into every scan and clock-gate enable.
