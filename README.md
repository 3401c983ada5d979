# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 018](runs/018_chip.png)

The design is **not signed off**. Run 018 (record 018) takes the current RTL from placement to a routed and filled core, and the chip around it, through both levels' sign-off. The core routes in one hour with no global-route overflow and no detailed-routing or antenna violation, and passes lvs, equivalence, crossings, the gate-level bench and its mutant draw. With the core's own metal fill (flow of commit `7a5b776`), the core's drc and lvs pass on one GDS, and the chip's lvs passes all 24 items and its density deck gives no marker. The chip meets every interface budget of the specification in flat timing of both levels' netlists and parasitics. The core still misses setup by 0.97 ns, func hold by 0.30 ns, shift hold by 1.45 ns and the 0.75 ns slew limit on 1,065 pins. Run 019 (record 019) fitted the flow's wire estimates to sign-off's extraction and found the cause of most of the setup gap: the clock tree's trunk and the wires between the core's two halves are routed round the central macro block. It stopped at global routing. Every miss stands in [signoff/pending](signoff/pending) with its figure. Release 1.0 ([doc/release.rst](doc/release.rst)) hands off the databases of run 018 as they stand.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics. Run 018 was built with the flow of commit `291b40c`. The sign-off configuration's crossing entries for the transmit outputs and the timing offset of the `clk_half` divider came after its first sign-off run, and the checks that they touch (crossings, clocks) were run again on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup -0.974 ns on 434 endpoints (core sign-off) | 018 |
| hold | at both corners | `func` -0.264 ns fast, -0.301 ns slow; `shift` -1.445 ns slow, -0.747 ns fast (core sign-off) | 018 |
| slew | 0.75 ns | 1,065 pins over at the slow corner, worst 2.21 ns; no capacitance miss; register clock pins within 150 ps at typical | 018 |
| clock-path slew | 0.20 ns (constraints) | 80 of 14,741 clock-network pins over at the slow corner, all at tap and wire buffer inputs (`make clock-slew`) | 018 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 0.974 to 1.383 ns (after the clock tree, placement parasitics) | 018 |
| starting utilization | 52% | 52.0% (63.2% placed and routed, fill cells not counted) | 018 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 | 41,236 logic cells at 4 sessions | 001 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (`make check-floorplan-final`) | 018 |
| throughput | `rate_pct` 100 at every port | 100; the bench's 18 items pass on RTL and on the core's final netlist (core sign-off, `bench` and `gatesim`) | 018 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.39% of branches; passes again in run 018 | 014 |
| mutants | 85% of 30, 70% of 20 in control | core's draw 26 of 30 (87%) in the sign-off run, 25 of 30 (83%) in the release run's draw (survivor `egress_stream.sv:124`); chip's draw 90% and 90% | 018, 014 |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.42 ns, hold margin 0.39 ns (board sheet) | 018 |
| host outputs | 8.0 ns into 10 pF | smallest margin 2.39 ns | 018 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.55 ns (hold, `rxb_data`) | 018 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 3.70 ns, hold margin 1.71 ns | 018 |
| SPI | 45% each way | smallest margin 0.47 ns (`spi_mosi` hold, fast) | 018 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,004 to 1,005 flops each, 684 lockup latches, all shift through (`make scan-shift`) | 018 |
| reset | no control output unknown after reset | passes (`make reset-x`, on the RTL) | current RTL |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 018 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 018 |
| IR drop | 3% (chip 1.0%, core 2.0%) | passes at both levels (sign-off `ir`) | 018 |
| routing, antennas | clean | core and chip: routing and antennas pass (sign-off) | 018 |
| LVS | clean | core passes (11 of 11); chip passes (24 of 24), with the core's metal fill | 018 |
| DRC | clean | core: back end, front end and wells pass with the core's metal fill, and a drc with all of the kit's extra rule sets passed on run 018 before its metal fill (2 h 48 min; left out of the configuration since, as at a release); chip around run 018 with the core's metal fill: passes, 0 markers (863 rules and density, the core in a black box after its own pass) | 018, 017 |

## Open items

- Setup: the worst paths run from the port enables in `u_clocks` through the ingress and egress control to the link and descriptor tables' access registers (-0.97 ns in run 018). Run 019 showed that the flow's own estimates read these paths 1 ns too well, because routes round the central macro block were not in them. With fitted figures the repair sees them, and global routing of run 019 then read -3.93 ns: the tree's root and its first trunk stand in the 12.7 um slit between banks 6 and 7 and the tables, and the trunk to the northern half is routed round the block (1.0 ns late). A floorplan trial with a 90 um channel there (trial c2, record 019) cut the setup miss after the tree from -0.96 to -0.12 ns, but global routing then overflowed at the tables' west edge (169) and still read -3.55 ns. A register stage for the enables beside their consumers remains the RTL step, with this report as its reason.
- Hold: in run 018 the clock-gate taps put a few gated branches early after routing (-0.30 ns) and shift-mode capture paths between domains missed by 1.45 ns. The flow now repairs shift-mode hold after the tree (run 019: -1.28 to +0.05 ns), which no routed run has yet carried to sign-off.
- Slew: run 018's worst, the cloned `clk_half` test mux's select on `test_mode` (2.21 ns), and the eight chain heads without a port buffer are repaired in the flow since run 019, not yet through a routed run. About a thousand pins between 0.75 and 1.0 ns came from estimates that read low, which the fitted figures correct.
- Clock-path slew: the tap buffers stand beside their sinks, far from the tree net that feeds them, so their inputs see up to 1.29 ns.
- The kit's `RM_IHPSG13_1P_256x32_c2_bm_bist` has 1,024 Metal1 pin boxes 1 nm off the 5 nm grid (cell `RM_IHPSG13_1P_BLDRV`, 128 a macro), which the back-end deck marks as `metal1_pin_Offgrid` when it reads the core flat. The core's sign-off keeps the kit's SRAMs in a black box and the chip's keeps the core in one once the core has passed, so no sign-off judges those boxes.
- Metal fill: extraction does not see the core's fill, so sign-off's timing leaves out the coupling that it adds.
- Mutants: the sign-off run's draw of the core catches 26 of 30, but the release run drew `egress_stream.sv:124` (the host output's `frame_cut_q` never reset) as well and caught 25 of 30. That survivor is listed with its reason in the verification note.
- The placer's timing mode aborts in the timer (record 016), so placement is not timing-driven.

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
| `make scan-shift`, `reset-x`, `first-word`, `check-floorplan-final`, `chip-tm2`, `flat-timing`, `clock-slew`, `board-sheet`, `pad-list` | the project's own checks, each also run by `make signoff` |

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
