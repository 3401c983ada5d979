One command from synthesis to sign-off
======================================

Run 028 is the layout of release 1.2. It is the first run since run 026 that was built by one ``make -k signoff`` from synthesis, in a clean clone with an empty build folder and the lock folder beside it, at one commit (``5d02512``). That command took 139 minutes on 8 threads (12 for routing, the ECO stage and sign-off). Every stage passed, the core's metal fill now costs no margin that it lacks, and each level's sign-off failed on one item only, which the next command cleared (Sign-off below).

Changes against run 027
-----------------------

- The tree step sets the ``clk_half`` divider tree's ``dont_touch`` after its slew repair. In run 027 the flags came first, and the divider's output kept 1.09 ns of slew up to the ECO (run 027a). Now ``repair_design`` buffers the tree before the flags go on, and the tree has 15 nets at the tree step where run 027 had 13:

  ::

    [INFO FLW-0774] 15 clk_half divider tree nets kept from repair, 1 data loads on them buffered.

- The ECO stage repairs setup to the flow's 0.2 ns margin, in place of 0.05 ns, and may buffer (physical notes, ECO stage), to cover the metal fill's cost. On run 027's routed core the moves without a buffer took the link table's address path only from +0.078 to +0.081 ns on the ECO's extraction, and one buffer took it to +0.235 ns (trial 028b, a session of ``flow/eco.tcl`` with the buffer move added).
- ``make fill-timing`` reads the first number of ``report_net``'s wire capacitance. At the fast corner the report gives a range (``0.175168-0.175168``), and run 028's fill sessions there stopped on it.

Run 028a
--------

The first command at commit ``fc8a070`` stopped at global routing, 38 minutes in:

::

  [INFO GRT-0012] Found 68 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_1_0_3_u_clocks.half_phase

With the flags set after the slew repair, the tree now takes in one of the tree builder's nets (``clknet_1_0_3``), and the stock antenna step of global routing could not put a diode on it. Antenna repair after global routing now runs in ``flow/grt_chains.tcl``, once the flags are cleared (``SKIP_ANTENNA_REPAIR`` for the stock step), and no repair follows before the ECO stage, which sets them again around its own. The global routing step of run 028a's database, rerun alone on that commit, found no antenna violation after six rounds and read +0.18 ns of setup and +0.03 ns of hold on its own parasitics, the figures of run 028 at the same step.

The ECO stage
-------------

The stage made two passes, since the first pass's routed extraction still showed one pin over its fanout limit (``fanout18217/X``, 11 loads against 8, antenna diodes among them). Neither pass found a setup endpoint under the new margin, so the buffer move was not used in run 028:

::

  [INFO RSZ-0098] No setup violations found
  [INFO FLW-0773] No delay cell on the clk_half divider tree.
  [INFO FLW-0771] 18 clk_half divider tree nets kept from hold repair, 0 data loads on them buffered.

The ECO's own extraction of the routed result read +0.35 ns of setup after the first pass and +0.19 ns after the second, which rerouted 28 nets after its repair. The worst path is then the one from ``u_ingress_host.seq_match_q`` to the descriptor table's ``mem_wdata[17]``, which binds with fill too (below). Which path the second reroute slowed was not traced, and the stage has no setup repair after its reroute.

Sign-off
--------

In the command, the core's sign-off passed every check but ``record``:

::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 10062, recorded as 10060 (within 0.02)
  SIGNOFF FAIL leatherback_core (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The layout has two more endpoints under an exception than run 027's, and sign-off holds that count to the recorded figure. Setup (+0.389 ns against +0.234 ns) stayed within its bar. The chip's sign-off then passed every check but ``levels``, which failed because the core's report said FAIL:

::

  FAIL  levels       0 of 1 items passed, 0 s
          fail leatherback_core: build/signoff/leatherback_core/report.json says FAIL
  SIGNOFF FAIL leatherback_chip (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Its drc, with the core read as a black box, took 18 minutes, against more than 1 h 50 min in run 027's command, where the core had not passed either.

The core's ``--record`` run on the same layout then gave SIGNOFF PASS with 29 checks passed, and its figures went into ``runs/signoff.csv`` (commit ``b187101``). ``make -k signoff`` at that commit, in the same clone, kept every stage of the core by its stamp (the final stage's report and the core's fill ran again), rebuilt the chip's layout around the core's new views, and ended in SIGNOFF PASS at both levels:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS leatherback_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS leatherback_chip: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run --release`` on the same layout gave SIGNOFF PASS at both levels, the core with 30 checks passed and the chip with 31. The sign-off figures in this record are those of the second command, which equal the first's.

Own checks
----------

Every own check passed in the command except ``fill-timing``, whose two fast-corner sessions with fill stopped on the wire capacitance's range. With the reader mended, those two sessions were run again on the same layout and the target passed:

::

  FILL mode   corner               setup      fill     delta      hold      fill     delta
  FILL func   slow_1p08V_125C     0.1930    0.0732   -0.1198    0.1939    0.1935   -0.0004
  FILL func   fast_1p32V_m40C     3.1733    3.1620   -0.0113    0.0516    0.0511   -0.0005
  FILL shift  slow_1p08V_125C     1.7043    1.4539   -0.2504    0.1939    0.1935   -0.0004
  FILL shift  fast_1p32V_m40C     6.3291    6.2473   -0.0818    0.0516    0.0511   -0.0005
  FILL PASS

The fill costs 0.120 ns of ``func`` setup at the slow corner on the path from ``u_ingress_host.seq_match_q`` to the descriptor table's ``mem_wdata[17]``, and leaves +0.073 ns. In the second command every own check passed, ``fill-timing`` with the same figures, and the board sheet and views table were written from it (transmit setup margin 4.02 ns and hold margin 1.50 ns at the pins, against 4.01 and 1.59 ns in run 027). The second command took 78 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 028
   * - core setup, func slow (sign-off)
     - +0.234 ns
     - +0.389 ns
   * - core hold, func fast, typical, slow
     - +0.072, +0.135, +0.226 ns
     - +0.074, +0.137, +0.231 ns
   * - core hold, shift fast
     - +0.072 ns
     - +0.074 ns
   * - port skew, register clock slew at typical
     - 0.75 ns, 94 ps
     - 0.68 ns, 85 ps (limits 1.5 ns, 150 ps)
   * - core cell area, wire length
     - 1.1225 mm2, 4.593 m
     - 1.1199 mm2, 4.586 m
   * - core IR drop, drc, lvs
     - 0.10%, 0, 11 of 11
     - 0.11%, 0, 11 of 11
   * - core mutants, coverage of lines and branches
     - 26 of 30, 99.73%, 99.54%
     - 26 of 30, 99.73%, 99.54%
   * - chip setup, func slow
     - +3.533 ns
     - +3.534 ns
   * - chip hold, func slow and fast
     - +0.617, +0.767 ns
     - +0.603, +0.758 ns
   * - chip IR drop, drc, lvs
     - 0.31%, 0, 23 of 23
     - 0.31%, 0, 23 of 23
   * - flat timing, func
     - setup +0.078 ns, hold +0.053 ns fast
     - setup +0.193 ns, hold +0.052 ns fast
   * - ``make fill-timing``, func slow setup without and with fill
     - +0.078, -0.020 ns (missed)
     - +0.193, +0.073 ns
   * - ``make clock-slew``, worst at slow
     - 0.183 ns
     - 0.193 ns, none over 0.20 ns in either mode at any corner

What was not run
----------------

``make model`` was not run, since no model or RTL changed. The ECO's buffer move was tried only in trial 028b, on run 027's core, and was not needed in run 028. ``make views`` was not run as one target.
