Physical design
===============

The chip is built in two levels. ``leatherback_core`` holds all logic and the ten SRAMs and is hardened once. ``leatherback_chip`` places it as the macro ``u_core`` inside a ring of 78 pads, with corners, fillers, bond pads, seal ring and fill. Both are driven from ``flow/flow.mk`` through OpenROAD-flow-scripts, with our own Tcl for the floorplan, macros, pins, pad ring and power grid.

Outline
-------

The die is sized by 52% starting utilization (synthesized standard cells and macros over the core partition's core area) or by the pad ring's minimum, whichever is larger.

- Synthesis at four sessions gives 41,241 cells (0.683 mm2) once the 10,962 buffers that ABC leaves are taken out. The ten SRAMs cover 1.304 mm2, so the cells and macros need 1.988 mm2.
- At 52% that asks for a core area of 3.822 mm2. We keep the height of the eight-session outline, 446 rows (1,685.88 um), because the bank block and the table SRAMs below it set the height, and take the width from the area: 3.822 mm2 / 1,685.88 um = 2,267.2 um, or 4,723 sites of 0.48 um (2,267.04 um).
- The core area is then 2,267.04 x 1,685.88 um = 3.822 mm2, which puts the synthesized design at 52.0%. With the 10 um margins of the row grid the core partition is 2,287.2 x 1,710 um.
- The pad ring alone needs a die of 2,800 x 2,160 um. Around the partition the ring takes 320 um a side (180 um pad, 70 um bond pad, 70 um to the seal ring) plus a 30 um channel for the core ring and top-level wiring, which gives a die of 2,987.2 x 2,410 um. Utilization therefore sets the die.

The width was taken out of the side bands. The eight-session placement left the north-west, north-east and south-east corners empty, while the south band was full. The four-session placement on this outline (run 004) gives 59% utilization after scan, repair and hold buffers.

The outline is fixed at RTL freeze from that synthesis's cell area.

Core floorplan
--------------

Every ingress stream writes any of the eight banks and every egress stream reads any of them, so the floorplan gives all banks and tables one shared region of logic rather than channels. Frames enter at the west (receive A), east (receive B) and north (host) edges and leave by the same edges.

.. list-table::
   :header-rows: 1

   * - place
     - macros
     - pins face
   * - along the north edge, flush with it
     - banks 0, 1 and 2 in R0
     - south
   * - along the south edge, flush with it
     - banks 3, 4 and 5 in MX
     - north
   * - middle of the core, back to back
     - bank 6 (MX) and the descriptor table (MX) above, bank 7 (R0) and the link table (R0) below, a 90 um channel between banks and tables
     - north and south
   * - between the rows, round the middle row and beside the tables
     - every other cell
     -

The three banks of a row take 2,056.5 of the core's 2,267.0 um, and the two gaps of 105.3 um between them carry that edge's pins. The middle row is 1,192.7 um wide (banks 6 and 7 from x = 547.3 um, the tables from 1,323.3 um) and centred on the core, with a strip of about 400 um between it and each edge row and a corridor of 537 um at each end. Each bank's read data registers stand in the first row outside its keep-out, beside the pins (``flow/dout_registers.tcl``, design review R18), and every other cell is left to the placer.

No macro lets a wire through on Metal2 or Metal4, the two layers that run north and south, so every wire between the two halves of the core crosses the middle row in the channel between banks and tables or round its ends. A placement blockage keeps the channel free of cells over the height of the bank pair, so it carries only those wires and the clock trunk. It leaves 188 tracks a vertical layer, about 196 after the routing reserves and the supply via stacks, and run 018's routed core had 111 such connections that would take about 125 of them. Its width is set by the power grid. The channel's rows carry Metal1 rails, which reach the grid only through TopMetal1 straps (pitch 79.8 um), so the row segment there must hold both a VDD and a VSS strap. At this position 90 um does so with 25.1 and 7.2 um to spare, and 60 um did not (``PDN-0179``). In run 018, with bank and table 12 um apart and the slit filled by the placer, the trunk of the clock tree and most wires between the halves went round the row, about 1 ns late at global routing (run record 019). The worst crossing over the banks falls from about 1,580 um to 1,150 um with the channel (design review R29). ``scripts/check_floorplan.tcl`` fails if any cell lies in the channel.

We compared three arrangements at global routing with the reserves of ``flow/route_layers.tcl`` and the tree's non-default rules kept (run record 016):

* the earlier two columns of four banks around a spine, with channels between facing rows, which overflowed where the channels cross the spine in every run since record 008;
* banks 6 and 7 and both tables turned 90 degrees against the west and east edges, with their pins facing the middle, which the power grid could not serve, since the SRAMs' Metal4 supply bars then run parallel to the horizontal Metal5 straps and only 19 of each bank's 112 bars were reached;
* the arrangement above with bank and table 12 um apart, which routed with no overflow (runs 016 to 019).

Run 020 then compared the 12 um slit, kept free of cells, against the 90 um channel from the same placement settings and netlist: both routed globally with no overflow, and the channel gave 4% less wire (5.84 m against 6.09 m) and -0.36 ns against -0.69 ns of setup before repair at global routing (run record 020).

``flow/macros.tcl`` finds the SRAMs by master name under ``u_buffer`` and ``u_queue``, orders them by the index in their names, and places them with ``place_macro`` on the site and row grid. Rows are cut 6 um around every macro so that no cell abuts one.

Pins
----

Each core pin sits on the edge that faces its pad, in ring order, within the stretches of that edge that no macro along it covers (``flow/pins.tcl``, sourced once the macros are placed). The slots of a side, supply slots included, are spread evenly over those stretches. North pins therefore fall into the two gaps of the north row (host forward pins and ``host_clk`` in the west gap, host return pins in the east gap) and south pins into the gaps of the south row, while the west and east pins spread over the free edge between the rows. Pins on the north and south edges are on Metal4, those on the west and east edges on Metal3. The ring order is kept once, in ``flow/ring.tcl``, and both ``flow/pins.tcl`` and the pad ring read it.

A pin in a row gap lies up to 730 um along the edge from its pad (``host_fwd_data[0]``), where the chip's top-level wire was first budgeted at about 300 um. Flat timing of the chip around run 018 meets every interface budget at the chip's pins at both corners, the smallest margins being 0.39 ns of host input hold, 0.47 ns of SPI input hold and 0.55 ns of receive hold (board timing sheet), so the core's budgets below still hold with the longer wires.

Pad ring
--------

The ring order is that of the plan: 27 pads on the north side, 19 on the west and east sides, and 13 on the south side. Each side has one core and one I/O supply pair. ``flow/padring.tcl`` gives every slot an equal share of its row between the 180 um corners and centres the pad in it. On the north side, the most crowded, the pitch is 86.9 um, so every pad, supply pads included, is 6.9 um of I/O filler from its neighbour. Bond pads of 70 um sit outside the pads.

All 27 outputs use ``sg13g2_IOPadOut30mA`` and all inputs ``sg13g2_IOPadIn``. Their Liberty capacitance limits lie below the board's 5 and 10 pF, so the pads' outside pins are listed as macro pins in the chip's sign-off configuration and held to their delay tables.

Power grid
----------

The core's grid has Metal1 rails under every row, Metal5 straps across the whole core and TopMetal1 straps, one VDD and one VSS in each pitch.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - joined to
   * - Metal1 rails
     - horizontal
     - 0.44
     - 3.78 (row)
     - TopMetal1, by via stacks
   * - Metal5 straps
     - horizontal
     - 2.2
     - 37.8
     - TopMetal1, SRAM pins on Metal4
   * - TopMetal1 straps (block pins)
     - vertical
     - 6.0
     - 79.8
     - 

The Metal5 straps cross the SRAMs' upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), six of each net over every bank, and a macro grid over the SRAMs adds only the Metal4 to Metal5 connection.

On this kit Metal5 runs horizontally, parallel to the rails, so Metal5 and Metal1 never cross and the rails reach TopMetal1 by via stacks through Metal5. A Metal5 strap that lies over a rail of the other net blocks that rail's stacks, and pdngen then stops on the unconnected rail (PDN-0179). Every Metal5 strap is therefore placed in the middle of a row (offset 1.89 um), and its pitch is a whole number of row pairs (5 x 7.56 um), so that no strap covers a rail. The straps take about 15% of the Metal5 tracks over the logic.

The chip's core ring is two TopMetal1 lines 9 um wide and 2.5 um apart, 3.5 um outside the core block. Both lines are on TopMetal1 so that TopMetal2 can cross the outer line to reach the inner one. Every pad's core supply rail and every wide I/O filler is joined to the ring by TopMetal2. Across the core, 18 pairs of TopMetal2 straps 10 um wide run east to west on a 93.16 um pitch (the west and east pad pitch), between the pads' own TopMetal2 connections, and a macro grid joins them to the core's TopMetal1 pins. The two straps of a pair stand 5 um apart, which keeps the kit's TM2.bR rule for wide parallel lines. A TopMetal2 ring was not possible, because straps from the pads and from the core would both have to cross its outer line.

The 3% static IR drop is split into 1.0% for the chip and 2.0% for the core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined at
     - period (ns)
     - setup uncertainty (ns)
   * - ``clk_core``
     - port ``clk``
     - 8.333
     - 0.25
   * - ``clk_half``
     - ``u_clocks.u_half_gate.u_cell/CLK``, divide by 2
     - 16.667
     - 0.50
   * - ``txa_fwd``, ``txb_fwd``
     - ports ``txa_clk``, ``txb_clk``, edges 4, 6, 8 of ``clk``
     - 16.667
     - 0.50
   * - ``rxa_clk``, ``rxb_clk``
     - ports of the same name
     - 20.0
     - 0.60
   * - ``host_clk``
     - port ``host_clk``
     - 20.0
     - 0.60
   * - ``spi_clk``
     - port ``spi_sclk``
     - 100.0
     - 3.00
   * - ``scan_clk`` (shift mode)
     - port ``clk``
     - 50.0
     - 1.50

Hold uncertainty is 50 ps on every clock, and every mode carries 5% early and late derates on cells and nets.

``clk_half`` is defined at the clock pin of the gate that follows the divider flop. On the divider's own output it would stop the clock tree builder, and on the gate's output it would leave the gate's scan enable untimed. The forwarded clocks are the inverted divider retimed on the falling edge of ``clk``, so they rise 1.5 core periods (12.5 ns) after ``clk_half``.

Each interface clock passes a test clock mux beside its pad, and only the ``clk_core`` tree starts in ``u_clocks``. In ``func`` mode ``test_mode`` is 0 by case analysis. In ``shift`` mode it is 1, every domain runs on ``scan_clk`` and ``scan_en`` is free, so shift and capture paths, including those between functional domains, are both timed. In ``func`` mode ``scan_en`` is held at 0, as the board holds it. Timed as an input of ``clk_core``, as it was up to run 015, it made every scan flop a port register of ``clk_core``, and sign-off's port skew then counted the early ``clk_half`` divider against the mean of 6,000 flops. The flow lifts that case while it repairs, so that the shift paths between the scan flops of one domain still get hold repair with the functional clocks.

Both modes limit every transition to 0.75 ns with ``set_max_transition`` on the design. The kit's own default is 2.5 ns, under which ``repair_design`` left ``sg13g2_buf_1`` trees with slews of 1 to 1.9 ns on long data nets, which later timing repair had to undo. Clock paths are limited to 0.20 ns, the limit the tree is built to at the slow corner, which keeps every clock pin within sign-off's 150 ps at the typical corner. No fanout limit is set, since the kit's Liberty already limits fanout to 8. The timer's own slew report holds clock pins to the data limit only, so ``make clock-slew`` (``scripts/clock_slew.tcl``) reads the slew at every pin of the clock network of the routed core, in both modes at each corner, and fails where one is over.

The clock tree is built with clusters of 8 sinks (the kit's fanout limit of 8 binds on clocks too) and buffers every 100 um, with ``test_mode`` held at 1. With it at 0 the tree builder saw no arrival from ``clk`` at the registers behind the test clock muxes, padded each mux's test input with 24 to 32 delay buffers, and left the interface domains 4.7 to 5.3 ns late in shift mode. The constraints are read again after the tree, so that the port budgets count from the registers' mean clock arrival.

Before the taps, ``flow/post_cts.tcl`` splits every clock net longer than 250 um (the tree builder moves buffers out of the SRAMs as if the whole array were one blockage, which left nets of up to 1,450 um and 840 ps at their clock pins), with the small buffers and delay cells barred, and puts a buffer beside any test clock mux or clock gate whose loads see more than 0.18 ns. It also takes out every chain of four or more single-fanout rebuffers (``flow/buffer_chains.tcl``), since placement repair with ideal clocks can string dozens of them on one path (47 in run 017, 1.13 ns with the tree). After the taps, ``repair_design`` runs once more, because the cloned ``clk_half`` gate joins the test enable net of the original gate 1.9 mm away, and in run 017 that net reached sign-off with 3.17 ns of slew.

Metal2 and Metal4, the layers that run north and south, never cross a macro, so a clock net between the two sides of a macro row is routed round the row's end, which the placement estimate does not see. In run 023 such nets, about 470 um from pin to pin, carried up to 0.46 pF of wire at sign-off's extraction, and their loads saw up to 0.72 ns at the slow corner against the clock-path limit of 0.20 ns. They were most of the 39 pins over that limit in run 021. From run 024 ``flow/clock_paths.tcl`` plans clock paths round the macro blocks (macros less than 20 um apart count as one). After the clock net repair and a legalization, every clock load that neither L-shaped route reaches outside the blocks is moved to another net of its tree on its own side, within 250 um and with an arrival within 0.10 ns of its own, so that the tree stays balanced. A load with no such net gets ``sg13g2_buf_8`` buffers along the shortest path of Manhattan legs round the block, one at each corner 12 um outside it and one at least every 250 um, and ``sg13g2_buf_16`` where a leg through the middle channel leaves more than 300 um without a buffer. On run 023's tree, read at placement parasitics, 12 loads crossed a block after legalization, 10 moved and 2 were led round, and no clock pin was over 0.20 ns. At sign-off of run 024, which built its own tree in the same way, 5 clock pins were still over the limit at the slow corner (record 024). The ECO stage's clock step leads such loads on the extracted parasitics (record 025), and in run 026 no clock-network pin is over 0.20 ns in either mode at any corner (worst 0.173 ns at the slow corner, ``make clock-slew``).

Three kinds of sink are moved on the ``clk_core`` tree by ``flow/clock_taps.tcl`` after it is built, each to the tree net whose arrival fits and through a buffer of its own beside the sink. The tree net's buffer feeds it along the same kind of path round the macros, with repeaters (``sg13g2_buf_8``) at its corners and every 250 um, and the choice counts 0.12 ns for each buffer and 0.2 ns a millimetre of wire. Up to run 019 the long wire hung on the tree net, and in run 018 the tap buffers' inputs saw up to 1.29 ns of slew at sign-off (80 pins over the 0.20 ns clock-path limit). Read on run 019's tree at placement parasitics, with 0.2 ns counted for each buffer, the repeaters took the tap pins over 0.20 ns from 35 of 51 to 4 of 160 (worst 0.23 ns), but the divider then led by 1.16 ns, so the buffers were counted at 0.12 ns for run 020, whose divider led by 1.03 ns with every SRAM inside its window. Up to run 023 the repeaters stood on the straight line, and one that fell inside bank 6 was legalized to its edge, 480 um from the one before (0.785 ns at its input).

- The tree builder balances the branches behind clock gates coarsely. On the trial tree c1 of run 018 the 1,272 flops behind ``clk_core``'s gates took their clock 0.84 ns after the 4,888 free-running flops, which made hold misses on every path into a gated flop (979 delay cells after the tree). A gate whose flops are more than 0.15 ns late is fed from an earlier tree net, so that its flops come to the free flops' mean. In run 018 all 40 gates moved, the spread of ``clk_core`` arrivals at this step fell from 1.32 to 0.90 ns (5th to 95th percentile) and hold repair after the tree from 1,292 to 925 endpoints. After routing a few gated branches came out early instead (``u_regs.g_session[3]``'s gates, 0.88 ns ahead of ``u_tracker`` at the fast corner), so the move needs a bound.
- The SRAM clock pins are parked on an undriven net before the tree is built, so the tree builder does not balance them with the flops. Each SRAM is then fed from the ungated tree net whose arrival brings its pins 1.2 ns ahead of the mean flop arrival at the slow corner, in the middle of the 0.9 to 1.5 ns that the specification allows.
- ``clk_half`` passes the divider flop, the tree on the divider's output, the clock gate, the test mux and its own trees. The tree builder clones the gate beside each transmit port, so the divider's output reaches both edges of the core, and in run 018 ``clk_half`` reached its flops 3.1 ns after ``clk_core`` at this step. The transmit data then leave that much later against the forwarded clocks, which are made from ``clk_core``. The divider is therefore clocked ahead of the mean flop arrival. Up to run 026 the lead was held to 1.0 ns at this step, because the divider is a scan flop and so a port register of ``scan_en`` in shift mode, whose port skew limit is 1.5 ns. In run 018 the divider led by 0.95 ns at this step and by 1.94 ns at sign-off, so sign-off's configuration lists it as a register clocked apart for pin timing (``[[timing.offset]]``), and that limit no longer binds it. In run 026 a lead of 1.10 ns here (``FLW-0749`` warns above 1.1 ns) left ``clk_half`` 0.96 ns behind ``clk_core`` at the flops of the extracted layout, and the radio ready path into the scheduler was 0.43 ns short once it was timed with clock latency (Port budgets of the core). From run 027 the divider leads by up to 1.5 ns at this step. The cost is as much hold at the transmit pins (1.92 ns of margin in run 026). The removal check at the transmit reset synchronizers would lose as much too, but their reset input is bounded as a crossing instead (Port budgets of the core). In trial 027a, whose constraints still timed it, the tree step's hold repair read -1.41 ns there with both corners loaded, where ``clk_half`` up to the divider takes the slow corner's delays (1.12 ns of clock-to-output at the divider at the fast corner). From this step on, the divider's tree is kept from every timing repair up to routing (``flow/divider_tree.tcl``, ``FLW-0774``), and the next scan flop's input, which hangs on a leaf of the tree, has a buffer of its own (``divider_branch_N``) where hold repair puts its delay. The tree's nets are made ``dont_touch`` after the tree step's slew repair, which must still buffer the divider's output (set before it in run 027, they left 1.09 ns of slew there until the ECO). They are cleared again after the repairs at global routing, ahead of antenna repair, since a diode must be free to join a tree net (the stock antenna step stopped on one in run 028a, ``ODB-0373``), and the ECO stage sets them again around each of its own repairs. Up to run 017 it was clocked a full 3 ns early with its tree taken out and its net ``dont_touch``. That left the divider's net 1.9 mm long to the cloned gate, with 436 fF and 2.9 ns of slew, and put the divider 3.8 ns ahead of the mean in shift mode.

Repair at placement may clone gates to cut a load, and a cloned clock gate splits ``clk_half`` so that only one half carries the generated clock, so gate cloning is off in every repair.

Two sessions of their own follow the tree step. ``flow/shift_hold.tcl`` loads the shift constraints alone and repairs hold. In test mode every domain clock is ``clk``, each through its own mux and tree, so capture paths between domains get a hold check that ``func`` leaves out (a crossing there). Run 018 missed it by 1.45 ns at sign-off. Synchronizer first stages, which capture every such path, are held to 0.25 ns more, for the routed trees. In run 019 this took 286 endpoints from -1.28 ns to +0.05 ns with 625 delay cells. ``flow/cts_chains.tcl`` then takes out the rebuffer chains that the setup repair after the tree strings, and repairs setup again by sizing, pin swaps and load splitting only. From the tree to routing, setup repair uses no buffer move (``SETUP_MOVE_SEQUENCE``), because with the fitted wire figures it put up to 20 ``sg13g2_buf_1`` in a row on the port enable paths of run 019, which global routing read at -5.0 ns. Only the ECO stage, on extracted parasitics, may buffer.

The transmit outputs get no hold repair in the flow. With both corners loaded, the forwarded clocks take the slow corner's latency at the fast one, so the flow reads a hold miss there that sign-off does not (flat timing of run 018: 1.71 ns of hold at the pins), and hold repair at global routing stalled on ``txa_start`` for 1,300 iterations in run 018.

Each forwarded clock leaves the core on a path that ``flow/post_cts.tcl`` builds after the clock paths round the macros. The flops of ``txa_clk`` and ``txb_clk`` take the divider's output, so they stand beside the divider, about 1.9 mm and 0.4 mm from their ports. The timer counts the path from flop to port as data, so repair would hold it to the data limit of 0.75 ns alone, and port buffering leaves the port's buffer at ``sg13g2_buf_1`` wherever the placer puts it. The step takes out the repair buffers on the path, sizes the port buffer to ``sg13g2_buf_8`` and puts it beside the pin, where it drives the 0.1 pF output load, and joins it to the flop through a ``sg13g2_buf_8`` beside the flop and repeaters every 250 um on the shortest path round the macros (``FLW-0794``). ``make clock-slew`` holds the core's clock ports and every pin of these paths to the clock-path limit.

After the taps, ``repair_design`` runs once more with the case on ``test_mode`` lifted, since the net reaches every test clock mux and reset bypass and its case hides it from repair (2.21 ns of slew at a cloned mux's select in run 018).

Scan
----

Every flop is swapped for its scan twin at the floorplan, before the power grid. After global placement ``flow/scan_stitch.tcl`` builds eight chains.

- Chain i starts on the flop that captures ``host_fwd_data[i]``, and that flop's scan input is the pin's net. The shift path into the chain then has the same budget as the capture path. Port buffering leaves the scan input on the pin's own net, so ``flow/place.tcl`` moves it behind the port's input buffer (sign-off's port buffer check failed on the eight chain heads in run 018).
- Chain i ends on the flop that drives ``host_ret_data[i]``.
- The other flops are split into eight upright stripes of equal count. Each chain runs down the left half of its stripe and up the right half.
- The second stage of every synchronizer follows its first stage, so a first stage drives only its own second stage and no chain ends on one.
- Two neighbours in a chain form a path that is timed in functional mode. Only paths within one clock, between ``clk_core`` and ``clk_half``, and between ``clk_core`` and an interface clock have a timing relation or a crossing bound. A run of flops on any other clock is therefore entered and left from a ``clk_core`` flop, which is taken from further along the stripe.
- Falling-edge flops (the forwarded clocks and their reset synchronizer) stand where their location puts them. A falling-edge flop that follows a rising-edge flop adds no shift cycle.
- Where the chain changes clock between two rising-edge flops, a lockup latch (``sg13g2_dllrq_1``, reset tied off) is placed beside that flop. It is open while the launching flop's clock is low, so the next flop takes the bit half a shift period later and adds no shift cycle. In test mode each domain reaches ``clk`` through its own mux and tree, and in run 017 the chain steps from ``clk_core`` into the host and receive domains missed shift hold by up to 2.6 ns at the slow corner. In functional mode the latch drives only scan inputs, which ``scan_en`` at 0 deselects.

The order is written to ``scan_chains.txt`` in the flow's results, one flop a line with its chain, position, clock edge and instance name, for the shift simulation.

Placement
---------

Run 004 placed the four-session core on this outline with the grid, scan order and constraints above (``make core-place``, 8 threads, 17 minutes). Timing is read at placement with ideal clocks, 5% OCV and the specification's uncertainty, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - after ``repair_design``
     - after ``repair_timing``
   * - setup WNS (ns)
     - -4.499
     - -0.133
   * - setup TNS (ns)
     - -1,700.0
     - -1.9
   * - violating endpoints
     - 1,260
     - 12
   * - hold WNS at fast (ns)
     - 
     - 0.000
   * - utilization
     - 
     - 59%

The worst setup misses are on ``clk_core``. Most start at ``u_ingress_host.plcw_session[0]`` and run through the host stream's comparison with the expected sequence number (``seq_now``), its enqueue request, the queue manager's acknowledgement and ``seq_accept`` into ``u_tracker.expect_seq``, about 37 cells and 7.87 ns. The other runs from ``u_buffer.u_free_list.freed_q`` into ``bank_key`` (-0.120 ns). At 1.6% of the period the worst is inside the placement target of about 5%.

``repair_design`` takes about 12 minutes of the run under the 0.75 ns transition limit, against 21 seconds under the kit's default. The timing repair also inserts 527 hold buffers, the worst misses on SRAM data inputs, because the SRAM clock offset does not exist before the clock tree.

Timing-driven placement
~~~~~~~~~~~~~~~~~~~~~~~

The flow places with ``GPL_TIMING_DRIVEN = 0``. We ran the global placement step once more with the timing mode on (trial 027p), from run 026's ``3_2_place_iop.odb`` and with the other settings of ``flow/core.mk``::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/core.mk WORK_HOME=build/core \
     do-3_3_place_gp GPL_TIMING_DRIVEN=1 NUM_CORES=4

It still aborts, after 3 min 19 s. The placer reaches its first timing-driven pass at iteration 300 (overflow 0.63) and keeps the changes of ``repair_design`` (6,187 buffers). The abort comes in the rebuffering that follows, when the timer searches required times::

   [WARNING RSZ-2006] failed to trace timing path for load txa_clk when buffering output6214/X
   [WARNING RSZ-2006] failed to trace timing path for load txb_clk when buffering output6221/X
   /usr/include/c++/14/bits/stl_vector.h:1130: ... [with _Tp = sta::Delay; ...]: Assertion '__n < this->size()' failed.
   Signal 6 received
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    9# sta::Search::findRequireds(int)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)
   12# gpl::TimingBase::executeTimingDriven(bool)

The trigger is a generated clock on an output port that is driven through a buffer, which is how ``txa_fwd`` and ``txb_fwd`` sit on ``txa_clk`` and ``txb_clk``. The SRAM views and the rest of the SDC are not needed. Saved as ``gpl_timing_repro.tcl`` and run from the repository root with ``openroad -no_init -no_splash -exit -threads 4 gpl_timing_repro.tcl``, the script below gives the same warning, assertion and stack after 38 s::

   read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_db build/core/results/ihp-sg13g2/leatherback_core/base/3_2_place_iop.odb
   create_clock -name clk_core -period 8.333 [get_ports clk]
   create_generated_clock -name txa_fwd -source [get_ports clk] -edges {4 6 8} [get_ports txa_clk]
   set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.38e-4
   buffer_ports
   global_placement -density 0.6 -timing_driven

.. list-table:: Timing-driven global placement
   :header-rows: 1

   * - run
     - threads
     - result
   * - flow step as above
     - 4
     - aborted in pass 1 (3:19)
   * - script above
     - 4
     - aborted in pass 1 (0:38)
   * - script without the generated clock
     - 2
     - completed (1:45)
   * - both clocks of the script with the SRAM views, without ``buffer_ports``
     - 2
     - aborted in pass 2, after ``repair_design`` had put ``wire9668`` in front of ``txa_clk``
   * - full SDC and SRAM views without ``txa_fwd`` and ``txb_fwd``
     - 2
     - completed (5:02)
   * - flow step with ``set_dont_touch`` on the nets ``txa_clk`` and ``txb_clk`` (``PRE_GLOBAL_PLACE_TCL``)
     - 2
     - placement completed (439 s), then ``flow/scan_stitch.tcl`` stopped

The dont-touch leaves both forwarded clocks without a port buffer, and the placement then completes. ``flow/scan_stitch.tcl`` stops on it because the kept repair puts buffers on SRAM outputs::

   [ERROR FLW-0764] u_queue.u_link.u_table.u_macro/A_DOUT[12] drives place27605/A (sg13g2_buf_2), not a register input.

The same step with that hook left out (4 threads, 6:01) was timed on placement parasitics with the floorplan SDC. Because it already contains ``repair_design``, it is set against the flow's ``3_4_place_resized.odb`` below. The scan chains and lockup latches are missing from it, so the figures only show the trend.

.. list-table:: Placement timing
   :header-rows: 1

   * - figure
     - flow, ``3_4_place_resized.odb``
     - timing mode, after global placement
   * - setup WNS, slow (ns)
     - -4.428
     - -2.292
   * - setup TNS, slow (ns)
     - -2,860.7
     - -219.3
   * - hold WNS, fast (ns)
     - -0.652
     - -0.643
   * - utilization
     - 59%
     - 58%

The timing mode stays off. Turning it on would need the forwarded clock nets kept from the resizer and a ``flow/scan_stitch.tcl`` that accepts a buffer on an SRAM output. Neither was tried beyond global placement.

Port budgets of the core
------------------------

The core's budgets are the chip's less the pad and the top-level wire. We take the pad delays from the kit's slow and fast Liberty, with the 5% derate that sign-off applies, and allow 0.10 ns for up to 300 um of top-level wire at the slow corner and none at the fast corner. The core's budgets count from the mean clock arrival at its registers, while the chip's count from its clock pins, so the clock pad and the core's own tree do not drop out. For the maxima this is pessimistic. For the minima of the host, receive and SPI inputs it was not, because their capture flops sit on short local trees well ahead of the mean, and flat timing of run 012 at the chip's pins showed the first derivation 0.9 to 1.4 ns too optimistic (``spi_mosi`` missed hold at the chip). Those minima now come from that comparison, the core's slack less the flat slack at the pins at the slow corner, rounded down to 0.05 ns. The integration note gives the comparison.

.. list-table:: Pad delays (ns)
   :header-rows: 1

   * - pad and load
     - slow, late
     - fast, early
   * - ``IOPadIn``, pad to core, 20 fF
     - 0.772 (fall)
     - 0.050 (rise)
   * - ``IOPadOut30mA``, core to pad, 10 pF
     - 4.216 (rise), 3.918 (fall)
     - 1.461 (fall), 1.854 (rise)
   * - ``IOPadOut30mA``, core to pad, 5 pF
     - 3.647 (rise)
     - 1.241 (fall)

- An input's maximum grows by 1.05 x 0.772 + 0.10 = 0.91 ns and its minimum by 0.95 x 0.050 = 0.05 ns.
- An output's maximum grows by 1.05 x 4.216 + 0.10 = 4.53 ns at 10 pF (3.93 ns at 5 pF), and its minimum by 0.95 x 1.461 = 1.39 ns at 10 pF (1.18 ns at 5 pF).
- Transmit data and its forwarded clock leave through the same pad cell, so only the derate spread and the wire count: the maximum grows by (1.05 - 0.95) x 4.216 + 0.10 = 0.52 ns. For hold the clock's late pad against the data's early one is worst at the slow corner, 1.05 x 4.216 - 0.95 x 3.918 + 0.10 = 0.81 ns.

Maxima are rounded up and minima down to 0.05 ns.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - ports
     - clock
     - chip min, max
     - core min, max
   * - host inputs
     - ``host_clk``
     - 2.0, 13.0
     - 0.60, 13.95
   * - host outputs (10 pF)
     - ``host_clk``
     - 0.0, 8.0
     - 1.35, 12.55
   * - receive inputs
     - ``rxa_clk``, ``rxb_clk``
     - 1.0, 9.0
     - -0.30, 9.95
   * - transmit outputs (10 pF)
     - ``txa_fwd``, ``txb_fwd``
     - 0.0, 7.5
     - -0.85, 8.05
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_clk``
     - 0.0, 45.0
     - -0.90, 45.95
   * - ``spi_miso`` (5 pF)
     - ``spi_clk``
     - 0.0, 45.0
     - 1.15, 48.95
   * - ``scan_en`` (func)
     - ``clk_core``
     - 0.0, 1.0
     - 0.0, 2.0
   * - inputs (shift)
     - ``scan_clk``
     - 23.0, 27.0
     - 23.05, 27.95
   * - ``scan_en`` (shift)
     - ``scan_clk``
     - 10.5, 14.5
     - 10.55, 15.45
   * - outputs (shift)
     - ``scan_clk``
     - 0.0, 20.0
     - 1.15, 24.55

The host output path keeps 20 - 12.55 = 7.45 ns inside the core. ``rst_n``, ``txa_ready`` and ``txb_ready`` are asynchronous and end in synchronizers, and ``irq`` is a level. Each is bounded by ``set_max_delay`` of one core period without a hold check. In shift mode both levels start from the tester timing of the specification, and the core's budgets add the same pad and wire allowances as in functional mode (the last three rows of the table).

Inside the core, every crossing between unrelated clocks ends in a two-flop synchronizer or on a FIFO word that one qualifies. Each is bounded by the faster clock's period, which keeps the bits of a Gray pointer within one cycle of each other, and has no hold check.

``clk_half`` is made from ``clk_core``, so the paths between the two are timed as synchronous, with clock latency, at every corner. The exceptions are the transmit FIFOs' own crossing and the reset inputs of the transmit reset synchronizers, which release their reset on their own clock as every reset synchronizer does, and both are bounded like the crossings above. Test mode runs both on ``scan_clk``, so ``shift`` times all of them as one clock. The chip sees ``clk_half`` only at the transmit outputs, whose multicycle is given under the chip's constraints, and flat timing applies the same split as the core.

.. list-table:: Paths between ``clk_core`` and ``clk_half`` in ``func`` (run 026's layout, slow and fast corners)
   :header-rows: 1

   * - from, to
     - paths
     - timing
     - run 026, with latency
   * - ``port_enable`` to the transmit reset synchronizers
     - 4
     - 8.333 ns without latency, no removal check
     - recovery +6.05 ns, removal +0.09 ns (fast)
   * - FIFO write pointer to its synchronizer on ``clk_half``
     - 8
     - 8.333 ns without latency, no hold
     - setup +6.25 ns
   * - FIFO words to the transmit hold register
     - 70
     - 8.333 ns without latency, no hold
     - setup +3.73 ns
   * - FIFO read pointer to its synchronizer on ``clk_core``
     - 8
     - 8.333 ns without latency, no hold
     - setup +6.12 ns
   * - radio ready synchronizer (``u_ready_sync``) to the scheduler and egress streams
     - 62
     - synchronous
     - setup -0.43 ns (slow), hold +0.88 ns (fast)
   * - scan inputs of flops behind the chains' lockup latches
     - 176
     - synchronous
     - setup +3.02 ns, hold +0.26 ns (fast)

A FIFO word is written with its write pointer and read only once the pointer has passed the two flops of ``u_wr_sync``, at least two ``clk_half`` cycles later, and it is written again only after the read pointer has come back through ``u_rd_sync``. Hold on the word paths therefore cannot fail, and their bound without latency keeps the words well ahead of their read. The bench checks both intervals in every run, with ``tb/lb_fifo_word_check.sv`` bound into each crossing FIFO (``make first-word``). The ready path, bounded without latency until run 026, was 0.43 ns short once timed with ``clk_half``'s 0.96 ns of extra latency, so the divider is now clocked earlier (Clocks) and the flow repairs the path as any other. On run 027's layout it has +0.98 ns of setup at the slow corner and +0.79 ns of hold at the fast one (record 027).

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make core-synth``
     - synthesis of the core (ABC area script, both corners' views)
   * - ``make core-floorplan``
     - outline, pins, scan flops, macros, keep-outs, power grid
   * - ``make core-place``
     - placement with chain stitching, post-placement timing repair, then the flow's guards; this is what CI runs
   * - ``make core-placed-timing``
     - placed setup slack at the slow corner
   * - ``make core-picture``
     - a picture of the placed core (cell density in 15 um bins, macros and pins)
   * - ``make core-early``, ``make chip-early``
     - ``signoff run --early`` on the placed core and on the chip's netlist
   * - ``make check-floorplan``
     - the floorplan and scan targets of ``scripts/check_floorplan.tcl``

``make core-place`` runs the flow's ``place`` and ``place_repair_timing`` steps and copies the repaired database over ``3_place.odb``, so the guards, the floorplan check, the early sign-off and the clock tree all start from it. Before ``repair_design`` the case analysis on ``test_mode`` is lifted, because the resizer leaves a constant net alone and this one reaches every test clock mux and reset bypass in the core.

The guards of ``make core-place`` stop the run on a constraint that matches nothing, an unconstrained endpoint, a macro that is not fixed, off the manufacturing grid, outside the core, overlapping another or not in R0 or MX, an illegal cell placement, and a supply pin that is unconnected or a supply net that does not reach all its pins.

Synthesis and the single-corner steps use the slow corner, and repair sees both the slow and the fast corner with the SRAMs' own views.

Parasitics
----------

The flow estimates wires with our own figures (``flow/wire_rc.tcl``), not the kit's. On run 018's routed core, sign-off's extracted wire capacitance at the slow corner was 1.38 times the kit's placement estimate, summed over the 21,900 signal nets above 5 fF, and 1.66 times on the 1,255 nets above 100 fF. The estimate from the routed length of each net on each layer read 1.42 times low. Part of that is sign-off's own scaling of the extracted capacitance (1.12 at the slow corner, 0.88 at the fast one), and the rest is coupling and the routes round the central macros, which the placement estimate does not see. A clock net from above bank 6 to below bank 7 in run 018 was estimated at 69 fF over 470 um and extracted at 502 fF, because the router took it round the two banks and both tables, and it made ``u_tracker``'s flops 0.9 ns late.

The figures below were fitted by least squares to the slow corner's extraction of run 018, per layer against each net's routed length and, for the placement estimate, against the total of the Steiner estimates. The fast corner takes them times 0.786 (0.88 over 1.12). Resistance stays at the kit's figures.

.. list-table::
   :header-rows: 1

   * - wire
     - kit (fF/um)
     - fitted, slow corner (fF/um)
   * - Metal2
     - 0.169
     - 0.140
   * - Metal3
     - 0.183
     - 0.208
   * - Metal4
     - 0.166
     - 0.191
   * - Metal5
     - 0.086
     - 0.229
   * - placement estimate, signal
     - 0.173
     - 0.238
   * - placement estimate, clock
     - 0.145
     - 0.171

Read back on run 018's final placement with these figures, the placement estimate gives -1.16 ns of setup and 1,189 slew misses, against sign-off's -0.97 ns and 1,065, where the kit's figures gave +0.01 ns.

Routing
-------

Signals are routed on Metal2 to Metal5 with tracks of 0.48 um across and 0.42 um up, which match the cell grid. Placement and global routing keep the same reserves, 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 (``flow/route_layers.tcl``), since Metal2 carries most pin access. The clock tree's non-default rules stay on its nets. After routing, the global router's step repairs slew, capacitance, setup and hold on its own parasitics, and ``flow/grt_chains.tcl`` then adds antenna diodes (five rounds at most). Detailed routing runs to its own end. The floorplan is judged at this step: a run that overflows is not taken on to detailed routing.

The repair at global routing works on the global router's parasitics, which read low against extraction. In run 017 it mended 366 slew misses, and sign-off on the extracted layout found 1,476 pins over the 0.75 ns limit, nine in ten of them under 1.17 ns. ``flow/grt_margins.tcl`` therefore has it repair slew and capacitance to 80% of their limits. Its setup repair also strung 58 single-fanout buffers from ``u_clocks.port_enable[2]`` toward ``u_ingress_host`` (-2.46 ns at sign-off), so ``flow/grt_chains.tcl`` takes every such chain out again after it, and repairs slew and setup once more.

Every input pin of the core has an antenna diode (``sg13g2_antennanp``) placed beside it after placement (``flow/place.tcl``), and the core's abstract gives its diffusion area on the pin. At the chip the wires from the pads reach the core's pins on Metal3 and Metal4 over up to 730 um, and without the diode the antenna rule counted them against the gate area inside the core alone (the receive B data inputs at a cumulative ratio of 513 against 200 in the chip around run 017).

Every SRAM input that a cell drives, clock pins apart, and every register input that an SRAM output drives also has a diode beside it, placed in the same step. The kit's antenna rule counts the macro's own wiring against the gate inside it, up to 41% of the limit, and a driver or diode protects a gate only from the metal layer on which it joins the net. A diode beside the pin joins on Metal2, the layer of the SRAM pins, so the route above it no longer counts against the gate, whichever way the router takes. Tied inputs (byte masks, BIST and delay pins) have their tie cell beside the pin, which joins in the same way. ``make antenna-gds`` runs the kit's antenna deck on the core's filled GDS, which holds the SRAMs' wiring and gates, with every driver and diode counted only from the layer that joins it. The routed database that sign-off's antenna check reads has the SRAMs as abstracts, so it does not see that wiring.

The placer's timing mode is off, because global placement aborts with it in the timer's required-time search (run fpA of record 016, and trial 027p under Placement), so timing is repaired after placement instead.

The ECO stage (``make core-eco``) runs on the routed and filled database in sessions of its own, and ``make core-final`` finishes the database that it writes.

- ``flow/eco_extract.tcl`` extracts ``5_3_fillcell.odb`` with the kit's extraction rules and writes a SPEF for each corner, with the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off times them. On run 018 its SPEF matched sign-off's apart from the header. Extraction rewrites every wire in memory, so this session never writes a database.
- ``flow/eco_shift.tcl`` first leads every clock load still over the 0.20 ns clock-path limit on those parasitics as the tree step does (``flow/clock_paths.tcl``), with no unbuffered stretch over 300 um. The net into the ``clk_half`` gate and its clone counts as a clock net here, though the timer treats it as data. It then repairs hold on the shift constraints alone with those parasitics, since a moved clock changes hold in test mode too. It adds buffers and delay cells only, locks every old cell while they are legalized, and takes the wires off the nets that they split or that the clock step changed. In trial 025b the step ran in ``flow/eco.tcl``, after the shift repair, and the shortened net from the ``clk_half`` divider to the next scan flop missed hold in shift mode by 0.029 ns (record 025).
- Ahead of its hold repair, ``flow/eco_shift.tcl`` also walks the ``clk_half`` divider's tree to the gates (``flow/divider_tree.tcl``). The next flop of the divider's scan chain takes its scan input from a leaf of that tree, and a hold repair for that input puts its delay cell on the divider's output, in the clock of every transmit flop (runs 025 and 026, record 026). From run 027 the tree step already gives that input its buffer and keeps the tree from the repairs up to routing, so the ECO's walk should find no delay cell and says so (``FLW-0773``). It still removes one that it finds, buffers any data load left on the tree and keeps the tree's nets from the hold and setup repairs of both sessions.
- ``flow/eco.tcl`` reads that database, the SPEFs and the project's SDC, takes out rebuffer chains, repairs slew and capacitance (once with the case on ``test_mode`` lifted), sizes up to ``sg13g2_buf_16`` every buffer that drives a data pin still over its limit on the extracted parasitics (the repair's own estimate misses a routed net that goes round a macro, run 021), then repairs setup and hold. Setup is repaired to 0.2 ns, the flow's margin, because the core's metal fill is drawn after this database and cost 0.10 to 0.14 ns of setup on the worst paths of runs 026 and 027 (Metal fill in timing). Buffering is allowed here. The link table's address path of run 027 runs through ``sg13g2_nand3_1`` and ``sg13g2_nand3b_1`` into long nets, and the kit has no larger size of either, so sizing and pin swaps took it only from +0.078 to +0.081 ns on the ECO's extraction, where one buffer took it to +0.235 ns (trial 028b). Only new and resized cells move in legalization. Every net of an added, resized, rewired or removed cell loses its wires, and a global route lays those nets round the kept wires. Incremental global routing stopped on this database (``GRT-0228``, an edge usage wrapped below zero), so a plain ``global_route`` routes the nets without wires.
- ``flow/eco_route.tcl`` checks that every net has wires or guides, runs the detailed router, then antenna diodes and the router again until the antenna check is clean (four rounds at most), places the fill cells and writes ``5_route.odb``.
- ``flow/eco_extract.tcl`` again, on ``5_route.odb``, for the worst slacks and the counts of slew, capacitance and fanout violations in ``5_route_eco.txt``. A second pass of all five sessions runs on ``5_route.odb`` when that file shows a hold miss or any such violation, since the nets that the clock step changed keep their old parasitics until they are routed (run 025), and an antenna diode can take a net over its fanout limit (trial 026a).
- Last, ``flow/eco_divider.tcl`` puts a ``sg13g2_buf_8`` beside the ``clk_half`` divider flop to drive the flop's loads, and ``flow/eco_route.tcl`` routes the two nets again. The timer takes the divider's output as data up to the gates, so no repair holds it to the 0.20 ns clock-path limit. In run 029 the flop (``sg13g2_sdfrbpq_2``) drove 330 um of wire to a repair buffer and a tree buffer, and ``make clock-slew`` read 0.290 ns at the repair buffer's input at the slow corner (record 029).

On run 018's routed core, on 4 threads in 41 minutes, it took func hold from -0.30 ns to +0.014 ns, shift hold from -1.53 ns to +0.014 ns, setup from 628 to 17 failing endpoints and the pins over 0.75 ns from 1,145 to 160, with no routing or antenna violation left (own extraction, timed a corner a session). A ``-max_wire_length`` of 600 um on ``repair_design`` there put in 1,353 buffers and still had an antenna violation after three rounds of diodes, so the stage leaves it out.

Fill
----

The core fills its own layout (``make core-fill``, ``flow/fill_core.py``), since the chip may draw no device layer over a cell. Activ and GatPoly fill goes where no instance lies, in the core's margin and the macro halos. Metal2 to Metal5 fill goes into every free area of the core, 0.42 um from the drawn metal, 1.2 um from pins, the core's edge and the SRAMs, with no fill inside an SRAM. Its boxes are 1 to 5 um and stand 1.2 um apart, placed per free piece rather than on one grid, which fits far more of them between routed wires. The kit's ``filler.py`` on the chip then fills round it.

The kit's filler alone left 800 um windows over the core short of the 25% minimum (MFil.h). On the chip around run 018 rebuilt with the core's metal fill, the density deck gave no marker on Metal2, Metal3 and Metal4, against 9, 1 and 3 windows before, and the lowest window came to 30.7% on Metal2 (17.0% before). The fill stays inside the chip's 60% global maximum (Metal4 52.5%). Extraction does not see the fill, so sign-off's timing leaves out the coupling that it adds to the core's wires.

Metal fill in timing
~~~~~~~~~~~~~~~~~~~~

``make fill-timing`` (``scripts/fill_timing.tcl`` and ``scripts/fill_shapes.py``) measures what the fill costs. It reads the fill boxes (datatype 22 on Metal1 to Metal5 and TopMetal1) from ``leatherback_core_filled.gds`` and adds them to ``6_final.odb`` in memory as the special wires of one net, ``metal_fill``. The net is given type GROUND, because OpenRCX leaves out special nets of signal type: with type SIGNAL it still counted 455,116 wires, the same as without fill, and with GROUND 778,536. Each wire's coupling to fill therefore goes into its ground capacitance, which is what the timer does with coupling to a floating net when no crosstalk analysis is on. The coupling through a fill box to the next wire is not modelled.

Extraction uses the kit's rules, via resistances and commands of sign-off's extraction, one session per corner, and scales the capacitance by 1.12 (slow) and 0.88 (fast) through ``*C_UNIT`` as sign-off's SPEFs do. Without fill the SPEF matches sign-off's apart from its date. The same sessions are then timed with and without fill in ``func`` and ``shift`` at both corners, with the kit's slow and fast Liberty of the cells and SRAMs, the core's SDC, and propagated clocks. The target fails on a missing input, a report that it cannot parse, a GDS without fill, or a negative slack with fill. Each fill session also reads back the net that the fill loads most and must find its SPEF total, so the fill's capacitance is not dropped by the reader.

We ran it on run 026's layout, with 323,420 fill boxes on Metal2 to Metal5 (none on Metal1 or TopMetal1). The ``func`` constraints were those of run 026's commit (``FILL_SDC_func``), since the file in the tree differs from that run's. The fill adds 58.4 pF to the 909.0 pF of the core's nets at the slow corner (6.4%). The net that gains most is ``net1936``, a tie-high to a reset pin, from 258.4 fF to 331.7 fF. The timer here counts every endpoint, so the figures without fill are not sign-off's.

.. list-table:: Worst slack with and without metal fill, run 026 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup with fill
     - hold
     - hold with fill
   * - ``func``
     - slow_1p08V_125C
     - +0.242
     - +0.103
     - +0.230
     - +0.235
   * - ``func``
     - fast_1p32V_m40C
     - +3.264
     - +3.238
     - +0.046
     - +0.047
   * - ``shift``
     - slow_1p08V_125C
     - +1.904
     - +1.623
     - +0.223
     - +0.235
   * - ``shift``
     - fast_1p32V_m40C
     - +6.398
     - +6.310
     - +0.042
     - +0.047

The fill costs 0.14 ns of setup in ``func`` at the slow corner, on the same path as without it (``u_ingress_host.seq_match_q`` to ``u_queue.u_desc.u_table.mem_wdata[17]``). In ``shift`` it costs 0.28 ns at the ``scan_en`` input to the ``clk_half`` gate's clone. Hold rises by 0.001 to 0.012 ns, and every slack stays positive.

On run 027's layout (record 027) the check misses:

.. list-table:: Worst slack with and without metal fill, run 027 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup with fill
     - hold
     - hold with fill
   * - ``func``
     - slow_1p08V_125C
     - +0.078
     - -0.020
     - +0.191
     - +0.190
   * - ``func``
     - fast_1p32V_m40C
     - +3.265
     - +3.235
     - +0.053
     - +0.052
   * - ``shift``
     - slow_1p08V_125C
     - +1.823
     - +1.567
     - +0.191
     - +0.190
   * - ``shift``
     - fast_1p32V_m40C
     - +6.364
     - +6.284
     - +0.053
     - +0.052

The miss is 0.020 ns of ``func`` setup at the slow corner, on the path from ``u_egress_host.link_rd_req`` to the link table's ``mem_addr[7]``, which sign-off reads at +0.234 ns without fill. The fill costs 0.098 ns there. It was not repaired on run 027's layout. From run 028 the ECO stage repairs setup to 0.2 ns for the fill (ECO stage), and run 028 passes:

.. list-table:: Worst slack with and without metal fill, run 028 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup with fill
     - hold
     - hold with fill
   * - ``func``
     - slow_1p08V_125C
     - +0.193
     - +0.073
     - +0.194
     - +0.194
   * - ``func``
     - fast_1p32V_m40C
     - +3.173
     - +3.162
     - +0.052
     - +0.051
   * - ``shift``
     - slow_1p08V_125C
     - +1.704
     - +1.454
     - +0.194
     - +0.194
   * - ``shift``
     - fast_1p32V_m40C
     - +6.329
     - +6.247
     - +0.052
     - +0.051

The fill costs 0.120 ns of ``func`` setup at the slow corner, on the path from ``u_ingress_host.seq_match_q`` to the descriptor table's ``mem_wdata[17]``, the path that bound in run 026 too. The ECO's margin did not decide this: its repair found no endpoint under 0.2 ns, and the reroute of its second pass took the worst setup on its own extraction from +0.35 to +0.19 ns, after the repair (record 028). Which path the reroute slowed was not traced.

On run 030's layout (record 029) every slack stays positive, with 7 ps of ``func`` setup left at the slow corner:

.. list-table:: Worst slack with and without metal fill, run 030 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup with fill
     - hold
     - hold with fill
   * - ``func``
     - slow_1p08V_125C
     - +0.135
     - +0.007
     - +0.130
     - +0.126
   * - ``func``
     - fast_1p32V_m40C
     - +3.264
     - +3.273
     - +0.035
     - +0.032
   * - ``shift``
     - slow_1p08V_125C
     - +1.661
     - +1.436
     - +0.130
     - +0.126
   * - ``shift``
     - fast_1p32V_m40C
     - +6.337
     - +6.264
     - +0.035
     - +0.032

The worst ``func`` path is the link table's address path from ``u_egress_host.link_rd_req`` to ``mem_addr[0]``, with and without fill, and the fill costs it 0.128 ns. The ECO's first pass on run 029 repaired setup to 0.2 ns on its own extraction and left +0.14 ns on the routed extraction after its reroute, so the reroute spent most of the margin that was kept for the fill.

On one thread a session, an extraction took 17 s without fill and 31 to 40 s with it, and the whole target took about 3 minutes with ``make -j3``. A GDS without fill stops it at the first step (``FILL FAIL: no metal fill (datatype 22) in ...6_final.gds``). The typical corner and crosstalk were not run.
