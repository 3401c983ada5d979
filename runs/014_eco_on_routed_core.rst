ECO stage on the routed core
============================

The ECO stage was run on the routed database of run 012 (``5_3_fillcell.odb``, 958 router violations, setup -5.54 ns at sign-off) until its repairs and its detailed route both worked. Each change on the way was found on a trial.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what it did
     - what it gave
   * - incremental global route
     - ``global_route -start_incremental`` on the loaded database, then the repairs
     - stopped on the first removed buffer: ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
   * - kept guides
     - the wires of 186 nets taken off, every guide kept, one detailed-routing iteration
     - 1,372 violations after it (958 before), in 2 minutes 19 seconds on eight threads; the router keeps every wire whose net keeps its guides
   * - guides from a global route of the changed nets
     - the global router laid the 5,789 changed nets around the kept wires
     - 7,031 overflows (``Routed nets: 5789``), and the detailed router stopped on ``DRT-1010``
   * - guides of the nets that the buffers split
     - each new net takes its parent's guides, the changed old nets keep theirs
     - about 200,000 violations at 30% of the first iteration, on two different repairs
   * - extraction in its own session
     - the repaired database written from a session that never extracted
     - 61,988 violations after the first iteration, which is this run

Two causes lay under the trials.

- The detailed router misreads a path that turns and then ends in a point with an extension, and joins the two segments into one diagonal (``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(432.24, 703.21) end=(432.96, 701.4), layer Metal2 on net net2120``). The wire itself is orthogonal. The router writes such ends at its own off-grid access to the SRAM pins and the ports, 2,255 nets in all. ``flow/eco_route.tcl`` now writes the last segment of each such wire as a short branch from the turn. On the database of an earlier trial a comparison of every segment before and after, with layer and extension, found no difference on the 1,506 wires that it rewrote. On the repaired database of this run it rewrote 763 wires. Another 269 also carry patches, which cannot be read back in Tcl, so they are laid again inside their guides.
- Extraction rewrites every wire in memory. The routed database's wires held 1,060,603 paths and 98,414 patch rectangles. After ``extract_parasitics`` the same nets held 53,682 paths, 62,408 junctions and no rectangles, and every database that the repair session wrote carried them. The router's missing patches gave the 200,000 violations. Extraction now runs in a session of its own (``flow/eco_extract.tcl``) that writes SPEFs and no database, once before the repairs and once on the result.

Sign-off extracts the slow corner with its capacitance scaled by 1.12 and the fast corner by 0.88 (its SPEFs differ from the flow's extraction only in ``*C_UNIT``). The flow's own extraction, unscaled, read setup at -4.56 ns where sign-off read -5.54 ns, so the ECO stage now reads scaled copies, one for each corner. With them, its first report is -5.66 ns, the value of sign-off's own parasitics with the kit's Liberty.

Repairs
-------

The repairs ran with the project's SDC, in which the minimum input delays of the host, receive and SPI inputs had just been lowered by 0.95 to 1.45 ns, because flat timing at the chip's pins had shown the old budgets too optimistic (``spi_mosi`` missed hold by 0.08 ns at the chip in run 012). The hold delay cell that hold repair had once put into the ``clk_half`` divider net came out first (``hold14942``, 0.77 ns).

.. list-table::
   :header-rows: 1

   * - figure (ECO stage's own timing, slow and fast corners)
     - before
     - after the repairs
   * - setup WNS
     - -5.66 ns
     - -3.77 ns (new nets on wire-load estimates)
   * - setup TNS
     - -1,400.8 ns
     - -186.8 ns
   * - setup endpoints failing
     - 1,238
     - 134
   * - hold WNS (new input budgets)
     - -2.48 ns
     - +0.05 ns (1,016 delay cells)
   * - slew and capacitance
     - 802 slew, 57 capacitance violations
     - 559 cells resized, 202 buffers

In all 4,019 cells were added, resized or rewired and one removed, 7,784 nets lost their wires, and 1,509 new nets took their parents' guides. The worst setup path is still the one of run 012, ``u_egress_b.rd_bank[0]`` through the read data return to ``u_egress_host.rd_bytes_q[0]``, and rebuffering fails on its drivers (``RSZ-0075``, more than 1,000 times). It is a request-to-grant loop across the die: a stream's read request reaches the bank arbiters in the channels, and the grant returns to all three egress streams in the same cycle. Sizing cannot close it.

Detailed route
--------------

The first iteration took 14.8 minutes on twelve threads and ended with 61,988 violations, mostly shorts on Metal2 (15,578) and Metal3 (14,628)::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0      5      0     13      0     15      0
   Metal Spacing        2      0   4182      0    324      0   1720      0    157
   Recheck              8      0   3719      0   5554      0   2624      0    381
   Short                0     10  15578    460  14628    623   7353    389   4243

That is more than the first iteration of the whole block's route (45,491), because the changed nets lie where the routing was already fullest, in and around the spine crossings, among wires that the router keeps in place at first.

The later iterations went as follows, with twelve threads, and the run was stopped in its seventh iteration to leave the machine to the checks of the RTL change below. The stage's database was not written.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
   * - 0
     - 61,988
     - 14.8
   * - 1
     - 16,611
     - 8.4
   * - 2
     - 15,239
     - 9.5
   * - 3
     - 9,080
     - 22.4
   * - 4
     - 8,328
     - 20.7
   * - 5
     - 7,981
     - 14.8

After iteration 5 the shorts lay on Metal4 (3,575), Metal2 (2,051) and Metal3 (770), nearly all where the spine meets the channels. The route converges at about the rate of the whole block's route, from a larger start, so the ECO stage alone cannot bring this floorplan to a clean database in a pass.

Registered bank grants
----------------------

The request-to-grant loop is broken in the RTL (design review R20). The bank grants are registered beside the arbiters, and a granted request is masked in the cycle after its grant, so a stream sees its grant one cycle later and places its next request then. A stream takes a new frame's grant only once its last read has been granted, which keeps the first read of a grant immediate. A unit testbench of the buffer manager with three egress streams had shown a frame's first word 8 cycles after its grant without that condition, when the previous frame's last read lost two arbitrations; with it, that case takes 6 cycles, and the testbench's other cases 6 to 8, the longer ones where the first reads of two or three streams meet on one bank.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chip bench, all eleven runs
     - pass, ``rate_pct`` 100
   * - chip coverage
     - 99.73% of lines, 99.39% of branches
   * - chip mutant draw
     - 28 of 30 (93.3%, was 27) and 18 of 20 in control (90%)
   * - core bench and mutant draw
     - bench passes; 24 of 30 (80%, as before, same survivors) and 20 of 20 in control
   * - synthesis of the core
     - 51,756 cells (51,856 before), no latch
   * - grant to first word, probe on all eleven runs
     - no error in grant, repeated grant or returned data; every first word 6 cycles after its grant where the FIFO had room, except one frame of the buffer run at 7 whose first read lost an arbitration

The layout of run 012 predates this change, so none of its sign-off figures describe it. The next run starts from synthesis.

What is left
------------

- The ECO stage's database has not been through sign-off, and nothing in the README rests on it.
- The spine crossings need the floorplan change of record 012, and the registered grants a new run from synthesis. The table SRAMs' access arbiters in the south band answer the three streams in the same way as the bank arbiters did, and sign-off of the next layout will show whether they need the same change.
