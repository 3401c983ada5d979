clk_half timed as synchronous, test mode in the bench
=====================================================

Run 027 is the layout of release 1.1. It times every path between ``clk_core`` and ``clk_half`` with clock latency, except the transmit FIFOs' crossing and the transmit reset synchronizers' inputs, keeps the divider's tree from every repair from the tree step on, and adds the bench's test mode run, which brings the core's mutant draw to 26 of 30.

The run was made in a clean clone, with the lock folder beside it. ``make -k signoff`` at commit ``37d5fc9`` built the core from synthesis through routing and stopped in the ECO stage (run 027a below). The fix went in at commit ``443537c``, which changes only ``flow/eco_shift.tcl``, and ``make -k signoff`` ran again in the same clone. It kept synthesis to routing by their stage stamps and ran the ECO stage, the final stage, both sign-offs and every own check. So no single command ran the whole of run 027 from synthesis.

The ready path
--------------

Up to run 026 the constraints bounded every path between ``clk_core`` and ``clk_half`` by 8.333 ns without clock latency, with no hold check. Read with latency on run 026's layout, the radio ready synchronizer's output into the scheduler was short:

::

    8   -0.431  u_tx_a.u_ready_sync.g_bit[*].u_second/Q -> u_scheduler.grant_first[*]$_DFFE_PNNP_/D
    8   -0.237  u_tx_a.u_ready_sync.g_bit[*].u_second/Q -> u_scheduler.seq_turn[*]$_DFFE_PNNP_/D

``clk_half`` reached its flops 0.96 ns after ``clk_core`` there. The constraints now bound only the transmit FIFOs' Gray pointers and words and the reset inputs of the transmit reset synchronizers, and time every other path as synchronous (physical notes, Port budgets of the core). The divider leads the mean flop arrival by up to 1.5 ns at the tree step, in place of 1.0 ns:

::

  [INFO FLW-0747] clk_half mean arrival 7.130 ns, divider clocked at 3.790 ns, to lead clk_core by 1.500 ns.
  [INFO FLW-0742] clk_half divider leads the mean flop arrival by 1.541 ns.
  [INFO FLW-0774] 13 clk_half divider tree nets kept from repair, 1 data loads on them buffered.

On the final layout the ready path has +0.98 ns of setup at the slow corner and +0.79 ns of hold at the fast one (the same path search as on run 026, with run 027's extracted parasitics).

The FIFO exceptions name the FIFO's flops, which ``scan_replace`` replaces in the floorplan step. ``write_sdc`` then wrote an exception with an empty ``-from`` and another with no ``-to`` (``STA-0562`` at ``2_2_floorplan_macro``, trial 027a), so the floorplan step now passes the constraints on as written. A form with ``-through`` on the nets crashed the timer (signal 11 in ``ExceptionThru::matches``). In trial 027a the tree step's hold repair also read -1.41 ns at the transmit reset synchronizers with both corners loaded, where ``clk_half`` takes the slow corner's delays up to the divider. Their reset inputs are bounded as crossings since.

Run 027a
--------

The first ``make -k signoff`` stopped in the ECO stage's clock step:

::

  [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'clone_1_u_clocks.u_half_gate.u_cell/CLK'

The tree step had left the divider tree's nets ``dont_touch``, which the ECO's clock step could not buffer, and its ``repair_design`` had not buffered the divider's output either, which had 1.09 ns of slew at the slow corner (``u_clocks.half_phase$_DFF_PN0_/Q``). The ECO stage now clears those flags before its clock step and slew repair and sets them again around each of its timing repairs. The tree step still sets them before its own ``repair_design``, which is why the divider's output reaches the ECO with that slew. Moving the flags after ``repair_design`` in ``flow/post_cts.tcl`` is left for the next run, because it changes the tree step. In run 027 the ECO then found no delay cell on the tree:

::

  [INFO FLW-0773] No delay cell on the clk_half divider tree.
  [INFO FLW-0771] 16 clk_half divider tree nets kept from hold repair, 0 data loads on them buffered.

The stage made two passes, because the first pass's routed extraction showed a hold miss of -0.00 ns. After the second:

::

  worst setup slack 0.07830625258751361
  worst hold slack 0.0530847603122791
  slew violations 0
  capacitance violations 0
  fanout violations 0

Sign-off
--------

In ``make -k signoff`` the core's sign-off failed two checks. ``record`` failed because ``runs/signoff.csv`` held run 026's figures (20 exceptions against 12, 10,060 excepted endpoints against 10,468, setup +0.234 ns against +0.426 ns). ``crossings`` failed on four entries of the configuration that still named the paths between ``clk_core`` and ``clk_half`` as crossings, which sign-off no longer finds once the constraints time them as synchronous:

::

  fail other/u_tx_a.u_ready_sync.g_bit[0].u_second: ... matches no crossing that an earlier entry has not taken

Commit ``7d4c11c`` took those four entries out, and the core was signed off again on the same layout with ``--record``: SIGNOFF PASS, 29 checks passed. The chip's sign-off with ``--record`` followed, with the core's passing run in place, and ended in SIGNOFF PASS with 30 checks passed (``levels``: the core's report says PASS). ``signoff run --release`` then gave SIGNOFF PASS at both levels, the core with 30 checks passed and the chip with 31 (release note 1.1). In ``make -k signoff`` itself the chip's sign-off started while the core's ``--record`` run was rewriting the core's report, and its drc, with the kit's extra rule sets, was still running after 1 h 50 min when the session ended, so the command was stopped before the own checks. The own checks then ran as their own make targets on the same layout, with the results in the release note: all pass but ``fill-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - run 027
   * - core setup, func slow (sign-off)
     - +0.426 ns
     - +0.234 ns (``u_egress_host.link_rd_req`` to the link table's ``mem_addr[7]``)
   * - core hold, func fast, typical, slow
     - +0.079, +0.150, +0.269 ns
     - +0.072, +0.135, +0.226 ns
   * - core hold, shift fast
     - +0.079 ns
     - +0.072 ns
   * - ready path into the scheduler, setup slow, with latency
     - -0.431 ns
     - +0.980 ns
   * - port skew ``scan_clk``, register clock slew at typical
     - 0.64 ns, 104 ps
     - 0.75 ns, 94 ps (limits 1.5 ns, 150 ps)
   * - SRAM clock offsets (tree step)
     - 1.172 to 1.272 ns
     - 1.166 to 1.258 ns
   * - pins over their transition limit, capacitance, fanout
     - none
     - none
   * - core IR drop, drc, lvs
     - 0.09%, 0, 11 of 11
     - 0.10%, 0, 11 of 11
   * - core mutants
     - 25 of 30
     - 26 of 30 (86.7%), 20 of 20 in control
   * - core coverage, lines and branches
     - 99.73%, 99.39%
     - 99.73%, 99.54%
   * - chip setup, func slow
     - +3.553 ns
     - +3.533 ns
   * - chip hold, func slow and fast
     - +0.613, +0.760 ns
     - +0.617, +0.767 ns
   * - chip IR drop, drc, lvs
     - 0.31%, 0, 23 of 23
     - 0.31%, 0, 23 of 23
   * - verdicts, ``--record`` runs
     - core OPEN (27 passed), chip OPEN (28)
     - core PASS (29), chip PASS (30)
   * - verdicts, ``--release`` runs
     - core FAIL (mutants), chip FAIL (levels)
     - core PASS (30), chip PASS (31)
   * - flat timing, func
     - setup +0.242 ns, hold +0.046 ns fast
     - setup +0.078 ns, hold +0.053 ns fast
   * - flat timing, shift
     - hold +0.042 ns fast
     - hold +0.053 ns fast
   * - ``make fill-timing``, func slow setup without and with fill
     - +0.242, +0.103 ns
     - +0.078, -0.020 ns (missed)
   * - ``make clock-slew``, worst at slow
     - 0.173 ns
     - 0.183 ns, none over 0.20 ns in either mode at any corner
   * - transmit outputs at the pins, setup and hold margin (board sheet)
     - 3.78, 1.92 ns
     - 4.01, 1.59 ns

Times
-----

Synthesis to the ECO stage's failure took 87 minutes (run 027a). The second command took 49 minutes up to the end of the core's sign-off (two ECO passes, the final stage, the core's fill and sign-off), and the chip's layout followed in the same command (about 10 minutes). The ``--record`` and ``--release`` runs ran beside it on the same layout.

Metal fill
----------

``make fill-timing`` misses on run 027. With the core's fill extracted as one grounded net, ``func`` setup at the slow corner reads -0.020 ns on the path from ``u_egress_host.link_rd_req`` to the link table's ``mem_addr[7]``, against +0.078 ns without fill on the same script, and +0.234 ns at sign-off for the same path without fill. The script counts every endpoint and does not repeat sign-off's treatment of the clock paths, so it reads 0.16 ns below sign-off here, as flat timing does (0.18 ns in run 026). Hold keeps its margin with fill (+0.052 ns fast), and so does ``shift`` (setup +1.567 ns slow with fill). The miss stands in ``signoff/pending``. An ECO round on run 027 for that path was not run before the hand-off.

::

  FILL func   slow_1p08V_125C     0.0784   -0.0196   -0.0980    0.1912    0.1900   -0.0012
  FILL FAIL: negative slack with fill: setup -0.0196 ns in func at slow_1p08V_125C

What was not run
----------------

``make model`` was not run, since no model or RTL changed. The move of the tree step's ``dont_touch`` after its ``repair_design`` was not made or run. ``make views`` was not run as one target.
