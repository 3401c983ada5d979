# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 025](runs/025_chip.png)

The design is **not signed off**. Run 024 (record 024) is the first `make -k signoff` from a clean checkout: it built both levels from the RTL to GDS, signed off each and ran the project's own checks in one command, in 149 minutes. Run 025 (record 025) repeats the ECO stage on run 024's routed core with a clock step that clears the last clock-path slew misses, and the later stages on the result. The core's sign-off of run 025 ends in SIGNOFF OPEN with 27 checks passed: timing passes at every corner in both modes (setup +0.412 ns, worst hold +0.069 ns), and slew, capacitance and fanout, routing, antennas, drc, lvs, equivalence, IR drop and the gate-level bench pass. Only its mutant bar is missed (25 of 30, where the five survivors change no pin), so the chip's check of the levels below it stays open. Every miss stands in [signoff/pending](signoff/pending) with its figure. Release 1.0 ([doc/release.rst](doc/release.rst)) hands off the databases of run 023; runs 024 and 025 are newer and have had no release run.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics. Run 024 was built by `make -k signoff` from a clean checkout of commit `1665ac7`. Run 025 took run 024's routed core through the ECO stage of commit `06331dd` and the stages after it, one target at a time, with `make clock-slew` of commit `266c595`. The stages before the ECO are run 024's. Of their files only `flow/clock_paths.tcl` has changed since, in a way that we read to leave the tree step's result as it was (record 025), but `make signoff` has not been run whole on these commits.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.412 ns (core sign-off), +0.185 ns in flat timing | 025 |
| hold | at both corners | `func` +0.069 ns fast, +0.237 ns slow; `shift` +0.069 ns fast, +0.237 ns slow (core sign-off); +0.049 ns `func` and +0.047 ns `shift` in flat timing | 025 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner (1 in run 023); no capacitance or fanout miss; register clock pins 80 ps at typical | 025 |
| clock-path slew | 0.20 ns (constraints) | no pin over in either mode at any corner, worst 0.171 ns at the slow corner on 14,853 clock-network pins (`make clock-slew`; 5 over in run 024, 39 in run 021) | 025 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.159 to 1.254 ns (after the clock tree, placement parasitics) | 024 |
| starting utilization | 52% | 52.0% (63.5% placed and routed, fill cells not counted) | 025 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 | 41,198 logic cells at 4 sessions (core sign-off) | 025 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (`make check-floorplan-final`) | 025 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 18 items pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 025 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.39% of branches | 025 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 25 of 30 (83.3%), 20 of 20 in control; chip's draw passes | 025 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.37 ns, hold margin 0.47 ns (board sheet) | 025 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.36 ns (hold, `host_ret_start`, fast) | 025 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.95 ns (hold, `rxb_data`, fast) | 025 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 3.01 ns, hold margin 2.56 ns | 025 |
| SPI | 45% each way | smallest margin 0.64 ns (`spi_mosi` hold, fast) | 025 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through (`make scan-shift`) | 025 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 025 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 025 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.09%, chip 0.31% (sign-off `ir`) | 025 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 025 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 025 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 025, 018 |

## Open items

- A delay cell stands in the clock path of `clk_half`: the ECO stage's shift-mode hold repair of run 025 put it on the divider's output, ahead of the whole tree, where it belonged on the scan path's branch alone (record 025). Sign-off's timing passes with it.
- Mutants: the core's draw catches 25 of 30. The five survivors change no pin while `test_mode` is low or are equivalent (verification note), so the bench cannot catch them on this draw, and the bar of 85% is missed.
- The chip's `levels` check stays open while the core's sign-off does.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: extraction does not see the core's fill, so sign-off's timing leaves out the coupling that it adds.
- The placer's timing mode aborts in the timer (record 016), so placement is not timing-driven.
- Release 1.0 was made on run 023 and has not been repeated on runs 024 and 025. `make signoff` has run whole once (run 024), before the ECO stage's clock step.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which this repository needs and does not contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): bench of both levels, coverage and mutants under sign-off, the core through placement, the floorplan and scan check, `--early` on both levels, the four-state reset simulation |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level, then the project's own checks (hours; `make -k signoff` reports every failure) |
| `make bench` | the chip testbench under sign-off |
| `make model` | both Murphi models (about 2.5 minutes, outside CI) |
| `make core-place`, `core-cts`, `core-route`, `core-final` | the core's flow up to each stage |
| `make core-eco` | the ECO stage on the routed core (`flow/eco_extract.tcl`, `flow/eco_shift.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`), which `core-final` runs first |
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
