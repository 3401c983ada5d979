RTL mend and divider output buffer
==================================

Runs 029 to 031 lay out the RTL after three mends made from the pins, mend the one miss that run 029 left, and then repeat the whole layout in one command. Run 029 is one ``make -k signoff`` from synthesis in a clean clone with an empty build folder at commit ``f42db95``. Run 030 is run 029's routed core with one more ECO step (commit ``ec2368d``), and the core's final stage, both sign-offs and every own check after it.

The RTL change
--------------

- Every port presets its CRC-32 register to all zeros, as the CRC-32 of the CCSDS Proximity-1 Space Link Protocol, Coding and Synchronization Sublayer (annex C) does. The all-ones preset gave 0x92393BE9 over "123456789" where the standard gives 0x51693C0C, so a frame built to the standard failed its CRC at every input.
- ``ingress_stream`` reads a return frame of PDU type 1 (a PLCW) without taking a page and takes the report from the word itself. Before, a PLCW that met an empty free list was dropped and counted as NO_BUFFER, which is exactly when the acknowledgement was needed to free pages.
- Each transmit stream lists its frames from the last bank read until ``tx_port`` reports, by a toggle on ``clk_half``, that the last nibble has left the pins. A soft reset that clears the port and its FIFO reports every sequence-controlled frame still on the list to the tracker as cut, so its session goes back to V(A). Before, a frame whose last bank read had returned counted as sent whole, and up to about 1 us of its nibbles, still in the FIFO and the port, was lost with no resend. The tracker takes one go-back per session for one reset (commit ``f42db95``): with two cut frames of one session, GOBACKS rose by two in the bench's first run on the mend.

The bench has a stage for each case in the errors, buffer and softreset runs, and a stage in the softreset run for a reset of an idle transmit port, which must send nothing back (verification note, Runs). Each case's stage failed on the RTL before the mend, and the idle-reset stage fails on a copy with the list's empty check taken out. On the mended RTL the bench passes 19 of 19 items, coverage passes and the mutant bar is met at both levels (below).

Run 029
-------

The command took 167 minutes. Synthesis gave 52,978 cells (52,279 in run 028). After the tree step the flow read +0.135 ns of setup on placement parasitics, and +0.05 ns of setup and hold at global routing, which ended with no overflow and no antenna violation after five rounds. The ECO stage's first pass repaired 19 setup endpoints on its own extraction (-0.168 ns) and left +0.14 ns of setup and +0.02 ns of hold on the routed extraction, so no second pass ran.

The core's sign-off then passed every check but ``record``, since the mend moved four of the recorded figures:

::

  FAIL  record       14 of 18 items passed, 0 s
          fail cell_area_um2: 1.1476e+06, recorded as 1.1199e+06 (within 2.24e+04)
          fail excepted_endpoints: 10300, recorded as 10062 (within 0.02)
          fail power_mw: 68.26, recorded as 66.345 (within 1.33)
          fail wire_length_um: 4.7165e+06, recorded as 4.5861e+06 (within 9.17e+04)

The chip's sign-off failed only ``levels``, which follows from it. The core's ``--record`` run on the same layout gave SIGNOFF PASS with 29 checks passed (commit ``93c98ac``). Every own check passed but one:

::

  SLEW mode func corner slow_1p08V_125C, 15160 clock pins, worst 289.7 ps at wire16018/A, 1 over 200.0 ps
  SLEW FAIL: 1 clock pins over the limit in mode func at the slow corner, listed in build/clock-slew/func_slow_over.txt

``wire16018`` is a repair buffer on the ``clk_half`` divider's output. The divider flop (``sg13g2_sdfrbpq_2``) drove it over 330 um of wire, and a tree buffer 150 um away, 0.080 pF in all, and its output, the buffer's input and the tree buffer's input all read 0.289 ns at the slow corner on sign-off's parasitics. The timer takes the divider's output as data up to the clock gates, so every repair of the flow held it to the data limit of 0.75 ns. Run 028's placement had left that net short enough.

Trial 029a put a ``sg13g2_buf_8`` 6 um from the flop on run 029's final database, driving both loads, and read it on the placement estimate: the flop's output from 0.302 to 0.087 ns, the two loads from 0.311 and 0.308 to 0.107 and 0.102 ns, and the half gate's clock 0.11 ns earlier, with the worst setup and hold of that estimate unchanged at +0.66 and +0.19 ns.

Run 030
-------

``flow/eco_divider.tcl`` is now the ECO stage's last step (commit ``ec2368d``, physical notes, Routing): it places that buffer, locks every other cell while it is legalized, takes the wires off the divider's net and routes both nets with ``flow/eco_route.tcl``. On run 029's routed core (a copy of its build folder) the step took 9 minutes, and the router ended with no violation and no antenna. Saving the ECO stage's stamp by hand then let ``make -k signoff`` at that commit keep every stage up to the ECO and start again at the final stage. In a clean build the step runs after the ECO's passes.

``make -k signoff`` then took 94 minutes and exited with status 0. Both levels ended in SIGNOFF PASS, the core with 30 checks passed and the chip with 31, ``record`` included, and every own check passed:

::

  SIGNOFF PASS leatherback_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS leatherback_chip: 31 passed; not applicable: frozen, rebuilt, faults
  SLEW mode func corner slow_1p08V_125C, 15161 clock pins, worst 195.0 ps at wire15587/A, 0 over 200.0 ps
  FLAT setup_slack_ns 0.135 hold_slack_ns 0.130 mode func corner slow
  FLAT setup_slack_ns 2.984 hold_slack_ns 0.035 mode func corner fast
  FILL func   slow_1p08V_125C     0.1349    0.0069   -0.1280    0.1296    0.1256   -0.0040

The divider's net no longer appears among the worst clock pins. The worst pin is now a tree buffer's input at 0.195 ns, as in run 029's other modes, so the tree itself has 5 ps of margin at the slow corner. With the core's metal fill counted, ``func`` setup keeps only 7 ps at the slow corner (``make fill-timing``). The fill costs the worst path 0.128 ns, and the ECO's setup margin of 0.2 ns was spent before the fill by the reroute, as in run 028. The board sheet, the views table and the pad list were written from this run, and the picture below is its chip.

.. image:: 030_chip.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 029
     - run 030
   * - synthesized cells (logic cells)
     - 52,279 (41,198)
     - 52,978 (41,795)
     - 52,978 (41,795)
   * - cell area (um2)
     - 1.120e6
     - 1.1476e6
     - 1.1476e6
   * - core setup, ``func`` slow (ns)
     - +0.389
     - +0.318
     - +0.317
   * - core hold, fast / slow (ns)
     - +0.074 / +0.231
     - +0.069 / +0.185
     - +0.068 / +0.185
   * - flat timing, ``func`` setup / fast hold (ns)
     - +0.193 / +0.052
     - +0.136 / +0.036
     - +0.135 / +0.035
   * - ``func`` setup with fill, slow (ns)
     - +0.073
     - +0.009
     - +0.007
   * - worst clock-path slew, slow (ns)
     - 0.193
     - 0.290 (fail)
     - 0.195
   * - chip setup / hold (ns)
     - not read for this record
     - +3.44 / +0.512
     - +3.44 / +0.513
   * - IR drop, core / chip
     - 0.11% / 0.31%
     - 0.15% / not read for this record
     - 0.15% / 0.32%
   * - mutants, core's draw / chip's draw
     - 26 of 30 / 28 of 30
     - 28 of 30 / 28 of 30
     - 28 of 30 / 28 of 30
   * - sign-off
     - SIGNOFF PASS at both levels (second command)
     - core ``record``, chip ``levels``, ``make clock-slew`` failed
     - SIGNOFF PASS at both levels, every own check passed

The core's surviving mutants (``queue_free_walk.sv:58`` and ``sram_table.sv:22``) and the chip's (``spi_port.sv:71`` and ``reset_sync.sv:20``, and in control ``egress_stream.sv:120`` and ``rx_port.sv:153``) are the ones that the verification note lists as unseen at the pins. The bars are met at both levels.

Run 031
-------

Run 031 is one ``make -k signoff`` in a clean clone with an empty build folder at commit ``8de5e2d``, which has the divider step in the ECO stage and run 029's figures in ``runs/signoff.csv``. It took 151 minutes on 12 threads and exited with status 0:

::

  stamps: core starts again at synth
  [INFO FLW-0782] Buffered the clk_half divider output, 2 loads.
  SIGNOFF PASS leatherback_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS leatherback_chip: 31 passed; not applicable: frozen, rebuilt, faults
  make exit 0 after 151 min

Synthesis, placement, the tree step and detailed routing wrote the same files as run 029 (equal checksums of the netlist, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and ``5_3_fillcell.odb``), and every figure of both sign-offs, flat timing, ``make fill-timing`` and ``make clock-slew`` equals run 030's. The board sheet and views table of run 031 differ from run 030's only in the commit that they name. So the signed-off layout now comes from one command from an empty build folder.

``signoff run --release`` then ended in SIGNOFF PASS at both levels on run 031's layout (core 30 checks passed, with the same two mutant survivors, chip 31), and ``make views-collect`` filled ``build/views`` from it. This is release 1.3.

What was not run
----------------

- ``make model`` was not run, since the Murphi models hold no CRC, page or port list, and the tracker's new rule only drops a cut that a go-back already covers.
- ``make views`` was not run as one target.
- The strict antenna deck of the kit was not run on either run's GDS.
