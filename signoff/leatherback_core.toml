include = "signoff/leatherback_core.limits.toml"
design = "designs/leatherback_core.json"
# Time-outs of every tool are tripled for a design of this size.
patience = 3

[files]
synth = "build/core/results/ihp-sg13g2/leatherback_core/base/1_2_yosys.v"
odb = "build/core/results/ihp-sg13g2/leatherback_core/base/6_final.odb"
# The flow's GDS with the core's Activ and GatPoly fill (make core-fill).
gds = "build/core/results/ihp-sg13g2/leatherback_core/base/leatherback_core_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_shift.sdc"]

# PORT BUDGETS
# The chip's budgets with the pad and the top-level wire taken off, as the
# physical notes derive them. Every port is driven by an input pad's buffer
# and loads an output pad's input and about 300 um of wire.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 100

[[timing.port]]
name = ["host_fwd_data*", "host_fwd_valid", "host_fwd_start", "host_ret_ready"]
modes = ["func"]
input_ns = [0.60, 13.95]

[[timing.port]]
name = ["host_ret_data*", "host_ret_valid", "host_ret_start", "host_fwd_ready"]
modes = ["func"]
output_ns = [1.35, 12.55]

[[timing.port]]
name = ["rxa_data*", "rxa_valid", "rxa_start", "rxb_data*", "rxb_valid", "rxb_start"]
modes = ["func"]
input_ns = [-0.30, 9.95]

[[timing.port]]
name = ["txa_data*", "txa_valid", "txa_start", "txb_data*", "txb_valid", "txb_start"]
modes = ["func"]
output_ns = [-0.85, 8.05]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [-0.90, 45.95]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [1.15, 48.95]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.0]

# Shift mode: the chip's tester timing with the pads and top-level wire added.
[[timing.port]]
name = ["host_fwd_data*", "host_fwd_valid", "host_fwd_start", "host_ret_ready", "host_clk",
        "rxa_clk", "rxa_data*", "rxa_valid", "rxa_start", "rxb_clk", "rxb_data*", "rxb_valid", "rxb_start",
        "txa_ready", "txb_ready", "spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [23.05, 27.95]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [10.55, 15.45]

[[timing.port]]
name = ["host_ret_data*", "host_ret_valid", "host_ret_start", "host_fwd_ready",
        "txa_clk", "txa_data*", "txa_valid", "txa_start", "txb_clk", "txb_data*", "txb_valid", "txb_start",
        "spi_miso", "irq"]
modes = ["shift"]
output_ns = [1.15, 24.55]

# CLOCK OFFSETS
[[timing.offset]]
name = ["u_clocks.half_phase$_DFF_PN0_"]
reason = "the clk_half divider is clocked ahead of the mean flop arrival, so that clk_half, which passes the divider's tree, its gate and the test mux, reaches the transmit flops nearer the forwarded clocks (physical notes, clock tree)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, placed by the scan stitcher"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["txa_ready", "txb_ready"]
reason = "the radio's ready inputs, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_in.u_fifo.wr_gray", "u_host_in.u_fifo.rd_gray", "u_host_in.u_fifo.rd_bin[3]",
        "u_host_out.u_fifo.wr_gray", "u_host_out.u_fifo.rd_gray", "u_host_out.u_fifo.rd_bin[3]",
        "u_rx_a.u_fifo.wr_gray", "u_rx_b.u_fifo.wr_gray"]
reason = "Gray pointers of the crossing FIFOs between unrelated clocks; synthesis merged the top Gray bit with the equal top bit of the binary pointer. The transmit FIFOs join clk_core and clk_half, which the constraints time as one synchronous group"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_in.buffer_open", "u_host_out.running", "u_spi.request_toggle"]
reason = "level flags and the SPI request toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host_in.u_fifo.g_entry[*].word", "u_host_out.u_fifo.g_entry[*].word",
        "u_rx_a.u_fifo.g_entry[*].word", "u_rx_b.u_fifo.g_entry[*].word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_spi.address", "u_spi.is_read", "u_spi.shift_in"]
reason = "SPI request fields, held until the request toggle has crossed into clk_core"

[[crossing]]
scheme = "other"
from = ["u_regs.reg_rdata"]
to = ["u_spi.shift_out"]
reason = "read data is held in clk_core for the turnaround bits before the SPI slave loads it on spi_clk (interface note, SPI reads)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_clocks.port_enable"]
modes = ["func"]
reason = "chip reset and port soft resets, each released through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_core_reset.u_second"]
to = ["u_spi.*"]
reason = "the SPI slave leaves reset while spi_sclk is idle, since the master keeps spi_cs_n high until the chip's reset has ended"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n resets every flop directly and the tester holds it high while shifting"

# CORNERS
# The pads' views join each corner, for the chip wrapper in which the bench tests the core.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's extra rule sets took 2 h 48 min on the core, and a release of
# over 10,000 cells leaves them out, so every run does the same. All six sets
# gave no marker on run 018's core, before its metal fill.
[decks]
extra_rules = false
