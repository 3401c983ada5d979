Release 1.0
===========

Release 1.0 hands off the best routed databases of both levels, from run 023. It is **not signed off**: neither level has a sign-off run that ends in SIGNOFF PASS, and the open items below stand in ``signoff/pending`` with their figures.

Runs 024 and 025 came after this release (records 024 and 025). Run 024 is the first ``make -k signoff`` from a clean checkout, and run 025 adds the ECO stage's clock step on run 024's routed core. Run 025's core has no pin over its transition limit or the clock-path limit, and its sign-off leaves only the mutant bar open. Neither run has been through ``signoff run --release``, and ``build/views`` was not collected again for them, so release 1.0 stays on run 023.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flow of the layout
     - commit ``44e912c``; later commits change documents, ``signoff/pending`` and ``runs/``, and no stage input of the layout (the stage stamps match)
   * - core layout
     - run 021's synthesis, placement, tree and route (records 020 and 021), with run 023's ECO stage (record 023) and the core's metal fill
   * - chip layout
     - the chip around the core of run 023, with seal ring and fill
   * - RTL
     - frozen, with the registered bank grants of design review R20 and the stream reset registers of record 020

Sign-off
--------

The core of run 023 went through a whole ``signoff run`` into ``build/signoff/leatherback_core``, the chip of run 021 into ``build/signoff/leatherback_chip`` (record 021), and the chip of run 023 through ``signoff run --release`` only. ``build/views`` holds the views of run 023, the chip's SPEF and netlist taken from that release run. ``make signoff`` has not been run from a clean checkout in one piece: its parts (``core-final`` with the ECO stage, ``core-fill``, the core's sign-off, ``core-views``, ``chip-seal``, the chip's sign-off and the own checks) were run one after another on the same layout.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``leatherback_core`` (run 023)
     - SIGNOFF OPEN, 27 checks passed
     - one pin over its transition limit (a clock-tree repeater's input, 0.785 ns against 0.75 ns) and the mutant draw (25 of 30, the five survivors change no pin), both in ``signoff/pending``; timing at every corner in both modes, drc, lvs, equivalence, antennas, routing, IR drop and the gate-level bench pass
   * - ``leatherback_chip`` (run 021)
     - SIGNOFF OPEN after ``--record``, 29 checks passed
     - ``levels``, because the core's run does not pass; timing, electrical, drc, lvs, antennas, routing, the grid, IR drop, the bench, coverage, mutants and the gate-level bench pass

``signoff run --release`` was run at each level on run 023's layouts, into ``build/release/NAME``, from a second checkout of commit ``44e912c``'s flow, so its ``lock`` check did not apply there (it passed in the sign-off runs of run 021 from this checkout).

- ``leatherback_core``: SIGNOFF FAIL, 27 checks passed, failed ``electrical`` (the one repeater pin, 0.785 ns) and ``mutants`` (25 of 30, the survivors of the sign-off run). ``record`` passed against ``runs/signoff.csv``.
- ``leatherback_chip``: SIGNOFF FAIL, 28 checks passed (timing in both modes at every corner, electrical, drc with the kit's extra rule sets and the core in a black box, lvs 23 of 23, antennas, routing, the grid, IR drop, the bench, coverage, mutants and the gate-level bench), failed ``levels`` (the core's release run fails) and ``record``, because that checkout's ``runs/signoff.csv`` predates the chip's row.

The same runs on run 021's layouts gave SIGNOFF FAIL at the core (28 passed, failed ``mutants`` and ``electrical``) and SIGNOFF FAIL at the chip (30 passed, failed ``levels``).

The kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell ``RM_IHPSG13_1P_BLDRV``), which the back-end deck marks as ``metal1_pin_Offgrid`` when it reads the core flat. Neither level's sign-off judges those boxes, since the core keeps the kit's SRAMs in a black box and the chip keeps the core in one once the core has passed, so they stand as a known fault of the kit's cell. A drc with all six of the kit's extra rule sets passed on run 018's core (10,094 s). The core's configuration leaves them out since then, as a release does.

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
     - :doc:`board_timing`, from flat timing of run 023 with both levels' extracted parasitics; every interface budget holds at both corners
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``, listed in ``build/views/views.txt``

Open items
----------

The README's open items list every miss with its cause and next step. In short, the core needs one clock-tree repeater and the 39 clock-network pins over the clock-path limit brought under their limits, with repeaters that legalization does not move away and without the hold loss of trial 022. The mutant draw's five survivors change no pin, so the bar of 85% stays missed on this draw.
