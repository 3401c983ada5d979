Release 1.1
===========

Release 1.1 hands off the routed databases of run 027 at both levels (record 027). Both levels pass sign-off: the sign-off of each with ``--record`` and ``signoff run --release`` end in SIGNOFF PASS. One own check, ``make fill-timing``, misses by 0.020 ns and stands in ``signoff/pending``, so the design is not signed off in full. Against release 1.0 it times the paths between ``clk_core`` and ``clk_half`` as synchronous, specifies test mode and tests it in the bench, and measures the core's metal fill in timing.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flow of the layout
     - commit ``443537c`` in a clean clone with the lock folder beside it (``make -k signoff``); synthesis to routing were made at commit ``37d5fc9`` in the same clone and kept by their stage stamps, since the one commit between changes only ``flow/eco_shift.tcl``
   * - sign-off configuration
     - commit ``7d4c11c``, which removes four crossing entries of the core that no longer matched anything; ``runs/signoff.csv`` holds the figures of the ``--record`` runs
   * - core layout
     - run 027, from synthesis to the ECO stage (two passes), the final stage and the core's metal fill
   * - chip layout
     - the chip around the core of run 027, with seal ring and fill
   * - RTL
     - frozen, unchanged since release 1.0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make -k signoff`` (commit ``443537c``)
     - ``--record`` run
     - ``--release`` run
   * - ``leatherback_core``
     - SIGNOFF FAIL, 28 passed; failed ``record`` (run 026's figures) and ``crossings`` (four stale entries)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``leatherback_chip``
     - not finished: its drc was still running after 1 h 50 min when the session ended, and the command was stopped
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

Core: setup +0.234 ns and hold +0.072 ns (fast), at every corner in both modes; no slew, capacitance or fanout miss; IR drop 0.10%; drc 0, lvs 11 of 11; mutants 26 of 30 and 20 of 20 in control; coverage 99.73% of lines and 99.54% of branches. Chip: setup +3.533 ns, hold +0.617 ns (slow) and +0.767 ns (fast); IR drop 0.31%; drc 0 with 863 rules and density, lvs 23 of 23; ``levels`` passes on the core's ``--record`` run.

The kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` keeps its 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (``metal1_pin_Offgrid`` when the back-end deck reads the core flat), which neither level's sign-off judges, as in release 1.0.

Own checks
----------

The own checks ran as their own make targets on run 027's layout, because ``make -k signoff`` was stopped in the chip's sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass, chains of 1,005 and 1,006 flops
   * - ``scan-shift``
     - pass, all eight chains
   * - ``reset-x``
     - pass
   * - ``first-word``
     - pass, all twelve runs with the FIFO word check bound in (bench built as the chip's ``--release`` run built it)
   * - ``chip-tm2``
     - pass, no TopMetal2 spacing violation
   * - ``flat-timing``
     - pass, ``func`` setup +0.078 ns slow, hold +0.053 ns fast; ``shift`` hold +0.053 ns fast
   * - ``fill-timing``
     - **fail**, ``func`` setup -0.020 ns at the slow corner with the core's fill, in ``signoff/pending`` (record 027)
   * - ``clock-slew``
     - pass, worst 0.183 ns at the slow corner, none over 0.20 ns
   * - ``board-sheet``, ``views-table``
     - written from run 027 (:doc:`board_timing`, :doc:`views_flat`)
   * - ``pad-list``
     - pass, 78 pads in ring order from the chip's database

So the design is not signed off in full: both levels pass sign-off, and one of the project's own checks, the fill's cost in timing, misses by 0.020 ns.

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
     - :doc:`board_timing`, from flat timing of run 027 with both levels' extracted parasitics
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``; ``make views`` was not run as one target, and its parts ran inside ``make -k signoff``

Open items
----------

The README's open items list what stays open: the fill's setup miss, the runs that did not finish in one command, the tree step's ``dont_touch`` order and the placer's timing mode.
