Release 1.0
===========

Release 1.0 hands off the routed databases of run 026 at both levels (record 026). It is **not signed off**: neither level has a sign-off run that ends in SIGNOFF PASS, and the open items below stand in ``signoff/pending`` with their figures.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flow of the layout
     - commit ``e02fdb8``; the stages up to routing were made at commit ``38fc970`` in the same clone and kept by their stage stamps, since the commits between change only the ECO stage's files, ``flow/flow.mk`` and ``flow/stamps.py``; later commits change documents, ``runs/`` and ``signoff/pending``
   * - core layout
     - run 026, from synthesis to the ECO stage, the final stage and the core's metal fill
   * - chip layout
     - the chip around the core of run 026, with seal ring and fill
   * - RTL
     - frozen, with the registered bank grants of design review R20 and the stream reset registers of record 020

Sign-off
--------

``make -k signoff`` of run 026 ran the sign-off of each level into ``build/signoff/NAME``. Both ended in SIGNOFF FAIL on ``record`` alone, because ``runs/signoff.csv`` held run 025's figures. Each level was then signed off again on the same layout with ``--record`` into ``build/signoff-record/NAME``, with the same figures.

.. list-table::
   :header-rows: 1

   * - level
     - verdict (``--record`` run)
     - what is open
   * - ``leatherback_core``
     - SIGNOFF OPEN, 27 checks passed
     - the mutant draw (25 of 30, the five survivors change no pin), in ``signoff/pending``; timing at every corner in both modes, electrical, drc, lvs, equivalence, antennas, routing, IR drop and the gate-level bench pass
   * - ``leatherback_chip``
     - SIGNOFF OPEN, 28 checks passed
     - ``levels``, because the core's run does not pass; timing, electrical, drc, lvs, antennas, routing, the grid, IR drop, the bench, coverage, mutants and the gate-level bench pass

``signoff run --release`` then ran at each level on run 026's layouts, into ``build/release/NAME``, in the clone of run 026. That clone has no lock folder beside it, so its ``lock`` check did not apply there; it passes in this checkout (``make ci``).

- ``leatherback_core``: SIGNOFF FAIL, 28 checks passed, failed ``mutants`` (25 of 30, 83.3% against 85%). ``record`` passed against ``runs/signoff.csv``.
- ``leatherback_chip``: SIGNOFF FAIL, 29 checks passed (timing in both modes at every corner, electrical, drc of 863 rules with density and the core in a black box, lvs 23 of 23, antennas, routing, the grid, IR drop, the bench, coverage, mutants, the gate-level bench and ``record``), failed ``levels``, because the core's release run says FAIL.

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
     - :doc:`board_timing`, from flat timing of run 026 with both levels' extracted parasitics; every interface budget holds at both corners
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``, listed in ``build/views/views.txt``; collected from run 026's sign-off runs

Open items
----------

The README's open items list every miss with its cause. In short, the core's mutant draw has five survivors that change no pin, so the bar of 85% stays missed on this draw, and the chip's ``levels`` check stays open while the core's sign-off does.
