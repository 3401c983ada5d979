Release 1.2
===========

Release 1.2 hands off the routed databases of run 028 at both levels (record 028). Both levels are signed off: ``make -k signoff`` ends in SIGNOFF PASS at both levels with every own check passing, and so does ``signoff run --release``. Against release 1.1 the core's metal fill now leaves every slack positive, the ``clk_half`` divider's tree is kept from repair without holding its slew, and the layout comes from one command from synthesis. The RTL is unchanged since release 1.0.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layout
     - ``make -k signoff`` at commit ``5d02512`` in a clean clone with an empty build folder and the lock folder beside it: both levels from synthesis to GDS, both sign-offs and every own check, in 139 minutes
   * - sign-off
     - ``make -k signoff`` at commit ``b187101`` in the same clone, whose only change to a file that the flow or sign-off reads is the core's figures in ``runs/signoff.csv``; every stage was kept by its stamp, and both sign-offs and every own check ran again
   * - core layout
     - run 028, from synthesis to the ECO stage (two passes), the final stage and the core's metal fill
   * - chip layout
     - the chip around the core of run 028, with seal ring and fill
   * - RTL
     - frozen, unchanged since release 1.0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make -k signoff``, commit ``5d02512``
     - ``make -k signoff``, commit ``b187101``
     - ``--release`` run
   * - ``leatherback_core``
     - SIGNOFF FAIL, 29 passed; failed ``record`` (10,062 excepted endpoints against 10,060 recorded)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``leatherback_chip``
     - SIGNOFF FAIL, 30 passed; failed ``levels`` (the core's report said FAIL)
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

Core: setup +0.389 ns and hold +0.074 ns (fast), at every corner in both modes; no slew, capacitance or fanout miss; IR drop 0.11%; drc 0, lvs 11 of 11; mutants 26 of 30 and 20 of 20 in control; coverage 99.73% of lines and 99.54% of branches. Chip: setup +3.534 ns, hold +0.603 ns (slow) and +0.758 ns (fast); IR drop 0.31%; drc 0, lvs 23 of 23.

The kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` keeps its 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (``metal1_pin_Offgrid`` when the back-end deck reads the core flat), which neither level's sign-off judges, as in releases 1.0 and 1.1.

Own checks
----------

Every own check ran inside both commands. The table gives the second command's results, which equal the first's except where named.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass, utilization 63.4% placed, chains of 1,005 and 1,006 flops
   * - ``scan-shift``
     - pass, all eight chains
   * - ``reset-x``
     - pass
   * - ``first-word``
     - pass, all twelve runs with the FIFO word check bound in
   * - ``chip-tm2``
     - pass, no TopMetal2 spacing violation
   * - ``flat-timing``
     - pass, ``func`` setup +0.193 ns slow, hold +0.052 ns fast; ``shift`` hold +0.052 ns fast
   * - ``fill-timing``
     - pass, ``func`` setup +0.073 ns at the slow corner with the core's fill; in the first command its two fast-corner sessions with fill stopped on a fault of the script's reader, mended at ``e3dbfed``
   * - ``clock-slew``
     - pass, worst 0.193 ns at the slow corner, none over 0.20 ns
   * - ``board-sheet``, ``views-table``
     - written from run 028 (:doc:`board_timing`, :doc:`views_flat`); transmit setup margin 4.02 ns and hold margin 1.50 ns at the pins
   * - ``pad-list``
     - pass, 78 pads in ring order from the chip's database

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
     - :doc:`board_timing`, from flat timing of run 028 with both levels' extracted parasitics
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``; ``make views`` was not run as one target, and its parts ran inside ``make -k signoff``

Open items
----------

The README's open items list what stays open: the placer's timing mode, the table SRAM's off-grid pin boxes and the untraced trial of a ``clk_core`` register on the radio ready input.
