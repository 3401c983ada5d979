# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip around core run 018](runs/018_chip.png)

The design is **not signed off**. Run 018 (record 018) takes the current RTL and flow from placement to a routed and filled core, and the chip around it, through both levels' sign-off. The core now routes in one hour with no global-route overflow and no detailed-routing or antenna violation, and passes lvs, equivalence, crossings, the gate-level bench and its mutant draw. The chip meets every interface budget of the specification in flat timing of both levels' netlists and parasitics. The core still misses setup by 0.97 ns on a port-enable path across the die, func hold by 0.30 ns, shift hold by 1.45 ns and the 0.75 ns slew limit on 1,065 pins. Every miss stands in [signoff/pending](signoff/pending) with its figure. Release 1.0 ([doc/release.rst](doc/release.rst)) hands off the databases of run 018 as they stand.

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
| LVS | clean | core passes; the chip's pads and core pins pass, and its core item waits for a core run whose drc passes | 018 |
| DRC | clean | core: back end, front end and wells pass (release run); the extra rule sets had not all ended; chip: density misses in 19 windows (chip around run 017) | 018, 017 |

## Open items

- Setup: the worst paths run from the port enables in `u_clocks` through the ingress and egress control to the link and descriptor tables' access registers (-0.97 ns). Repair has already buffered them across the die; the next step is a register stage for the enables beside their consumers, an RTL change with this report as its reason.
- Hold: the clock-gate taps that took 0.84 ns of skew out of the tree put a few gated branches early after routing (u_regs' session gates into u_tracker, -0.30 ns), and shift-mode capture paths between domains still miss (-1.45 ns). The flow's hold repair sees neither, because the ECO stage on extracted parasitics has not converged (its detailed route stalled at 1,909 violations on run 017) and the flow times one mode only.
- The flow repairs hold on the transmit outputs against forwarded clocks whose latency mixes both corners in one session; sign-off times them one corner at a time and passes them.
- Slew: the cloned `clk_half` test mux takes `test_mode`, which no repair sees under its case analysis (2.21 ns), and the repair at global routing still leaves about a thousand pins between 0.75 and 1.0 ns after extraction. The chain heads take their scan input from the pin's own net, so `host_fwd_data[0..7]` reach logic without a buffer.
- Clock-path slew: the tap buffers stand beside their sinks, far from the tree net that feeds them, so their inputs see up to 1.29 ns.
- DRC: the core's back end, front end and wells pass in the release run of run 018; of the kit's extra rule sets, which a release leaves out, sets 1 and 2 pass and the others take over two hours and had not ended. The chip misses metal density in 19 of its 800 um windows over the core (Metal2 22.4% and 1.2% of the kit's fill against 25%), and its back-end deck on the chip of run 017 gave 1,024 `metal1_pin_Offgrid` markers and the pads' exit-length markers that sign-off notes and does not count.
- The chip's lvs cannot pass its core item until one core run passes drc and lvs on the same GDS.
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
| `make core-eco` | the ECO stage on the routed core (`flow/eco_extract.tcl`, `flow/eco.tcl`, `flow/eco_route.tcl`); not part of `core-final`, since its detailed route has not converged |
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
