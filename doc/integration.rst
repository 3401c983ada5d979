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
     - the core's GDS with its Activ, GatPoly and Metal2 to Metal5 fill, merged into the chip's GDS
   * - RTL
     - stays in the chip's design list, so the chip's testbench tests the core where it stands (``dut.u_core``)

Each timing view is written in a session of its own. With several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the chip. The views are written from the parasitics that the core's sign-off extracted, and the LEF carries the antenna areas of the cells behind each pin, which OpenROAD's abstract leaves out.

The timing views are written from the core's ``func`` constraints without their ``sg13g2_buf_4`` driving cell. ``write_timing_model`` counts a port's driving cell into every arc, on top of the pad that drives the pin at the chip, and sign-off calls for views written from an SDC without it (sign-off help, *levels*, A hardened block). The view's checks carry no derate. On the run 012 layout the chip's SPI and receive input holds, the tightest at the boundary, came within 0.04 ns of flat timing with the buffer, and up to 0.12 ns optimistic without it, so flat timing must confirm those holds.

A generated clock on an output port becomes a clock pin in the view that is timed against itself. The forwarded clocks are therefore dropped before the views are written, ``txa_clk`` and ``txb_clk`` become plain outputs timed from ``clk``, and the chip defines ``txa_fwd`` and ``txb_fwd`` on its own ports.

``write_timing_model`` gives an arc only from a port of the launching clock. ``clk_half`` starts at the clock gate after the divider, so on its own it leaves the transmit data, ``txa_ready`` and ``txb_ready`` without arcs, and the chip's sign-off of run 012 found the twelve transmit outputs unconstrained. The view flow now writes a second view in which ``clk`` is added to the pins of ``clk_half``, stopped at the port at once and propagated again, so the paths keep their launch through the divider and its latency while their arcs start at ``clk``. The arcs of that view are merged into the first, whose ``clk`` pin keeps the clock tree paths. Each view then carries rising-edge arcs from ``clk`` to the twelve transmit outputs and setup and hold arcs of ``txa_ready`` and ``txb_ready``. The views of run 012 were written before this change and do not have these arcs.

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

The chip's budgets are those of the specification at the pins, and each counts from the edge at the chip's own clock pin. The core's constraints count from the mean clock arrival at the core's registers instead, except for the transmit data, which count from the forwarded clock at the core's own ``txa_clk`` and ``txb_clk`` ports. The clock pads therefore do not drop out. The mean arrival comes after the chip's clock pin by the clock pad and the core's tree. On the run 012 layout it lies 0.34 ns (fast corner) to 0.81 ns (slow corner) after the core's ``spi_sclk`` pin, and up to 1.35 ns after its ``host_clk`` pin.

.. list-table:: Port budgets in ``func`` (ns)
   :header-rows: 1

   * - ports
     - clock
     - chip min, max
     - core min, max
     - core counts from
   * - host inputs
     - ``host_clk``
     - 2.0, 13.0
     - 0.60, 13.95
     - mean arrival of ``host_clk``
   * - host outputs (10 pF)
     - ``host_clk``
     - 0.0, 8.0
     - 1.35, 12.55
     - mean arrival of ``host_clk``
   * - receive inputs
     - ``rxa_clk``, ``rxb_clk``
     - 1.0, 9.0
     - -0.30, 9.95
     - mean arrival of the port's clock
   * - transmit outputs (10 pF)
     - ``txa_fwd``, ``txb_fwd``
     - 0.0, 7.5
     - -0.85, 8.05
     - forwarded clock at the core's port
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_clk``
     - 0.0, 45.0
     - -0.90, 45.95
     - mean arrival of ``spi_clk``
   * - ``spi_miso`` (5 pF)
     - ``spi_clk``
     - 0.0, 45.0
     - 1.15, 48.95
     - mean arrival of ``spi_clk``
   * - ``scan_en``
     - ``clk_core``
     - 0.0, 1.0
     - 0.0, 2.0
     - mean arrival of ``clk_core``

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares, for each interface in ``func``, the worst slack of the chip's sign-off, which times the core by its Liberty views, with flat timing of both netlists and both levels' SPEFs, both from the run that the table names. ``make views-table`` writes it from the two runs' own tables. Both columns read the chip's constraints as sign-off reads them. Each budget counts from the mean clock arrival at the registers. At the chip on views no register of the core is visible, so that mean is the clock at the core's pin, while in flat timing it is the core's registers, later by the clock latency inside the core (0.94 ns for ``spi_sclk`` to 1.63 ns for ``host_clk`` at the slow corner in the core's sign-off of run 030). The host, receive and SPI rows therefore differ mainly by that shift, with the views' setup slack larger and their hold slack smaller. The transmit rows count from the forwarded clock at the pin in both, and show the views' own error, at most 0.07 ns in run 030.

.. include:: views_flat.rst

Both give positive slack on every interface at both corners. The board timing sheet gives the same flat run counted from the clock pins.

The maxima and the output minima are the chip's budgets with the pad and the top-level wire taken off, from the pad delays in *Physical design* (Port budgets of the core). A change of output pad cell, board load or top-level wire length moves them, and that derivation must be repeated.

The input minima cannot be found that way. The capture flops of the host, receive and SPI inputs sit on short local trees beside their pads, so they are clocked well before the mean arrival that the core's budgets count from. The chip's minimum less the pad and wire was 0.9 to 1.4 ns too optimistic for hold, and in run 012 the chip's sign-off found ``spi_mosi`` 0.08 ns short of hold at the fast corner. Each input minimum is now lowered by the core's own hold slack less the flat hold slack at the chip's pins, both at the slow corner of the run 012 layout, and rounded down to 0.05 ns. The host inputs went from 2.05 to 0.60 ns, the receive inputs from 1.05 to -0.30 ns and ``spi_mosi`` and ``spi_cs_n`` from 0.05 to -0.90 ns. A change of the core's clock tree near these ports moves the minima, and they must then be taken again from flat timing.

The transmit data reach the chip through the view's arcs from the rising edge of ``clk``, so the chip times them from ``clk_core`` against ``txa_fwd`` and ``txb_fwd``. Inside the core ``clk_half`` launches them on every second rising edge, 1.5 core periods before the forwarded edge (*Leatherback-RFS specification*, Transmit clock). On ``clk_core`` alone the timer would pair each forwarded edge with the rising edge 4.17 ns before it, one core period after the real launch.

- A setup multicycle of 2, counted on the launching clock, moves the launch back to the edge that ``clk_half`` shares.
- A hold multicycle of 1 keeps hold on the next ``clk_half`` launch, half a core period after the forwarded edge.

Both rest on the phase of the forwarded clocks against ``clk_half``. One divider flop in ``clock_reset`` drives ``clk_half``, and the forwarded clocks retime it on the falling edge of ``clk``, so the phase is fixed from reset. The testbench's transmit monitors check it at the pins, with every rising ``txa_clk`` or ``txb_clk`` at least 1.5 core periods after a change of the channel's outputs (*Verification*).

- ``clk_half`` exists inside the core only. At the chip it is optional.
- ``txa_fwd`` and ``txb_fwd`` are generated on the chip's ports ``txa_clk`` and ``txb_clk`` from ``clk``, through the core's clock-to-output arc and the pad.
- Flat timing reads both final netlists and both sets of parasitics, because the chip's own run times the core by its Liberty only.

Both levels went through sign-off with the new input minima, the chip's transmit multicycle and the views written without the driving cell in run 018, and the chip's timing passes on them.

One item is still open. The same comparison with flat timing calls for tighter output budgets in the core, a maximum of 14.35 ns on the host outputs and 50.00 ns on ``spi_miso``, and a minimum of -2.25 ns on the transmit outputs. They are not applied yet.

Test
----

Scan chains stay inside the core. Chain i enters on ``host_fwd_data[i]`` and leaves on ``host_ret_data[i]``, through the functional pads, so the chip adds no test pins. A lockup latch stands at each change of clock inside a chain (684 in run 018), so each chain keeps its length in shift cycles. ``test_mode`` and ``scan_en`` come straight from their pads. In ``func`` the chip's constraints hold ``scan_en`` at 0, as the board does, because the core's view times it into every scan and clock-gate enable.

In ``shift`` the chip puts ``scan_clk`` on ``clk`` and also on ``host_clk``, ``rxa_clk``, ``rxb_clk`` and ``spi_sclk``, because the view times those domains from their own clock pins through the functional side of the test muxes. The tester need not drive these pins, since the muxes ignore them in test mode. The tester's timing at the other pins is given in the specification (*Leatherback-RFS specification*, Modes).

Note that in test mode ``clk`` reaches the muxes 4.4 to 5.0 ns after the core's ``clk`` pin at the slow corner, and 2.0 to 2.3 ns at the fast corner. The view cannot show this, so the chip's own timing clocks the host, receive and SPI domains early by that much in ``shift``, and only flat timing gives their true figures.

Hand-off views
--------------

``make views`` builds every view that is handed off into ``build/views``, with a folder for each level and a fixed name for each file. Nothing in it is committed. It runs these targets in order:

- ``core-signoff``, which takes the core through ``core-final`` and ``core-fill`` and runs its sign-off
- ``core-views`` with ``core-abstract``, once the three SPEFs of that sign-off are found
- ``chip-signoff``, which takes the chip through ``chip-seal`` (seal ring and fill) and runs its sign-off
- ``views-collect``, which copies the files below into the folder

``make views-collect`` alone copies what the last runs left, and ``VIEWS_DIR`` sets another folder. A missing source stops make with an error. ``views.txt`` in the folder lists every file with its size in bytes.

.. list-table:: Views in ``build/views/leatherback_core``
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``leatherback_core.gds``
     - the core's layout with its Activ, GatPoly and Metal2 to Metal5 fill, as signed off
     - ``core-fill``, copied by ``core-abstract``
   * - ``leatherback_core.lef``
     - abstract with the antenna areas of the cells and diodes behind its pins
     - ``core-abstract``
   * - ``leatherback_core_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing of the core at each corner in ``func``
     - ``core-views``
   * - ``leatherback_core.v``
     - final netlist with the scan chains, exported by sign-off from the final database
     - ``core-signoff``
   * - ``leatherback_core_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics that the core's sign-off extracted, with the netlist's names
     - ``core-signoff``
   * - ``leatherback_core_func.sdc``, ``_shift.sdc``
     - the core's constraints of each mode, as committed
     - none (copied)

.. list-table:: Views in ``build/views/leatherback_chip``
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``leatherback_chip.gds``
     - the assembled chip with the core's GDS, seal ring and fill
     - ``chip-seal``
   * - ``leatherback_chip.v``
     - final netlist, with ``u_core`` as one instance of ``leatherback_core``
     - ``chip-signoff``
   * - ``leatherback_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the chip's own parasitics, without those inside the core
     - ``chip-signoff``
   * - ``leatherback_chip_func.sdc``, ``_shift.sdc``
     - the chip's constraints of each mode, as committed
     - none (copied)

Each Liberty view is written in an OpenROAD session with that corner alone, from the routed database and the SPEF of that corner that the core's sign-off run extracted. ``make views`` checks for the three SPEFs before ``core-views`` runs, because the view script times a corner without one on placement parasitics.

The views do not show the following.

- OpenROAD's abstract has no antenna values. The view flow adds the gate area of the cells behind each input, the diffusion area of the antenna diode beside each non-clock input (2.02 um2) and the diffusion area of each output's driver, from the cells' LEF. No metal area of the core's own wiring is given, so the chip's antenna check counts the chip's wire alone against those areas.
- The abstract blocks every layer that the core occupies over its whole area, so it shows no free track over the core.
- Timing inside the core is only as good as the extraction that it came from. Sign-off extracts the layout once with the kit's OpenRCX rules and writes each corner's SPEF from that extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one and resistance unscaled (the ``C_UNIT`` and ``R_UNIT`` of each SPEF).
- The Liberty views reduce the core to arcs at its ports and are written in ``func`` only. The chip's own sign-off sees no path inside the core, and in ``shift`` it times the core by the same views (Test). Flat timing reads both netlists and both sets of SPEF, the core's under ``u_core``.
- The SDCs source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so they can only be read where that command is installed.
- ``views-collect`` does not check that the files come from one layout. After runs on different layouts only a whole ``make views`` gives a consistent folder.

``make views`` has not been run whole in one command. In run 026 its parts ran within ``make -k signoff`` on one layout (``core-final``, ``core-fill``, the core's sign-off, ``core-abstract``, ``core-views``, ``chip-seal``, the chip's sign-off), and ``make views-collect`` then filled ``build/views`` with every file in the tables above. The chip's sign-off on those views passes its timing at both corners in both modes.
