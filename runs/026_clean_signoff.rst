Sign-off from a clean checkout, divider tree kept from the ECO
==============================================================

Run 026 is a ``make -k signoff`` from a clean clone into an empty ``build/``. It removes the weakness of run 025, a delay cell in the clock path of ``clk_half``, and gives the figures of the README and of release 1.0.

The clone was made at commit ``38fc970`` and ran ``make core-route`` first (59 minutes). It was then brought forward to commit ``e02fdb8``, whose changes since ``38fc970`` touch only the ECO stage's files (``flow/eco_shift.tcl``, ``flow/eco.tcl``, ``flow/eco_extract.tcl``, the new ``flow/divider_tree.tcl``), ``flow/flow.mk`` and the ECO stage's input list in ``flow/stamps.py``. ``make -k signoff`` then kept synthesis to routing by their stage stamps and ran everything after them. An earlier attempt at commit ``0889113`` was stopped after ``core-final``, before its sign-off results (see below).

Divider tree
------------

Up to the ``clk_half`` gates the divider's tree is a data path to the timer, and the next flop of the divider's scan chain (``u_queue.u_reads.read_room[1]``) takes its scan input from a leaf of that tree. A hold repair that mends that scan input puts its delay cell where the path starts, on the divider's output, and so into the clock of every transmit flop. Three repairs did so:

.. list-table::
   :header-rows: 1

   * - where
     - repair
     - delay cell
   * - run 025, second ECO pass
     - shift-mode hold, ``flow/eco_shift.tcl``
     - ``hold18423``, 0.657 ns at the slow corner
   * - trial 026a (run 024's routed core, with the guard in the shift-mode session alone)
     - func-mode hold, ``flow/eco.tcl``
     - ``hold18423``
   * - run 026 at ``0889113``
     - the flow's repair at global routing, before the ECO stage
     - ``hold17886``, present in ``5_3_fillcell.odb``

The ECO stage now walks the tree from the divider through buffers and delay cells (``flow/divider_tree.tcl``). It removes a delay cell found there and returns its loads to its input net, gives each data load on the tree a ``sg13g2_buf_1`` of its own, and keeps the tree's nets from the hold and setup repairs of both ECO sessions with ``set_dont_touch``. An antenna diode on the tree is not a load, and a net with data loads alone is a branch split off earlier.

::

  [INFO FLW-0772] Delay cell hold17886 removed from the clk_half divider tree, 1 loads back on u_clocks.half_phase.
  [INFO FLW-0771] 17 clk_half divider tree nets kept from hold repair, 1 data loads on them buffered.
  ...
  0 |  0 |  0 |  0 | +0.0% | -0.174 | -0.178 | u_queue.u_reads.read_room[1]$_DFF_PN1_/SCD

The func-mode repair then put two delay cells on the new branch (``hold18037`` behind ``eco_divider_branch_1``), and the divider drives ``wire15971`` directly again.

Trial 026a also showed that the antenna repair of the ECO routing can add a diode to a net that the func-mode repair had left at its fanout limit, so that ``fanout18422`` drove 9 pins against 8. The ECO extraction (``5_route_eco.txt``) now counts slew, capacitance and fanout violations, and a second pass runs on any of them as on a hold miss. Run 026 needed no second pass:

::

  worst setup slack 0.24197977639885607
  worst hold slack 0.0462347950789141
  slew violations 0
  capacitance violations 0
  fanout violations 0

Tree step
---------

Run 026's placement database is the same file as run 024's (same checksum of ``3_place.odb``), but its tree differs from the clock path step on: the step moved and led the same 12 crossing loads, yet the mean ``clk_core`` arrival at the flops came out 3.368 ns against 3.358 ns, and the ``clk_half`` divider led the mean flop arrival by 1.101 ns against 1.042 ns (``FLW-0749``, over the 1.0 ns aimed at). So the change to ``flow/clock_paths.tcl`` between runs 024 and 025 did alter the tree step's result, which record 025 had read otherwise. The SRAM clock offsets are 1.172 to 1.272 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 025
     - run 026
   * - core setup, func slow (sign-off)
     - +0.412 ns
     - +0.426 ns
   * - core hold, func fast, typical, slow
     - +0.069, +0.132, +0.237 ns
     - +0.079, +0.150, +0.269 ns
   * - core hold, shift fast
     - +0.069 ns
     - +0.079 ns
   * - ``clk_half`` arrival at its flops, func slow
     - (with ``hold18423``)
     - 4.356 ns
   * - port skew, register clock slew at typical
     - 0.69 ns, 80 ps
     - 0.64 ns, 104 ps (limit 150 ps)
   * - pins over their transition limit, capacitance, fanout
     - none
     - none
   * - core IR drop, drc, lvs
     - 0.09%, 0, 11 of 11
     - 0.09%, 0, 11 of 11
   * - core verdict
     - OPEN, 27 passed, ``mutants`` open
     - OPEN, 27 passed, ``mutants`` open (``--record`` run)
   * - chip setup, func slow
     - +3.032 ns
     - +3.553 ns
   * - chip hold, func slow and fast
     - +0.599, +0.741 ns
     - +0.613, +0.760 ns
   * - chip IR drop, drc, lvs
     - 0.31%, 0, 23 of 23
     - 0.31%, 0, 23 of 23
   * - chip verdict
     - OPEN, 28 passed, ``levels`` open
     - OPEN, 28 passed, ``levels`` open (``--record`` run)
   * - flat timing, func
     - setup +0.185 ns, hold +0.049 ns fast
     - setup +0.242 ns, hold +0.046 ns fast
   * - flat timing, shift
     - hold +0.047 ns fast
     - hold +0.042 ns fast
   * - ``make clock-slew``, worst at slow
     - 0.171 ns
     - 0.173 ns, none over 0.20 ns in either mode at any corner

The chip's setup slack is back to run 024's level, since the transmit outputs no longer pass the delay cell. In ``make -k signoff`` both sign-offs ended in SIGNOFF FAIL on ``record`` alone, because ``runs/signoff.csv`` held run 025's figures (core: 10,468 excepted endpoints against 10,480; chip: setup +3.553 ns against +3.032 ns). A sign-off of each level with ``--record`` on the same layout followed, with the same figures, and ended in SIGNOFF OPEN. Every own check of ``make signoff`` passed: ``check-floorplan-final``, ``scan-shift``, ``reset-x``, ``first-word``, ``chip-tm2``, ``flat-timing``, ``clock-slew``, ``board-sheet``, ``views-table`` and ``pad-list``. The board sheet and the views table were written again with ``FLAT_RUN=026``.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - synthesis to routed core (``make core-route``, 8 threads, routing on 12)
     - 59
   * - ECO stage, one pass, 12 threads
     - 21
   * - final stage
     - 6
   * - core fill and core sign-off
     - 22
   * - core views, chip layout with seal ring and fill
     - 10
   * - chip sign-off (beside the core's ``--record`` sign-off)
     - 25
   * - own checks
     - 12

``make -k signoff`` took 95 minutes after routing, so the whole run comes to about 154 minutes.

What was not run
----------------

The ``--release`` runs of both levels are in the release note. ``make views`` was not run as one target; ``make views-collect`` copied the views of this run's sign-off. ``make model`` was not run again, since no model or RTL changed.

.. image:: 026_chip.png
   :width: 600
