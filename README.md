# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 030](runs/030_chip.png)

The design is signed off on run 031 (record 029), one `make -k signoff` in a clean clone with an empty build folder at commit `8de5e2d`. It built both levels from synthesis to GDS, ran both sign-offs and every own check in 151 minutes, and ended in SIGNOFF PASS at both levels, the core with 30 checks passed and the chip with 31, with every own check passing. Timing passes at every corner in both modes (core setup +0.317 ns, worst hold +0.068 ns), and every slack stays positive with the core's metal fill counted (+0.007 ns of setup). The layout is that of the RTL after three mends (CRC-32 preset, PLCW frames without pages, resend of frames cut by a transmit reset). Run 029 first laid it out and failed only `record`, the chip's `levels`, which follows from it, and `make clock-slew` on the `clk_half` divider's output net. Run 030 added the ECO stage's divider step on that layout, and run 031 repeated the whole layout with the same files and figures as run 030. `signoff run --release` also ends in SIGNOFF PASS at both levels on run 031, which is release 1.3 ([doc/release_1_3.rst](doc/release_1_3.rst)).

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). Three faults seen at the pins were then mended in one change (record 029): every port presets its CRC-32 to zeros as the Proximity-1 coding sublayer does, a PLCW frame takes no page, and each transmit stream lists its frames until their last nibble has left, so that a soft reset sends every cut sequence-controlled frame back to V(A), once per session. The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout, from the passing `make -k signoff` of run 031 at commit `8de5e2d`, whose figures equal run 030's. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.317 ns (core sign-off), +0.135 ns in flat timing | 030 |
| hold | at both corners | `func` +0.068 ns fast, +0.185 ns slow; `shift` +0.068 ns fast, +0.185 ns slow (core sign-off); +0.035 ns `func` and +0.035 ns `shift` in flat timing | 030 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner; no capacitance or fanout miss; register clock pins 75 ps at typical (limit 150 ps) | 030 |
| clock-path slew | 0.20 ns (constraints) | no pin over in either mode at any corner, worst 0.195 ns at the slow corner on 15,161 clock-network pins (`make clock-slew`) | 030 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 0.906 to 1.296 ns (after the clock tree, placement parasitics) | 029 |
| starting utilization | 52% | 52.2% (64.2% placed and routed, fill cells not counted) | 029 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 in the requirements; the specification plans about 41,200 logic cells at four sessions, the bottom of the accepted range, from the trial synthesis | 41,795 logic cells at 4 sessions (core sign-off) | 030 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (sign-off's wire lengths; none on Metal1 or the top metals) | 030 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 19 items (12 runs, test mode included) pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 030 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.41% of branches | 030 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 28 of 30 (93.3%), 20 of 20 in control; chip's draw 28 of 30 (93.3%), 18 of 20 | 030 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.49 ns, hold margin 0.37 ns (`host_ret_ready`, slow; board sheet) | 030 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.40 ns (hold, `host_ret_start`, fast) | 030 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.84 ns (hold, `rxb_valid`, slow) | 030 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 3.90 ns (`txb_data`, slow), hold margin 1.76 ns (`txa_valid`, slow) | 030 |
| SPI | 45% each way | smallest margin 0.56 ns (`spi_cs_n` hold, fast) | 030 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,017 to 1,018 flops each, all shift through (`make scan-shift`) | 030 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 030 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 030 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.15%, chip 0.32% (sign-off `ir`) | 030 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 030 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 030 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 030, 018 |
| metal fill in timing | every slack positive with the fill (own check) | `func` setup +0.007 ns at the slow corner with fill (+0.135 ns without, same script), hold +0.032 ns fast with fill; `shift` setup +1.436 ns (`make fill-timing`) | 030 |

## Open items

- A change that moves the excepted endpoints fails `record` until `--record` has run, so a layout change that moves them takes two commands, as run 029 did (record 029).
- The divider leads the mean flop arrival by up to 1.5 ns at the tree step (1.477 ns in run 029), where 1.0 ns was aimed at before. The reason is in the physical notes (Clocks): the radio ready path into the scheduler, timed with latency, needs it.
- The worst clock-network pin is a tree buffer's input at 0.195 ns at the slow corner (run 030), 5 ps under the 0.20 ns limit.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: sign-off's extraction does not see the core's fill. `make fill-timing` extracts it as one grounded net and times the core with it, and on run 030 every slack stays positive, but `func` setup keeps only +0.007 ns at the slow corner with fill. The fill costs the worst path 0.128 ns there, and the ECO stage repairs setup to 0.2 ns for it. That margin is held only before the ECO's reroute, which left +0.14 ns on the routed extraction in run 029 with no setup repair after it. Coupling through a fill box to the next wire is not modelled.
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
| `make scan-shift`, `reset-x`, `first-word`, `check-floorplan-final`, `chip-tm2`, `flat-timing`, `fill-timing`, `clock-slew`, `board-sheet`, `views-table`, `pad-list` | the project's own checks and the generated tables of the board sheet and the integration notes, each also run by `make signoff` |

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
