Antenna diodes at the SRAMs and forwarded clock paths
=====================================================

Run 032 lays out the core again with two changes to the flow, both for faults of run 031's layout that sign-off does not show. The RTL is that of run 031.

Faults
------

The kit's antenna deck, changed so that a driver or diode counts only from the metal layer that joins it to the gate, was run on run 031's filled core GDS, where the SRAMs' own wiring and gates are drawn. It found two nets over the ratio of 200:

- ``u_buffer.g_bank[2].u_bank.u_sram.u_macro/B_ADDR[4]``, 271 on Metal4
- ``u_buffer.g_bank[2].u_bank.u_sram.u_macro/B_ADDR[5]``, 250 on Metal2

Sign-off's antenna check reads the routed database, where each SRAM is its LEF abstract, and passed. The macro's wiring takes up to 41% of the limit before any route is counted.

The forwarded clock ports read 0.3285 ns (``txa_clk``) and 0.2729 ns (``txb_clk``) of slew at the slow corner in ``func``, and ``txa_clk`` 0.213 ns at the typical corner, against the clock-path limit of 0.20 ns. ``make clock-slew`` left the core's ports out. The flops of both forwarded clocks stand beside the ``clk_half`` divider, since they take its output. The timer counts the path from flop to port as data, so repair held it to 0.75 ns only, and port buffering left a ``sg13g2_buf_1`` on each port. At run 032's global placement the ``txb_clk`` buffer stood 430 um from its pin, beside the flop.

Changes
-------

- ``flow/place.tcl`` puts a ``sg13g2_antennanp`` beside every SRAM input that a cell drives, clock pins apart, and beside every register input that an SRAM output drives. Tied inputs keep their tie cell beside the pin.
- ``flow/post_cts.tcl`` takes out the repair buffers between each forwarded clock's flop and its port buffer, sizes the port buffer to ``sg13g2_buf_8`` and puts it beside the pin, and joins it to the flop through a ``sg13g2_buf_8`` beside the flop and repeaters every 250 um round the macros.
- ``make clock-slew`` reads the core's clock ports and every pin on each forwarded clock's path.
- ``make antenna-gds`` runs the changed deck on the filled core GDS as an own check in ``make signoff``.

::

  [INFO FLW-0778] Placed 828 diodes at SRAM inputs and at the gates that SRAM outputs drive.
  [INFO FLW-0794] Forwarded clock txa_clk: 3 repair buffers replaced by 10 repeaters on a 1932 um path.
  [INFO FLW-0794] Forwarded clock txb_clk: 0 repair buffers replaced by 3 repeaters on a 434 um path.

The run
-------

Synthesis and the floorplan ran in an empty build folder (``make core-floorplan``), then placement and the tree step with the new steps (``make core-place``, ``make core-cts``), and then ``make -k signoff`` from routing on. The first tree step stopped: ``remove_buffers`` took the list of buffer names as one name, found no such instance and then removed every buffer of the design (``RSZ-0026 Removed 11793 buffers``) before the next command stopped on the missing port buffer (``STA-0125``). The names are now passed one by one, and the tree step was run again from placement.

Global routing ended with no overflow and read -0.28 ns of setup after its repair. The ECO stage's first pass left +0.226 ns of setup and +0.032 ns of hold on the routed extraction with no slew, capacitance or fanout violation, so no second pass ran. Routing and antennas pass at sign-off.

``make -k signoff`` gave these results:

- Core sign-off failed only ``record``: 10,298 excepted endpoints against the 10,300 recorded for run 031. With ``--record`` the core passed (29 checks), and ``runs/signoff.csv`` holds run 032's figures. That run wrote to a folder of its own while the own checks read the first one, and then took the first one's place, which the chip's ``levels`` check reads.
- The chip's sign-off failed ``levels``, which follows from the core's, and ``record``: 100.81 mW against the 98.81 mW recorded. With the core's ``--record`` run in place, the chip's ``--record`` run passed (30 checks): setup +3.427 ns, hold +0.497 ns, IR drop 0.32%, lvs 23 of 23, drc clean.
- ``check-floorplan-final`` failed every one of the 288 read data pins, because it counted the new diode as a second load. The check now leaves antenna cells out, and on the same database it passes (288 registers, worst 39.7 um from the pin).
- ``antenna-gds`` ran its deck to the end in about 22 minutes, but KLayout took the relative report path from the layout's folder, so the report was not written and the check failed. The script now passes absolute paths, and its run on the same GDS is below.
- ``clock-slew`` failed on one pin at the slow corner in both modes, below.
- Every other own check passed: scan shift, reset, first word, TopMetal2 spacing, flat timing, fill timing, the board sheet, the views table and the pad list.

Antennas
--------

``make antenna-gds`` on run 032's filled core GDS took 21 minutes on 4 threads::

  ANTENNA Ant.b_Metal4 ratio 200.2 at (726.29, 600.10) um
  ANTENNA Ant.b_Metal4 ratio 200.2 at (726.29, 598.30) um
  ANTENNA 31 rules read, 2 gates over
  ANTENNA FAIL: 2 gates over the kit's antenna limits

No SRAM input and no register behind an SRAM output is over. The two gates are one input of ``_80224_`` (``sg13g2_o21ai_1``), whose net reaches its driver only above Metal4, so the route up to Metal4 counts against them, 0.1% over the limit. Sign-off's antenna check, which counts a driver on any layer, passes that net. It stays open in ``signoff/pending``, since a fix needs the routing again.

Forwarded clocks
----------------

With sign-off's parasitics at the slow corner, ``txa_clk`` reads 0.097 ns and ``txb_clk`` 0.097 ns, and the worst pin on the paths from the flops is 0.143 ns (``txa_clk``). The forwarded clocks now leave later against the data: transmit setup margin at the pins went from 3.90 to 4.05 ns and hold margin from 1.76 to 1.60 ns (board sheet).

``make clock-slew`` reads one pin over the limit, at the slow corner in both modes::

  SLEW mode func corner slow_1p08V_125C, 15194 clock pins, worst 203.2 ps at eco_clock_1_118297/A, 1 over 200.0 ps

The pin is the first buffer of a path that the ECO stage's clock step led round the macros. It hangs on ``clknet_1_1_0_clk``, 884 um west of the net's driver (``sg13g2_buf_16``), and the ECO stage read no clock-path slew after its reroute. Run 031's worst clock pin was 0.195 ns. It stays open in ``signoff/pending``. A copy of the final database with the ``txa_clk`` port buffer set back to ``sg13g2_buf_1`` fails the check at the port (640.3 ps at ``txa_clk`` and ``output6278/X``), which the check did not read before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - run 032
   * - core setup, ``func`` slow (sign-off)
     - +0.317 ns
     - +0.392 ns
   * - core hold, fast (sign-off)
     - +0.068 ns
     - +0.062 ns ``func``, +0.051 ns ``shift``
   * - flat timing, ``func`` setup / fast hold
     - +0.135 / +0.035 ns
     - +0.226 / +0.032 ns
   * - ``func`` setup with the core's fill (``make fill-timing``)
     - +0.007 ns
     - +0.098 ns
   * - forwarded clock ports, slow
     - 0.3285 / 0.2729 ns
     - 0.097 / 0.097 ns
   * - worst clock-network pin, slow (``make clock-slew``)
     - 0.195 ns
     - 0.2032 ns, 1 pin over
   * - IR drop, core
     - 0.15%
     - 0.10%
   * - core wire (sign-off)
     - 4.716 m
     - 4.699 m
   * - chip setup / hold (sign-off)
     - +3.44 / +0.513 ns
     - +3.427 / +0.497 ns

Not run
-------

``make -k signoff`` was not run again as one command after the ``--record`` runs, and no release was made on this layout. The changed antenna deck was not run on the chip's GDS.
