Stream reset registers and the middle channel
=============================================

Run 020 answers record 019 with two changes. The RTL gives each stream its own soft reset register in ``clock_reset`` (``stream_reset``), loaded from the same soft reset bit in the same cycle as ``port_enable``, so that the placer can put it beside the stream. Run 018's worst setup paths all started at ``u_clocks.port_enable``, a register that fed both a port synchronizer at the pads and the stream's control in the middle of the core. The floorplan gets a channel between banks 6 and 7 and the tables that holds no cell (physical notes, Core floorplan), so that the clock trunk and the wires between the core's halves need not go round the middle row. Both changes were reviewed (design review R29 and R30, no fault in the reset change), and the bench passed 18 of 18 items on the new RTL, with coverage passing and 25 of 30 mutants caught (the five known survivors, verification note).

Two floorplans were taken from the same synthesis through placement, the tree and global routing, with 8 threads up to the tree and 6 for global routing:

- 020a, bank and table 12.8 um apart as in run 019, the slit kept free of cells by a blockage;
- 020b, a 90.5 um channel, the middle row centred again.

The tap step of 020a ran a trial version of ``flow/clock_taps.tcl`` that charged distance beyond 250 um at 2 ns a millimetre. It put four SRAMs outside their 0.9 to 1.5 ns window and was dropped, so the tree figures of the two differ in their taps as well. Placement, the floorplan and global routing are alike apart from the channel.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - 020a (12.8 um slit)
     - 020b (90.5 um channel)
   * - placement repair
     - setup WNS (ideal clocks)
     - -0.125 ns
     - -0.272 ns
   * - tree and chain step
     - setup WNS (placement parasitics)
     - +0.201 ns
     - +0.021 ns
   * - tree
     - ``clk_half`` divider lead (``FLW-0742``)
     - 0.856 ns
     - 0.872 ns
   * - global route
     - overflow, wire length
     - 0, 6,090,976 um
     - 0, 5,841,907 um
   * - global route
     - Metal2 to Metal5 usage
     - 49.0, 51.6, 30.6, 32.2%
     - 48.7, 49.7, 29.5, 29.2%
   * - global route
     - setup WNS before repair, endpoints
     - -0.688 ns, 130
     - -0.357 ns, 118
   * - global route
     - setup WNS after both repairs
     - stopped during repair
     - -0.121 ns (``txb_data[3]``)
   * - detailed route
     - violations, iterations, time (8 threads)
     - not run
     - 0 after 11 iterations, 1,050 s

The channel gave 4% less wire and half the setup miss at global routing, so it was taken. Global routing of 020a was stopped in its repair once its figures were read.

Sign-off of 020b
----------------

020b went on through the finish, the core's metal fill and the whole core sign-off (``signoff run`` with 8 jobs, 19 min). Setup is met for the first time since the RTL freeze: +0.300 ns in func at the slow corner, against -0.974 ns in run 018.

.. list-table::
   :header-rows: 1

   * - figure (core sign-off)
     - run 018
     - run 020b
   * - setup, func slow
     - -0.974 ns, 434 endpoints
     - +0.300 ns
   * - hold, func slow and fast
     - -0.301 and -0.264 ns
     - -0.036 ns (2 endpoints) and -0.025 ns (4)
   * - hold, shift slow, typical and fast
     - -1.445 ns slow, -0.747 ns fast
     - -0.277 ns (32), -0.135 ns (24), -0.101 ns (34)
   * - pins over 0.75 ns, slow and typical
     - 1,065 and 81
     - 18 and 6
   * - port skew, clock slew at the registers (typical)
     - pass
     - pass, 1.10 ns and 91 ps
   * - routing, antennas, drc, lvs, equivalence, IR drop
     - pass (drc and lvs on the filled GDS)
     - pass (IR drop 0.11%)
   * - wire length (routed)
     - 4,821,800 um
     - 4,618,907 um

The shift-mode hold misses run from the transmit FIFO entries into the transmit ``hold`` registers, a crossing that test mode clocks from ``clk``. The worst slew pins are nine inputs behind ``fanout18440`` (1.004 ns) and the inputs of the tap buffers (up to 0.99 ns), which hang at the end of long branches of the tree nets. The next run takes the taps on repeaters and the rest in the ECO stage.

.. image:: 020_placement.png
   :width: 600

Placement of 020b, with the empty channel between banks 6 and 7 and the tables.

Not run: flat timing, the clock-slew script and the chip around 020b. The mutant draw of this RTL catches 25 of 30 in every run so far, with the five survivors that the verification note shows change no pin.
