# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![Placed core](runs/010_placement_wide_spine.png)

The design is **not signed off**. The first full pass is under way: the core is placed and has its clock trees, its first detailed routing stopped short of a routed database, and the chip's pad ring, rings, straps, routing, seal ring and fill are built and checked against a draft abstract of the core. Neither level has had a whole `signoff run` yet, so [signoff/pending](signoff/pending) is empty and the misses found so far are listed below with their figures.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | after the clock tree's repair on placement parasitics: WNS -0.003 ns; sign-off figures pending | 010 |
| hold | at both corners | met with 50 ps margin after the tree's repair (flow); sign-off figures pending | 010 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.09 to 1.28 ns (run 007 placement) | 007 |
| starting utilization | 52% | 52.0% (58.5% placed) | 010 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 | 41,236 logic cells at 4 sessions | 001 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | 010 |
| throughput | `rate_pct` 100 at every port | 100; all eleven bench runs pass | CI |
| coverage | 90% of lines and branches | 99.73% of lines, 99.23% of branches | CI |
| mutants | 85% of 30, 70% of 20 in control | 90% and 90% | CI |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through after the clock tree (`make scan-shift`) | 011 |
| reset | no control output unknown after reset | passes (`make reset-x`, RTL in Icarus) | CI |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the chip GDS (`make chip-tm2`) | 011 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 011 |
| host, receive, SPI budgets | 13.0/2.0, 9.0/1.0, 45% | at the chip's pins with draft core views: met but `spi_mosi` hold (-0.041 ns, fast) | 011 |
| transmit budget | 7.5 ns against the forwarded clock | not timed at the chip: the core's view has no arcs for the transmit data (record 011); flat timing waits for the routed core | 011 |
| DRC, LVS, antennas, IR drop | clean, 3% (chip 1.0%, core 2.0%) | not run on the routed core yet; the chip's own wiring passes routing and antenna checks | 011 |

## Open items

- Detailed routing of the core (run 010) went from 45,491 violations after the first iteration to 26,771, 24,096, 6,645 and 5,286 after the fifth, with most of them shorts and spacing on Metal2, where the global router was given a reserve of only 0.15. Each iteration took 12 to 20 minutes, and the run was in its sixth when this pass closed, without a routed database. The next pass starts again from global routing and weighs the Metal2 reserve against the overflow.
- The core's GDS, the whole sign-off of both levels, the chip's assembly with the routed core, the timing views and the own checks on the final layout (scan shift on the final netlist, final utilization, TopMetal2 spacing and pad list on the assembled chip, flat timing and the board timing sheet) follow from the routed database. `doc/board_timing.rst` is not written yet, since flat timing needs both levels' extracted parasitics.
- The tree builder clones the `clk_half` gate and its test mux for the two transmit ports, which sit 1.8 mm apart (OpenROAD offers no switch against it). In run 010 the clone's branch reached its 133 flops about 2.4 ns after `clk_core` (placement parasitics), because the divider fed the clone through a data buffer. `flow/clock_taps.tcl` now treats every copy of the gate as a clock load, but on the same database that still leaves `clk_half` 1.46 ns after `clk_core` on average (transmit A at 4.75 ns, B at 3.84 ns, `clk_core` at 2.84 ns), and moving the clone's branch back under the original mux made transmit A later still (5.17 ns). The divider, gate and mux in `u_clocks` feed a tree across the whole core, which sets this latency. A divider, gate and test mux beside each transmit port, as the architecture already places each forwarded-clock divider, would give each port a local tree; that is an RTL change for the next pass, with this report as its reason.
- Global routing leaves 63 overflows to detailed routing, and timing repair at global routing is skipped (run 010), so the last repairs fall to an ECO on the routed database, which is not written yet.
- R18 of the design review: the banks' DOUT registers are not placed beside their pins by script.
- Chip timing with the draft core views (record 011): `irq` misses its 8.333 ns bound by 0.280 ns at the slow corner, `spi_mosi` hold by 0.041 ns at the fast corner, `scan_en` hold in `shift` by 0.347 ns, and in `shift` the forwarded clock outputs miss the tester's 20 ns budget by 7.5 ns because they launch on the falling edge. The core's timing view gives the transmit data no arcs, since their launch clock is generated inside the core.
- The clock-path slew script of the requirements applies where the SDC limits clock-path slew. Our SDC limits every transition to 0.75 ns with no separate clock-path limit, so the script is not written, and sign-off's electrical check holds clock pins to the same 0.75 ns.
- Two mutants survive because the interface note gives no latency for them, and four bench checks were narrowed to what the note binds (verification note).

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which this repository needs and does not contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): bench of both levels, coverage and mutants under sign-off, the core through placement, the floorplan and scan check, `--early` on both levels, the four-state reset simulation |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level, then the project's own checks (hours; `make -k signoff` reports every failure) |
| `make bench` | the chip testbench under sign-off |
| `make model` | both Murphi models (about 2.5 minutes, outside CI) |
| `make core-place`, `core-cts`, `core-route`, `core-final` | the core's flow up to each stage |
| `make chip-seal` | the chip's layout with seal ring and fill |
| `make scan-shift`, `reset-x`, `check-floorplan-final`, `chip-tm2`, `flat-timing`, `board-sheet`, `pad-list` | the project's own checks, each also run by `make signoff` |

`build/` holds every result and may be a link to a cache folder. A stage of the core's flow is kept when the content of its inputs is unchanged (`flow/stamps.py`), so a new checkout does not rebuild it.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lb_pkg.sv` holds the sizes |
| `tb/` | chip testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the Tcl of floorplan, pins, pad ring, power grid, scan, clock taps, routing, fill and views |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift and reset simulations, flat timing, board sheet, pad list, TopMetal2 spacing |
| `signoff/` | sign-off configuration of both levels, with the specification's locked limits, and the pending list |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
| `tests/cases/` | the model counterexample traces and the TopMetal2 spacing test input |
