Release 1.3
===========

Release 1.3 hands off the routed databases of run 031 at both levels (record 029). Both levels are signed off: one ``make -k signoff`` from an empty build folder ends in SIGNOFF PASS at both levels with every own check passing, and so does ``signoff run --release`` at each level on that layout. Against release 1.2 the RTL carries three mends: every port presets its CRC-32 to zeros as the Proximity-1 coding sublayer does, a PLCW frame takes no page, and a transmit soft reset sends every sequence-controlled frame that it cuts back to V(A). The ECO stage also buffers the ``clk_half`` divider's output.

Source
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layout and sign-off
     - ``make -k signoff`` at commit ``8de5e2d`` in a clean clone with an empty build folder and the lock folder beside it: both levels from synthesis to GDS, both sign-offs and every own check, in 151 minutes
   * - core layout
     - run 031, from synthesis to the ECO stage (one pass and the divider step), the final stage and the core's metal fill
   * - chip layout
     - the chip around the core of run 031, with seal ring and fill
   * - RTL
     - frozen, with the three mends of record 029

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``make -k signoff``, commit ``8de5e2d``
     - ``--release`` run, same clone and layout
   * - ``leatherback_core``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``leatherback_chip``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

Core: setup +0.317 ns and hold +0.068 ns (fast), at every corner in both modes; no slew, capacitance or fanout miss; IR drop 0.15%; drc 0, lvs 11 of 11; mutants 28 of 30 and 20 of 20 in control; coverage 99.73% of lines and 99.41% of branches. Chip: setup +3.440 ns, hold +0.513 ns (slow) and +0.641 ns (fast); IR drop 0.32%; drc 0, lvs 23 of 23.

The kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist`` keeps its 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (``metal1_pin_Offgrid`` when the back-end deck reads the core flat), which neither level's sign-off judges, as in the earlier releases.

Own checks
----------

Every own check ran inside the command.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass, utilization 64.2% placed, chains of 1,017 and 1,018 flops
   * - ``scan-shift``
     - pass, all eight chains
   * - ``reset-x``
     - pass
   * - ``first-word``
     - pass, all twelve runs with the FIFO word check bound in
   * - ``chip-tm2``
     - pass, no TopMetal2 spacing violation
   * - ``flat-timing``
     - pass, ``func`` setup +0.135 ns slow, hold +0.035 ns fast; ``shift`` hold +0.035 ns fast
   * - ``fill-timing``
     - pass, ``func`` setup +0.007 ns at the slow corner with the core's fill
   * - ``clock-slew``
     - pass, worst 0.195 ns at the slow corner, none over 0.20 ns
   * - ``board-sheet``, ``views-table``
     - written from run 031 (:doc:`board_timing`, :doc:`views_flat`); transmit setup margin 3.90 ns and hold margin 1.76 ns at the pins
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
     - :doc:`board_timing`, from flat timing of run 031 with both levels' extracted parasitics
   * - hand-off views of both levels
     - ``make views`` (``make views-collect`` after the runs)
     - ``build/views``, filled by ``make views-collect`` from run 031; ``make views`` was not run as one target, and its parts ran inside ``make -k signoff``

Open items
----------

The README's open items list what stays open. The two with the least margin are the core's metal fill, which leaves 7 ps of ``func`` setup at the slow corner, and the worst clock-network pin, 5 ps under the 0.20 ns limit.
