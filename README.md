# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 026](runs/026_chip.png)

The design is **not signed off**. Run 026 (record 026) is a `make -k signoff` from a clean checkout: it built both levels from the RTL to GDS, signed off each and ran the project's own checks, in about 154 minutes. The core's sign-off of run 026 ends in SIGNOFF OPEN with 27 checks passed: timing passes at every corner in both modes (setup +0.426 ns, worst hold +0.079 ns), and slew, capacitance and fanout, routing, antennas, drc, lvs, equivalence, IR drop and the gate-level bench pass. Only its mutant bar is missed (25 of 30, where the five survivors change no pin), so the chip's check of the levels below it stays open. Every miss stands in [signoff/pending](signoff/pending) with its figure. Release 1.0 ([doc/release.rst](doc/release.rst)) hands off the databases of run 026.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics. Run 026 was built in a clean clone: `make core-route` at commit `38fc970`, then `make -k signoff` at commit `e02fdb8`, whose changes since `38fc970` touch only the ECO stage's files, so the stages up to routing were kept by their stamps (record 026).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.426 ns (core sign-off), +0.242 ns in flat timing | 026 |
| hold | at both corners | `func` +0.079 ns fast, +0.269 ns slow; `shift` +0.079 ns fast, +0.269 ns slow (core sign-off); +0.046 ns `func` and +0.042 ns `shift` in flat timing | 026 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner; no capacitance or fanout miss; register clock pins 104 ps at typical (limit 150 ps) | 026 |
| clock-path slew | 0.20 ns (constraints) | no pin over in either mode at any corner, worst 0.173 ns at the slow corner on 14,768 clock-network pins (`make clock-slew`; 5 over in run 024, 39 in run 021) | 026 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.172 to 1.272 ns (after the clock tree, placement parasitics) | 026 |
| starting utilization | 52% | 52.0% (63.4% placed and routed, fill cells not counted) | 026 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 | 41,198 logic cells at 4 sessions (core sign-off) | 026 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (sign-off's wire lengths; none on Metal1 or the top metals) | 026 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 18 items pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 026 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.39% of branches | 026 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 25 of 30 (83.3%), 20 of 20 in control; chip's draw passes | 026 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.35 ns, hold margin 0.48 ns (board sheet) | 026 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.35 ns (hold, `host_ret_start`, fast) | 026 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.95 ns (hold, `rxb_data`, fast) | 026 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 3.78 ns, hold margin 1.92 ns | 026 |
| SPI | 45% each way | smallest margin 0.67 ns (`spi_mosi` and `spi_cs_n` hold, fast) | 026 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through (`make scan-shift`) | 026 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 026 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 026 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.09%, chip 0.31% (sign-off `ir`) | 026 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 026 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 026 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 026, 018 |

## Open items

- The repair at global routing and the hold repairs after the tree can put a delay cell on the `clk_half` divider's tree, as in run 026's global routing. The ECO stage removes it and puts the delay on the scan branch (record 026), so the final layout has none, but the stages before the ECO time with it.
- At the tree step the `clk_half` divider led the mean flop arrival by 1.101 ns, over the 1.0 ns aimed at (`FLW-0749`, record 026). Sign-off lists the divider as a register clocked apart, and its port skew passes on every clock (worst 0.64 ns on `scan_clk` against 1.5 ns).
- Mutants: the core's draw catches 25 of 30. The five survivors change no pin while `test_mode` is low or are equivalent (verification note), so the bench cannot catch them on this draw, and the bar of 85% is missed.
- The chip's `levels` check stays open while the core's sign-off does.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: extraction does not see the core's fill, so sign-off's timing leaves out the coupling that it adds.
- The placer's timing mode aborts in the timer (record 016), so placement is not timing-driven.
- Release 1.0 stands on run 026, and `signoff run --release` fails at both levels on the open items above (release note). Run 026's routing was made at the commit before the ECO stage's last changes and kept by its stage stamps, so no single commit has run `make signoff` from synthesis to the own checks in one command.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which this repository needs and does not contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): bench of both levels, coverage and mutants under sign-off, the core through placement, the floorplan and scan check, `--early` on both levels, the four-state reset simulation |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level, then the project's own checks (hours; `make -k signoff` reports every failure) |
| `make bench` | the chip testbench under sign-off |
| `make model` | both Murphi models (about 2.5 minutes, outside CI) |
| `make core-place`, `core-cts`, `core-route`, `core-final` | the core's flow up to each stage |
| `make core-eco` | the ECO stage on the routed core (`flow/eco_extract.tcl`, `flow/eco_shift.tcl` with `flow/divider_tree.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`); a second pass follows when the routed extraction still shows a miss, and `core-final` runs the stage first |
| `make chip-seal` | the chip's layout with seal ring and fill |
| `make views` | every hand-off view of both levels in `build/views`, after both levels' sign-off (hours); `make views-collect` only copies the last runs' files |
| `make scan-shift`, `reset-x`, `first-word`, `check-floorplan-final`, `chip-tm2`, `flat-timing`, `clock-slew`, `board-sheet`, `views-table`, `pad-list` | the project's own checks and the generated tables of the board sheet and the integration notes, each also run by `make signoff` |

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
