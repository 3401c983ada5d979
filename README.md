# Leatherback-RFS

Leatherback-RFS is a relay frame scheduler for an orbiter payload, built as a full chip in IHP SG13G2. It sits between a two-channel proximity radio and the payload's downlink controller and buffers CCSDS Proximity-1 Version-3 transfer frames (up to 1,024 bytes, CRC-32) for up to four surface sessions in both directions. Sequence-controlled forward frames are held in the buffer until the surface acknowledges them, and go-back-N resends them from there. The core runs at 120 MHz with eight two-port 512x32 SRAM banks, two 256x32 table SRAMs and 78 pads in a CQFP-80 package.

![The assembled chip, run 012](runs/012_chip_routed.png)

The design is **not signed off**. Both levels were built to GDS and through whole sign-off runs once (run 012), on a floorplan whose global route overflowed at the spine crossings. The core has since been given a new floorplan without a spine (three banks along each of the north and south edges, the other two banks and the tables back to back in the middle), which routes globally with no overflow under the real reserves and clock rules (record 016), and a clock tree built in test mode with its long nets split. Run 017 takes the current RTL and flow from synthesis to a routed core. No layout of the current RTL has yet been through sign-off, so the table below still gives run 012's sign-off figures where no later run has one. Every miss stands in [signoff/pending](signoff/pending) with its figure.

## RTL freeze

The RTL is frozen as of this pass. From now on an RTL change needs a reason from a report, a review or a failing test. Since the freeze the bank grants have been registered, for the core sign-off's setup report of run 012 (design review R20). The outline that the freeze fixes comes from the synthesis of the frozen RTL (run 010): 52.0% starting utilization of standard cells and macros over the core partition's core area gives a core partition of 2,287.2 x 1,710 um, and the pad ring's minimum is 2,800 x 2,160 um, so utilization sets the die at 2,987.2 x 2,410 um.

## Targets

Figures name the run that made them; runs are in [runs/](runs/index.rst). Sign-off figures are sign-off's own, on parasitics extracted from the routed layout. Flat timing and the board sheet are the project's scripts on both final netlists with both levels' extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns (120 MHz) at the slow corner | setup -2.499 ns on 514 endpoints (core sign-off) | 017 |
| hold | at both corners | -0.027 ns fast in `func` (9 endpoints); -2.608 ns slow, -1.406 ns fast in `shift` (core sign-off) | 017 |
| slew | 0.75 ns | 1,475 pins over at the slow corner, worst 3.17 ns; clock pins within 150 ps at typical | 017 |
| SRAM clock offset | 0.9 to 1.5 ns ahead of the flops | 1.007 to 1.236 ns (after the clock tree, placement parasitics) | 017 |
| starting utilization | 52% | 52.0% (62.1% placed and routed, fill cells not counted) | 012 |
| die | larger of 52% and the pad ring | 2,987.2 x 2,410 um (ring minimum 2,800 x 2,160) | 010 |
| cells | about 31,000 | 41,236 logic cells at 4 sessions | 001 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 (`make check-floorplan-final`) | 012 |
| throughput | `rate_pct` 100 at every port | 100; all eleven bench runs pass on RTL and, from random starts, on both levels' netlists | 014 |
| coverage | 90% of lines and branches | 99.73% of lines, 99.39% of branches | 014 |
| mutants | 85% of 30, 70% of 20 in control | chip's draw 90% and 90%; core's draw 83% (25 of 30, five survivors change no pin) and 100% | current bench |
| host inputs | 13.0 ns max, 2.0 ns min | setup margin 5.73 ns, hold margin 0.68 ns (board sheet) | 012 |
| host outputs | 8.0 ns into 10 pF | smallest margin 3.62 ns | 012 |
| receive inputs | 9.0 ns max, 1.0 ns min | smallest margin 0.13 ns (hold, `rxa_start`) | 012 |
| transmit outputs | 7.5 ns against the forwarded clock | setup margin 3.81 ns (`txa_start`, slow) | 012 |
| SPI | 45% each way | `spi_mosi` hold -0.08 ns (fast), -0.03 ns (slow) at the chip's sign-off; -0.10 ns in the board sheet | 014, 012 |
| scan chains | eight, `host_fwd_data[i]` to `host_ret_data[i]` | 1,005 to 1,006 flops each, all shift through on the final netlist (`make scan-shift`) | 012 |
| reset | no control output unknown after reset | passes (`make reset-x`) | 012 |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation on the assembled chip (`make chip-tm2`) | 012 |
| pad ring | 78 pads in ring order | passes (`make pad-list`, [doc/pads.rst](doc/pads.rst)) | 012 |
| IR drop | 3% (chip 1.0%, core 2.0%) | passes at both levels (sign-off `ir`) | 012 |
| routing, antennas | clean | core: routing and antennas pass (sign-off) | 017 |
| DRC, LVS | clean | core of run 012: 181 DRC markers, 53 LVS shorts; run 017 not yet checked; chip: DRC in part (see open items) | 012 |

## Open items

- Run 017 (record 017) is the first layout of the current RTL and flow: no global-route overflow, zero detailed-routing violations in five iterations, antennas clean. Sign-off of its timing gives setup -2.50 ns and hold -0.03 ns in `func`, and -2.61 ns hold in `shift`; drc and lvs were not run. The ECO stage's repair (setup -0.42 ns on its own timing) did not route: its detailed route stalled at 1,909 violations.
- The `clk_half` divider is tapped early and its output held `dont_touch`, which now gives the worst port skew in shift mode (3.78 ns) and the largest capacitance miss; with `clk_half` bounded as a crossing that tap has lost its reason.
- The worst path at global routing is a port soft reset (``u_clocks.port_enable[2]``) that crosses the die to the host ingress stream's state register.
- Shift mode: the tree is built in test mode, which takes the interface domains' test clock from 4.7 to 5.3 ns late to 1.8 to 3.0 ns (scratch runs on the run 015 placement), but the flow repairs hold in the functional mode only, since a second timing mode crashed the tree step. Shift hold between domains is then held only by the tree's balance.
- Clock-path slew: the constraints limit clock paths to 0.20 ns and `make clock-slew` reads every pin of the clock network. The split long nets and buffered tree drivers met it on a scratch tree (130 ps slow, 96 ps typical), but no routed layout of the current flow has been measured.
- Port budgets: pins in the row gaps lie up to 730 um from their pads (design review R23), so the core's budgets and the SPI hold minimum are to be taken again from flat timing of the new layout.
- The chip has not been rebuilt around the new core. Its DRC with the deck's extra rules on the run 012 chip reported in part: 2,191 back-end markers (1,024 `metal1_pin_Offgrid`, 572 `Pad.fR_M2` and the other recommended pad exit lengths, 140 `M2.b` of the old core's routing) and one `M2Fil.h`, with two of the extra rule sets still running after two and a half hours.
- The core's own mutant draw catches 25 of 30 (83%, against 85%). The five survivors left change no pin while `test_mode` is low (verification note).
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
