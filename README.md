# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 028](runs/028_chip.png)

The design is signed off on run 028 (record 028), the layout of release 1.2 ([doc/release_1_2.rst](doc/release_1_2.rst)). One `make -k signoff` in a clean clone with an empty build folder, at commit `5d02512`, built both levels from synthesis to GDS and ran both sign-offs and every own check in 139 minutes. Its only failures were the core's `record` check (two more excepted endpoints than recorded) and, following from it, the chip's `levels` check; it also found a fault in `make fill-timing`'s reader at the fast corner, mended since. After the core's `--record` run (commit `b187101`), `make -k signoff` at that commit in the same clone kept every stage by its stamp and ended in SIGNOFF PASS at both levels, the core with 30 checks passed and the chip with 31, with every own check passing. `signoff run --release` ends in SIGNOFF PASS at both levels. Timing passes at every corner in both modes (core setup +0.389 ns, worst hold +0.074 ns), and every slack stays positive with the core's metal fill counted (+0.073 ns of setup). So the layout was made by one command from synthesis, and the passing sign-off by a second command on that layout; no single command has yet run from an empty build folder to SIGNOFF PASS, as the open items say.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout, from the passing `make -k signoff` of run 028 at commit `b187101`. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.389 ns (core sign-off), +0.193 ns in flat timing | 028 |
| hold | at both corners | `func` +0.074 ns fast, +0.231 ns slow; `shift` +0.074 ns fast, +0.231 ns slow (core sign-off); +0.052 ns `func` and +0.052 ns `shift` in flat timing | 028 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner; no capacitance or fanout miss; register clock pins 85 ps at typical (limit 150 ps) | 028 |
| clock-path slew | 0.20 ns (constraints) | no pin over in either mode at any corner, worst 0.193 ns at the slow corner on 14,772 clock-network pins (`make clock-slew`) | 028 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.166 to 1.258 ns (after the clock tree, placement parasitics) | 028 |
| starting utilization | 52% | 52.0% (63.4% placed and routed, fill cells not counted) | 028 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 in the requirements; the specification plans about 41,200 logic cells at four sessions, the bottom of the accepted range, from the trial synthesis | 41,198 logic cells at 4 sessions (core sign-off) | 028 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (sign-off's wire lengths; none on Metal1 or the top metals) | 028 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 19 items (12 runs, test mode included) pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 028 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.54% of branches | 028 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 26 of 30 (86.7%), 20 of 20 in control; chip's draw 28 of 30 (93.3%), 18 of 20 | 028 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.33 ns, hold margin 0.47 ns (board sheet) | 028 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.36 ns (hold, `host_ret_data`, fast) | 028 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.95 ns (hold, `rxb_data`, fast) | 028 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 4.02 ns, hold margin 1.50 ns (`txa_start`, slow; 1.92 ns in run 026, before the divider's larger lead) | 028 |
| SPI | 45% each way | smallest margin 0.66 ns (`spi_mosi` hold, fast) | 028 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through (`make scan-shift`) | 028 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 028 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 028 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.11%, chip 0.31% (sign-off `ir`) | 028 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 028 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 028 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 028, 018 |
| metal fill in timing | every slack positive with the fill (own check) | `func` setup +0.073 ns at the slow corner with fill (+0.193 ns without, same script), hold +0.051 ns fast with fill; `shift` setup +1.454 ns (`make fill-timing`) | 028 |

## Open items

- No single command has run from an empty build folder to SIGNOFF PASS. Run 028's command at `5d02512` built everything from synthesis and failed only the core's `record` (10,062 excepted endpoints against the 10,060 recorded for run 027, a count that sign-off holds exactly) and the chip's `levels`, which follows from it. Its `fill-timing` also stopped at the fast corner on a fault of its own reader, mended at `e3dbfed`. The passing command at `b187101` kept every stage by its stamp (record 028). A change that moves the excepted endpoints fails `record` until `--record` has run, so a layout change always takes two commands.
- The divider now leads the mean flop arrival by up to 1.5 ns at the tree step (1.541 ns in run 028), where 1.0 ns was aimed at before. The reason is in the physical notes (Clocks): the radio ready path into the scheduler, now timed with latency, needs it.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: sign-off's extraction does not see the core's fill. `make fill-timing` extracts it as one grounded net and times the core with it, and on run 028 every slack stays positive (setup +0.073 ns with fill). The fill costs 0.12 ns of setup there, and the ECO stage repairs setup to 0.2 ns for it. That margin is held only before the ECO's reroute: in run 028 the first pass left +0.35 ns, and the second pass, which rerouted 28 nets for one fanout miss, left +0.19 ns on the routed extraction with no setup repair after it. Coupling through a fill box to the next wire is not modelled.
- The placer's timing mode still aborts in OpenROAD's timer (`RequiredCmp::requiredsSave`), set off by a generated clock on a buffered output port (trial 027p, physical notes, Placement, with a seven-line reproduction), so placement is not timing-driven.
- A trial with a `clk_core` register on `port_ready` failed the models run's M2 stage and was not traced to its end (design review R31); the RTL is unchanged.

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
