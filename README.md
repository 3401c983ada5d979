# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 027](runs/027_chip.png)

Both levels pass sign-off on run 027 (record 027), the layout of release 1.1 ([doc/release_1_1.rst](doc/release_1_1.rst)), but the design is **not signed off in full**: the project's own `make fill-timing` misses by 0.020 ns of setup once the core's metal fill is counted, and stands in [signoff/pending](signoff/pending). Run 027's sign-offs with `--record` end in SIGNOFF PASS, the core with 29 checks passed and the chip with 30, and `signoff run --release` ends in SIGNOFF PASS at both levels (core 30 passed, chip 31). Timing passes at every corner in both modes (core setup +0.234 ns, worst hold +0.072 ns), and the core's mutant draw catches 26 of 30 with the bench's test mode run. The layout was made in a clean clone by `make -k signoff` at commit `37d5fc9`, which stopped in the ECO stage, and again at `443537c`, which changed only the ECO stage and kept the stages up to routing by their stamps. In that second command the core's sign-off ended in SIGNOFF FAIL on `record` (the figures of run 026) and on four crossing entries that no longer matched anything, which commit `7d4c11c` removed, and the chip's sign-off was still in its drc when the session ended, so the command did not finish and its own checks were run as their own targets on the same layout. So no single command has run the whole flow from synthesis to SIGNOFF PASS; the open items say so.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20), and each stream's soft reset level has a register of its own, for run 018's setup report (design review R29 and R30, record 020). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout, from the `--record` runs of run 027. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup +0.234 ns (core sign-off), +0.078 ns in flat timing; the radio ready path into the scheduler, now timed with clock latency, +0.98 ns | 027 |
| hold | at both corners | `func` +0.072 ns fast, +0.226 ns slow; `shift` +0.072 ns fast, +0.226 ns slow (core sign-off); +0.053 ns `func` and +0.053 ns `shift` in flat timing | 027 |
| slew | 0.75 ns, and each pin's own limit | no pin over at any corner; no capacitance or fanout miss; register clock pins 94 ps at typical (limit 150 ps) | 027 |
| clock-path slew | 0.20 ns (constraints) | no pin over in either mode at any corner, worst 0.183 ns at the slow corner on 14,772 clock-network pins (`make clock-slew`) | 027 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.166 to 1.258 ns (after the clock tree, placement parasitics) | 027 |
| starting utilization | 52% | 52.0% (63.5% placed and routed, fill cells not counted) | 027 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 in the requirements; the specification plans about 41,200 logic cells at four sessions, the bottom of the accepted range, from the trial synthesis | 41,198 logic cells at 4 sessions (core sign-off) | 027 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (sign-off's wire lengths; none on Metal1 or the top metals) | 027 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 19 items (12 runs, test mode included) pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 027 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.54% of branches | 027 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 26 of 30 (86.7%), 20 of 20 in control; chip's draw 28 of 30 (93.3%), 18 of 20 | 027 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.36 ns, hold margin 0.49 ns (board sheet) | 027 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.36 ns (hold, `host_ret_data`, fast) | 027 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.95 ns (hold, `rxb_data`, fast) | 027 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 4.01 ns, hold margin 1.59 ns (`txa_start`, slow; 1.92 ns in run 026, before the divider's larger lead) | 027 |
| SPI | 45% each way | smallest margin 0.67 ns (`spi_mosi` hold, fast) | 027 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through (`make scan-shift`) | 027 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 027 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 027 |
| IR drop | 3% (chip 1.0%, core 2.0%) | core 0.10%, chip 0.31% (sign-off `ir`) | 027 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 027 |
| LVS | clean | core passes (11 of 11), chip passes (23 of 23) | 027 |
| DRC | clean | core and chip pass with both metal fills (the chip with the core in a black box after its own pass); a drc with all of the kit's extra rule sets passed on run 018's core (2 h 48 min), and the configuration leaves them out since, as a release does | 027, 018 |
| metal fill in timing | every slack positive with the fill (own check) | **missed**: `func` setup -0.020 ns at the slow corner with fill (+0.078 ns without, same script), hold +0.052 ns fast with fill; `shift` setup +1.567 ns (`make fill-timing`) | 027 |

## Open items

- No single command has run `make signoff` from synthesis to SIGNOFF PASS. Run 027's first command at `37d5fc9` stopped in the ECO stage (record 027), and the second, at `443537c`, kept synthesis to routing by their stage stamps. In it the core's sign-off ended in SIGNOFF FAIL on `record`, since `runs/signoff.csv` held run 026's figures and a changed set of exceptions always moves them, and on four stale crossing entries. The chip's sign-off in that command had not finished its drc after 1 h 50 min when the session ended, so the command was stopped and the own checks were run as their own targets on the same layout (record 027). The `--record` and `--release` runs on the same layout, after the crossing entries went, pass at both levels.
- The tree step sets `dont_touch` on the `clk_half` divider's tree before its own `repair_design`, so the divider's output reaches the ECO stage with 1.09 ns of slew at the slow corner, and the ECO's slew repair mends it. Moving the flags after that repair in `flow/post_cts.tcl` was not run. Up to routing no repair put a delay cell on the tree (`FLW-0773`).
- The divider now leads the mean flop arrival by up to 1.5 ns at the tree step (1.541 ns in run 027), where 1.0 ns was aimed at before. The reason is in the physical notes (Clocks): the radio ready path into the scheduler, now timed with latency, needs it.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: sign-off's extraction does not see the core's fill. `make fill-timing` extracts it as one grounded net and times the core with it. On run 027 it reads -0.020 ns of `func` setup at the slow corner with fill, on the path from `u_egress_host.link_rd_req` to the link table's `mem_addr[7]` (the same path is +0.078 ns without fill on that script and +0.234 ns at sign-off, whose count of the clock paths the script does not repeat). It was not repaired, since an ECO round on run 027 did not fit before the hand-off; it stands in `signoff/pending`. Coupling through a fill box to the next wire is not modelled.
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
