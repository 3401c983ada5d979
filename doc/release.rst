Release 1.0
===========

Release 1.0 hands off the best routed databases of both levels, from run 018. It is **not signed off**: neither level has a sign-off run that ends in SIGNOFF PASS, and the open items below stand in ``signoff/pending`` with their figures.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flow of the layout
     - commit ``291b40c`` (run 018); later commits change documents, the sign-off configuration's crossing entries and timing offset, and the own checks, but no stage input of the layout
   * - core layout
     - run 018, placement to routed and filled core (record 018)
   * - chip layout
     - the chip of commit ``291b40c`` around the core of run 018, with seal ring and fill
   * - RTL
     - frozen, with the registered bank grants of design review R20

Sign-off
--------

Both levels went through a whole ``signoff run`` into ``build/signoff/NAME`` in the session of run 018. ``make signoff`` has not been run from a clean checkout in one piece: its parts (``core-final``, ``core-fill``, the core's sign-off, ``core-abstract``, ``core-views``, ``chip-seal``, the chip's sign-off and the own checks) were run one after another on the same layout.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``leatherback_core``
     - not PASS
     - setup -0.974 ns, func hold -0.301 ns, shift hold -1.445 ns, 1,065 slew misses and the eight chain-head ports without a buffer; drc's extra rule sets, which run for hours (the release run's back end, front end and wells pass)
   * - ``leatherback_chip``
     - not PASS
     - lvs of the core item (waits for a core run whose drc passes), metal density in 19 windows over the core, and the back-end and extra decks; timing, electrical, antennas, routing, grid and IR drop pass

``signoff run --release`` was run at each level after those runs, into ``build/release/NAME``.

- ``leatherback_core``: SIGNOFF FAIL, 25 checks passed, failed ``mutants``, ``drc``, ``slack``, ``electrical`` and ``record``. Its mutant draw caught 25 of 30 (83.3%, survivor ``egress_stream.sv:124`` besides the four of the sign-off run). Its drc, without the kit's extra rules as for every release over 10,000 cells, failed only on pending rows under which nothing failed any more, which are now removed, so the back end, front end and wells pass. ``record`` failed because ``runs/signoff.csv`` still held run 012's figures, which ``signoff run --record`` then renewed. lvs, equivalence, crossings, clocks, IR drop and the gate-level bench pass.
- ``leatherback_chip``: no verdict yet when this note was written. Of its checks, timing in both modes at both corners, electrical, antennas, routing, grid, IR drop, power, crossings, equivalence and the RTL comparison passed; lvs stopped with an error on its one open item, the core, for which no core run has yet passed drc and lvs on the same GDS. Its drc, bench, coverage, mutants and gate-level bench had not reported.

After the release
-----------------

The core of run 018 was filled again with the core's own Metal2 to Metal5 fill (``flow/fill_core.py`` of commit ``7a5b776``), and the chip's GDS was merged, sealed and filled again around it. On those layouts:

- the core's drc (back end, front end and wells) and lvs (11 of 11) pass on the same GDS (``signoff run --only drc,lvs``);
- the chip's lvs passes all 24 items, the core taken from that passing run;
- the chip's density deck gives no marker (19 windows on the chip around run 017, 13 around run 018 before the fill);
- the chip's drc passes with no marker (``signoff run --only drc``, 863 rules and the density deck, 1,127 s). Sign-off keeps the core in a black box there, because the core passed drc on the same GDS. An earlier chip drc, started before that core run had ended, read the core flat and gave 1,024 ``metal1_pin_Offgrid`` markers, all on Metal1 pin boxes 1 nm off the 5 nm grid inside the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (cell ``RM_IHPSG13_1P_BLDRV``). Neither level's sign-off judges those boxes now, since each keeps the kit's SRAMs or the core in a black box, so they stand as a known fault of the kit's cell.

A drc with all six of the kit's extra rule sets passed on run 018's core before the metal fill (10,094 s). The core's configuration leaves them out since then, as a release does. Run 019, the next flow, stopped at global routing (record 019), so no newer routed database exists.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - make target
     - where
   * - assembled GDS with seal ring and fill
     - ``make chip-seal``
     - ``build/chip/results/ihp-sg13g2/leatherback_chip/base/leatherback_chip.gds``
   * - pad list by group, with ring order
     - ``make pad-list``
     - :doc:`pads`, written from the chip's database
   * - board timing sheet
     - ``make board-sheet``
     - :doc:`board_timing`, from flat timing of run 018 with both levels' extracted parasitics; every interface budget holds at both corners
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``, listed in ``build/views/views.txt``

Open items
----------

The README's open items list every miss with its cause and next step. In short, the core's timing needs register stages for the port enables (setup), a bounded clock-gate tap and an ECO stage whose route converges (hold), and a repair that sees ``test_mode``'s net (slew). The chip needs more metal over the core for density.
