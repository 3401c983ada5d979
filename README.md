# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 032](runs/032_chip.png)

The current layout is run 032 (record 032), which adds antenna diodes beside the SRAMs' inputs and rebuilds the forwarded clocks' paths to their ports. It is not signed off in full. Both levels pass sign-off on it (SIGNOFF PASS, the core with 29 checks passed and the chip with 30), in runs with `--record`, because the layout change moved figures that `record` holds (the core's count of excepted endpoints and the chip's power). Two own checks miss by small amounts (Known issues): `make clock-slew` reads one clock-network pin at 0.2032 ns at the slow corner against the 0.20 ns limit, and `make antenna-gds` reads one cell input at a ratio of 200.2 against 200. Every SRAM input and every forwarded clock port now meets the kit's antenna rules and the clock-path limit. Every other own check passes. Timing passes at every corner in both modes (core setup +0.392 ns, worst hold +0.051 ns), and every slack stays positive with the core's metal fill counted (+0.098 ns of setup). Run 031 (record 029) was the last layout signed off in full, from one `make -k signoff` at commit `8de5e2d`, and release 1.3 ([doc/release_1_3.rst](doc/release_1_3.rst)) stands on it. The kit's antenna rules with the SRAMs' own wiring counted, and the slew at the forwarded clock ports, were not met there (record 032).

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). Three faults seen at the pins were then mended in one change (record 029): every port presets its CRC-32 to zeros as the Proximity-1 coding sublayer does, a PLCW frame takes no page, and each transmit stream lists its frames until their last nibble has left, so that a soft reset sends every cut sequence-controlled frame back to V(A), once per session. The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout of run 032. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.392 ns (core sign-off), +0.226 ns in flat timing | 032 |
| hold | at both corners | `func` +0.062 ns fast, +0.202 ns slow; `shift` +0.051 ns fast, +0.202 ns slow (core sign-off); +0.032 ns `func` and +0.012 ns `shift` in flat timing | 032 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner; no capacitance or fanout miss; register clock pins 75 ps at typical (limit 150 ps) | 032 |
| clock-path slew | 0.20 ns (constraints) | one pin over in both modes at the slow corner, 0.2032 ns at `eco_clock_1_118297/A`, of 15,194 clock-network pins with the clock ports and the forwarded clocks' paths (`make clock-slew`); forwarded clock ports 0.097 ns | 032 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 0.907 to 1.277 ns (after the clock tree, placement parasitics) | 032 |
| starting utilization | 52% | 52.2% (64.2% placed and routed, fill cells not counted) | 032 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 in the requirements; the specification plans about 41,200 logic cells at four sessions, the bottom of the accepted range, from the trial synthesis | 41,795 logic cells at 4 sessions (run 030); the 828 SRAM diodes of run 032 come on top | 030, 032 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (sign-off's wire lengths; none on Metal1 or the top metals) | 032 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 19 items (12 runs, test mode included) pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 032 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.41% of branches | 032 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 28 of 30 (93.3%), 20 of 20 in control; chip's draw 28 of 30 (93.3%), 18 of 20 | 032 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.49 ns, hold margin 0.36 ns (`host_ret_ready`, slow; board sheet) | 032 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.41 ns (hold, `host_ret_start`, fast) | 032 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.85 ns (hold, `rxb_valid`, slow) | 032 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 4.05 ns (`txb_data`, slow), hold margin 1.60 ns (`txa_valid`, slow) | 032 |
| SPI | 45% each way | smallest margin 0.58 ns (`spi_cs_n` hold, fast) | 032 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,017 to 1,018 flops each, all shift through (`make scan-shift`) | 032 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 032 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 032 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.10%, chip 0.32% (sign-off `ir`) | 032 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off); the kit's antenna deck on the filled core GDS with the SRAMs' wiring, a driver or diode counted from the layer that joins it: 2 gates of one cell input at 200.2 against 200, none at an SRAM (`make antenna-gds`) | 032 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 032 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 032, 018 |
| metal fill in timing | every slack positive with the fill (own check) | `func` setup +0.098 ns at the slow corner with fill (+0.392 ns in sign-off), hold +0.023 ns fast with fill; `shift` setup +1.230 ns (`make fill-timing`) | 032 |

## Known issues

- leatherback_core:electrical:slew/func/slow_1p08V_125C and leatherback_core:electrical:slew/shift/slow_1p08V_125C: 1 pin over; worst `eco_clock_1_118297/A` 0.2032 ns (at most 0.2, `make clock-slew`, run 032). The forwarded clock ports read 0.097 ns. At the typical corner no pin is over (worst 0.154 ns).
- leatherback_core antenna, the kit's rules on the filled GDS with a driver or diode counted only from the layer that joins it: 2 gates over, ratio 200.2 on Metal4 against 200, both on one input of `_80224_` (`sg13g2_o21ai_1`, at 726.3, 599.2 um), whose net's driver joins above Metal4 (`make antenna-gds`, run 032). No SRAM input and no register behind an SRAM output is over; on run 031's layout bank 2's `B_ADDR[4]` read 271 and `B_ADDR[5]` 250.
- The clock-path miss above is on the first buffer of a path that the ECO stage's clock step led round the macros, 884 um from its driver on `clknet_1_1_0_clk`. No step after the ECO's reroute reads clock-path slew. The antenna miss is on an ordinary cell, where sign-off's antenna check, which counts a driver on any layer, passes. Both stand in `signoff/pending` under their own checks' names.
- A change that moves the excepted endpoints or the chip's power beyond their tolerance fails `record` until `--record` has run, so a layout change takes two commands, as runs 029 and 032 did (records 029 and 032). After run 032's `--record` runs, `make -k signoff` was not run again as one command.
- The divider leads the mean flop arrival by up to 1.5 ns at the tree step (1.458 ns in run 032), where 1.0 ns was aimed at before. The reason is in the physical notes (Clocks): the radio ready path into the scheduler, timed with latency, needs it.
- `make antenna-gds` reads the core alone. The kit's antenna deck with the same change was not run on the assembled chip's GDS.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: sign-off's extraction does not see the core's fill. `make fill-timing` extracts it as one grounded net and times the core with it, and on run 032 every slack stays positive (`func` setup +0.098 ns at the slow corner with fill, +0.023 ns of hold at the fast corner). The ECO stage repairs setup to 0.2 ns for the fill, but that margin is held only before its reroute, with no setup repair after it. Coupling through a fill box to the next wire is not modelled.
- The placer's timing mode still aborts in OpenROAD's timer (`RequiredCmp::requiredsSave`), set off by a generated clock on a buffered output port (trial 027p, physical notes, Placement, with a seven-line reproduction), so placement is not timing-driven.
- A trial with a `clk_core` register on `port_ready` failed the models run's M2 stage and was not traced to its end (design review R31); the RTL has no such register.
- The Murphi models were not run again after the RTL mends (record 029): they hold no CRC, page or port list.

## Use

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which this repository needs and does not contain), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): bench of both levels, coverage and mutants under sign-off, the core through placement, the floorplan and scan check, `--early` on both levels, the four-state reset simulation |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level, then the project's own checks (hours; `make -k signoff` reports every failure) |
| `make bench` | the chip testbench under sign-off |
| `make model` | both Murphi models (about 2.5 minutes, outside CI) |
| `make core-place`, `core-cts`, `core-route`, `core-final` | the core's flow up to each stage |
| `make core-eco` | the ECO stage on the routed core (`flow/eco_extract.tcl`, `flow/eco_shift.tcl` with `flow/divider_tree.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`); a second pass follows when the routed extraction still shows a miss, then the divider's output buffer (`flow/eco_divider.tcl`); `core-final` runs the stage first |
| `make chip-seal` | the chip's layout with seal ring and fill |
| `make views` | every hand-off view of both levels in `build/views`, after both levels' sign-off (hours); `make views-collect` only copies the last runs' files |
| `make scan-shift`, `reset-x`, `first-word`, `check-floorplan-final`, `antenna-gds`, `chip-tm2`, `flat-timing`, `fill-timing`, `clock-slew`, `board-sheet`, `views-table`, `pad-list` | the project's own checks and the generated tables of the board sheet and the integration notes, each also run by `make signoff` |

`build/` holds every result and may be a link to a cache folder. A stage of the core's flow is kept when the content of its inputs is unchanged (`flow/stamps.py`), so a new checkout does not rebuild it.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lb_pkg.sv` holds the sizes |
| `tb/` | chip testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the Tcl of floorplan, pins, pad ring, power grid, scan, clock taps, routing, fill and views |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift and reset simulations, antennas on the core's GDS, clock-path slew, fill timing, flat timing, board sheet, pad list, TopMetal2 spacing |
| `signoff/` | sign-off configuration of both levels, with the specification's locked limits, and the pending list |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table and records |
| `tests/cases/` | the model counterexample traces and the generators of the TopMetal2 spacing and antenna test inputs |
