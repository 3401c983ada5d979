Leatherback-RFS specification
=============================

Leatherback-RFS is a relay frame scheduler for an orbiter payload. It sits between the payload's two-channel proximity radio and its downlink controller (the host) and buffers CCSDS Proximity-1 Version-3 transfer frames of up to 1,024 bytes for up to four surface sessions, in both directions, while passes overlap. Sequence-controlled forward frames stay in the buffer until the surface acknowledges them, and go-back-N resends them from there.

The chip is built in IHP SG13G2 and runs its core at 120 MHz. It holds about 41,200 logic cells and ten SRAM macros, and sits in a CQFP-80 package with 78 pads. The plan counted on about 31,000 cells at eight sessions. The trial synthesis gave 52,500 logic cells at eight and 41,200 at four (run record 001), because each session costs about 2,800 cells of queue registers, tracker state, timers and session table. Four is the bottom of the accepted range of 4 to 12 and the value nearest 31,000, so the chip serves four sessions and is planned at about 41,200 logic cells. What is seen at the pins and registers is given in the interface note (*Leatherback-RFS interface*), and the handshakes between units in *Unit interfaces*. We do not repeat them here.

Data flow
---------

Six ports use the buffer. Three write into it and three read from it, each through its own stream in the core domain and a crossing FIFO to its pin clock.

- **Forward.** ``host_in_port`` takes bytes on ``host_clk``, checks the CRC-32, parses the header and writes 32-bit words into its ingress crossing FIFO. The host ``ingress_stream`` looks up the session, checks the sequence number and the session's quota, allocates pages, writes the words into the banks and enqueues the frame on the session's forward queue of its class. The forward arbiter grants the frame to the egress stream of the session's channel, which walks the pages, reads the banks and fills its egress crossing FIFO. ``tx_port`` A or B regenerates the CRC and sends nibbles with a forwarded clock.
- **Return.** Each ``rx_port`` takes nibbles on its forwarded receive clock, and its ingress stream enqueues the frame on a return queue. The return arbiter grants to the host egress stream, and ``host_out_port`` sends bytes to the host.
- **Acknowledgements.** A return frame of PDU type 1 carries a PLCW. Its ingress stream takes no page for it at any point and hands the report to ``retransmit_tracker`` once the CRC has checked, whatever the free count. The tracker releases acknowledged frames and moves a session's send position back for a go-back.

Because the CRC is stripped at ingress and regenerated at egress, a frame occupies at most 1,024 bytes (16 pages) of buffer.

Units
-----

Each unit is one module in one file under ``rtl/``. Common sizes and entry formats are in the package ``lb_pkg``.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - clock
     - job
   * - ``rx_port``
     - 2
     - ``rxa_clk``, ``rxb_clk``
     - nibbles to words, CRC check, header parse, ingress FIFO write
   * - ``host_in_port``
     - 1
     - ``host_clk``
     - bytes to words, CRC check, header parse, ingress FIFO write, ``host_fwd_ready``
   * - ``ingress_stream``
     - 3
     - ``clk_core``
     - session lookup, sequence and quota checks, page allocation, bank writes, drops, enqueue, PLCW hand-off
   * - ``buffer_manager``
     - 1
     - ``clk_core``
     - eight banks, free list, per-bank arbiters, read data return
   * - ``queue_manager``
     - 1
     - ``clk_core``
     - link and descriptor tables, queue head, tail and count, free walk
   * - ``scheduler``
     - 1
     - ``clk_core``
     - one forward and one return arbiter of 2 x ``NUM_SESSIONS`` queues each
   * - ``retransmit_tracker``
     - 1
     - ``clk_core``
     - V(S), V(A), expected number, timers and reuse count per forward session
   * - ``egress_stream``
     - 3
     - ``clk_core``
     - page walk, bank reads, egress FIFO writes, frame done
   * - ``tx_port``
     - 2
     - ``clk_half``
     - words to nibbles, CRC generation, ``txa_ready`` and ``txb_ready``
   * - ``host_out_port``
     - 1
     - ``host_clk``
     - words to bytes, CRC generation, ``host_ret_ready``
   * - ``spi_port``
     - 1
     - ``spi_clk``
     - SPI mode 0 slave, request and response crossing
   * - ``register_file``
     - 1
     - ``clk_core``
     - registers, session table, windows, soft resets, counters, ``irq``
   * - ``clock_reset``
     - 1
     - all
     - clock muxes, dividers, forwarded clocks, reset synchronizers

The kit cells that the RTL names sit behind wrappers: ``sram_bank`` (2P 512x32), ``sram_table`` (1P 256x32), ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux``, ``sync_cell`` (two flops) and ``reset_sync``. ``crossing_fifo`` holds the Gray-coded FIFO used at every clock crossing of a stream.

``NUM_SESSIONS`` in ``lb_pkg`` sets the size. It is planned at 8 and may be set between 4 and 12 after the first synthesis, to come nearest 31,000 cells. It is never overridden per instance.

Buffer and tables
-----------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - contents
   * - buffer banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
     - 256 pages of 16 words
   * - link table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - ``page_next`` and ``frame_next`` of each page
   * - descriptor table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - one descriptor per frame, at its first page

Page ``p`` lives in bank ``p[2:0]`` at word address ``{p[7:3], word[3:0]}``. Port A of each bank only writes and port B only reads. The byte masks are tied to all ones, ``A_DLY`` and ``B_DLY`` to 1, and the BIST inputs are tied off. The link table is written with bit masks, because ``page_next`` and ``frame_next`` of one page are written at different times.

- **Allocation.** The free list keeps a 32-bit map per bank. It prefers the bank with the most free pages that no ingress stream is writing. When every bank with a free page is being written, it takes the one with the most free pages and the bank arbiter settles the collisions. A stream does not wait while a page is free.
- **Reserve.** The host stream takes a page only while more than ``HOST_RESERVE`` pages are free. The receive streams may take all pages, because the radio has no ready signal.
- **Arbitration.** Each bank has one round robin for its write port and one for its read port. The arbiters decide in the cycle in which a stream's registered request reaches them, and the grant reaches the stream from a register one cycle later. In one cycle up to three streams write and three read, at most one of each per bank. A granted request is still up in the cycle after its grant, so it is masked from arbitration in that cycle, and the stream places its next request only when it sees the grant. One stream therefore moves at most one word every two cycles, and a collision costs the loser one cycle.
- **Registered reads.** Each bank's ``B_DOUT`` is registered in a flop beside the macro with no logic between. The table SRAMs are read the same way.
- **Tables.** Descriptors are indexed by the frame's first page, which is also the queue's head pointer. A grant can therefore start its first bank read before the descriptor arrives. Each table has one access arbiter that serves egress reads first.

A frame's pages move together between these owners:

- the free list
- the ingress stream that allocated them, while it writes the frame
- one of the session's four queues
- an egress stream, while it reads the frame (a sequence-controlled forward frame also stays queued while it is read, for a possible resend)

A page goes back to the free list only from its last owner. An ingress stream frees the pages of a frame it drops. The queue manager's free walk frees a frame when it is neither queued nor being read. An acknowledgement or flush that meets a send therefore frees the frame when the egress stream reports the end of its walk. Page ownership and the go-back-N rules are checked in the Murphi message and pipeline models before their RTL is written. The models note gives their sizes, what they leave out and what they found.

Throughput
----------

The buffer moves one 32-bit word in and one out per core cycle over its streams together, which is 3,840 Mb/s each way. One stream moves at most one word every two cycles (1,920 Mb/s), still 4.8 times the fastest port. The ports need far less, even with all pins at full rate.

.. list-table::
   :header-rows: 1

   * - port
     - pins
     - rate (Mb/s)
     - words per core cycle
   * - receive A, B
     - 4 bits at 50 MHz, each
     - 2 x 200
     - 2 x 0.052
   * - host input
     - 8 bits at 50 MHz
     - 400
     - 0.104
   * - **writes**
     -
     - **800**
     - **0.208**
   * - transmit A, B
     - 4 bits at 60 MHz, each
     - 2 x 240
     - 2 x 0.063
   * - host output
     - 8 bits at 50 MHz
     - 400
     - 0.104
   * - **reads**
     -
     - **880**
     - **0.229**

These are pin rates with the CRC included, and the buffer carries slightly less. Retransmits add no writes, because a resend re-reads the pages that are still held. They do not raise the read rate either, because a resend takes transmit pin time that a new frame would otherwise use.

Bank collisions do not change the picture. With all three streams on one bank, the last one waits two cycles and still gets a word every three cycles (1,280 Mb/s), more than three times the fastest port.

Short frames load the tables most. A 6-byte frame with its CRC is 10 bytes on the wire, and at that size the ports can bring 10 million frames per second in and take 11 million out. Each frame costs one descriptor write, one read per send and one read in the free walk (31 million accesses per second, 26% of one table port), and about one link table write and one read (21 million, 18%). A long frame adds one link access per page, which is negligible against its length.

The sustained workload measures the rate as ``FIGURE rate_pct`` and the locked goal ``bench_rate_pct`` is 100. An input port counts the bits accepted against the bits the testbench drove. An output port counts the pin cycles that carried a frame against those in which one of its queues held an eligible frame and its ready input was high. The figure is the lowest over the six ports.

Grant to first word
-------------------

A grant reaches the egress crossing FIFO with its first data word in at most 7 core cycles when no bank collision occurs. Each stage is a register, including both sides of the SRAM read.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - what happens
   * - c0
     - scheduler grant
     - ``grant_valid`` and ``grant_first`` are high, and the stream takes the grant
   * - c1
     - stream read request
     - ``rd_req`` with the first page's bank and word 0 address, granted by the bank's read arbiter
   * - c2
     - bank input
     - ``B_ADDR`` and ``B_REN`` stand at the macro, and the early SRAM clock edge near the end of the cycle starts the read. ``rd_grant`` reaches the stream from its register.
   * - c3
     - none (SRAM read)
     - the macro's array access and clock-to-output
   * - c4
     - DOUT
     - the word is registered beside the macro
   * - c5
     - return
     - ``rd_valid`` and the word reach the stream, 3 cycles after ``rd_grant``
   * - c6
     - FIFO write
     - ``fifo_write`` with the first word

The bound is ``fifo_write`` of a frame's first word no later than 6 cycles after its ``grant_valid``. The testbench does not measure it yet, because it sees only the pins. A probe on the RTL counted it in all eleven bench runs in run 014: 6 cycles where the crossing FIFO had room and the first read won its bank, and one more for each lost arbitration. Each lost bank arbitration in c1 adds one cycle. A stream takes a new grant only after the previous frame's last read has been granted, so the first read of a grant goes out at once. The descriptor read is requested in c1 as well and, when its table is free, returns in c4, well before the stream needs the frame length.

The bound is what keeps frames back to back at the pins. A transmit port drains one word in 16 core cycles and the host output one in 9.6. The next frame's first word therefore arrives in time, pointer synchronization included, as long as the stream takes its next grant while two words of the previous frame are still waiting in the FIFO.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period (ns)
     - drives
   * - ``clk_core``
     - port ``clk``
     - 8.333
     - the core domain and all ten SRAMs
   * - ``clk_half``
     - divide-by-2 of ``clk_core`` in ``clock_reset``
     - 16.667
     - both ``tx_port`` units
   * - ``txa_fwd``, ``txb_fwd``
     - generated on ports ``txa_clk``, ``txb_clk``
     - 16.667
     - the radio's capture of transmit data
   * - ``rxa_clk``, ``rxb_clk``
     - ports of the same name
     - 20.0
     - the two ``rx_port`` units
   * - ``host_clk``
     - port ``host_clk``
     - 20.0
     - ``host_in_port`` and ``host_out_port``
   * - ``spi_clk``
     - port ``spi_sclk``
     - 100.0
     - ``spi_port``
   * - ``scan_clk``
     - port ``clk``, shift mode only
     - 50.0
     - all scan flops

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. ``clk_core``, ``clk_half`` and the forwarded clocks form one synchronous group. ``rxa_clk``, ``rxb_clk``, ``host_clk`` and ``spi_clk`` are each asynchronous to all others. The transmit data are timed against ``txa_fwd`` or ``txb_fwd`` at both levels, at the core's ports and at the chip's pins.

- The ``clk_core`` tree starts in ``clock_reset`` beside the ``clk`` pad on the south edge. The SRAM clock pins are tapped early (see below).
- ``host_clk``, ``rxa_clk``, ``rxb_clk`` and ``spi_sclk`` each pass a test clock mux placed beside the clock pad. The receive and host capture flops sit beside their pads on short local trees, because the 1.0 ns and 2.0 ns input hold windows must hold against the clock pad and tree at the fast corner.
- Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``. Their enable comes from a flop of the same domain and their test enable is ``scan_en``.

Every crossing between asynchronous clocks is one of the following, and no other signal crosses.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - method
   * - ingress FIFOs
     - ``rxa_clk``, ``rxb_clk``, ``host_clk`` to ``clk_core``
     - ``crossing_fifo``, Gray pointers through ``sync_cell``
   * - egress FIFO of the host output
     - ``clk_core`` to ``host_clk``
     - ``crossing_fifo``
   * - ``txa_ready``, ``txb_ready``
     - pins to ``clk_half``
     - ``sync_cell`` in ``tx_port``, whose output the core reads directly as a synchronous path with latency
   * - host reserve status
     - ``clk_core`` to ``host_clk``
     - ``sync_cell`` on a level, joined with the FIFO level in ``host_in_port``
   * - SPI request
     - ``spi_clk`` to ``clk_core``
     - a toggle through ``sync_cell``, with the command, address and data held stable
   * - SPI response
     - ``clk_core`` to ``spi_clk``
     - read data held stable by the register file, loaded at edge 24
   * - resets
     - ``rst_n`` and soft resets to each domain
     - ``reset_sync``, asynchronous assertion and two-stage release

The transmit FIFOs cross from ``clk_core`` to ``clk_half``. Both clocks come from ``clk``, so every path between them is timed as synchronous, with clock latency, except the FIFOs' own pointers and words and the reset inputs of the transmit reset synchronizers, which are bounded by one core period without latency and have no hold or removal check. Because ``host_fwd_ready`` reaches ``host_clk`` through a synchronizer, the host can still push a few bytes after the reserve is reached. The host stream checks the reserve again before it takes a page, and those bytes are not lost.

A read on the SPI port reaches the register file after the address byte (edge 16). The request toggle needs two core cycles to cross and the register file answers in the next cycle. The data are therefore stable about 40 ns after edge 16. The SPI side loads them at edge 24, 800 ns later at 10 MHz.

Bank read path and the early SRAM clock
---------------------------------------

The bank read is the tightest path in the core. ``RM_IHPSG13_2P_512x32_c2_bm_bist`` needs 6.6 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner, so the DOUT register has little left of the 8.333 ns period. We therefore clock the SRAMs early. Their clock pins are tapped 1.0 ns ahead of the mean clock arrival at the flops. This gives the read path 1.0 ns, takes 1.0 ns from the paths into the macros, which have several nanoseconds to spare, and clears the large hold time of the macros' data inputs.

The figures below come from the kit's Liberty models of both SRAMs and of ``sg13g2_sdfrbpq_1`` (the scan flop used for the registers beside the macros). They assume a clock slew of 0.1 ns at the slow corner and 0.05 ns at the fast corner, a data slew of 0.06 ns at the macro inputs, 10 fF on each ``DOUT`` pin and 20 ps of wire. Signoff applies 5% OCV, which we add to the SRAM's delay and take from the offset, since the clock branches to the macros and to the flops are separate below their common point. We estimate these branches at 0.3 ns to the macros and 1.3 ns to the flops, and OCV costs the offset 0.08 ns. These are estimates until timing with extracted parasitics.

.. list-table:: Read path at the slow corner (1.08 V, 125 C), in ns
   :header-rows: 1

   * - item
     - bank (2P 512x32)
     - table (1P 256x32)
   * - period
     - 8.333
     - 8.333
   * - setup uncertainty (3%)
     - -0.250
     - -0.250
   * - clock to ``DOUT`` (6.617 and 5.190, plus 5% OCV)
     - -6.948
     - -5.450
   * - wire to the DOUT register
     - -0.020
     - -0.020
   * - register setup
     - -0.335
     - -0.335
   * - margin without offset
     - 0.780
     - 2.278
   * - offset (1.00 less 0.08 of OCV)
     - +0.920
     - +0.920
   * - **margin with offset**
     - **1.700**
     - **3.198**

Without the offset the bank read would meet timing with 0.78 ns, which leaves nothing for the placement of the DOUT register or for a slower clock slew. With the offset it has 1.7 ns.

The paths into the macros lose the offset. The address and data inputs have negative setup times at the slow corner (-0.77 ns and -0.90 ns). The worst setup is 0.41 ns on ``A_MEN``, ``B_MEN`` and ``A_WEN``, which a register beside the macro drives 0.39 ns after its clock. With 50 ps of wire and the offset raised by OCV to 1.08 ns, these paths keep 8.333 - 0.25 - 1.08 - 0.39 - 0.05 - 0.41 = 6.15 ns.

Hold sets the range of the offset. The SRAM inputs gain from it, and the DOUT register loses.

.. list-table:: Hold, in ns
   :header-rows: 1

   * - check
     - corner
     - required
     - without offset
     - with offset
   * - ``A_DIN`` of a bank (hold 1.018, register 0.347 after its clock)
     - slow
     - 0
     - -0.721
     - +0.199
   * - ``A_DIN`` of a bank (hold 0.384, register 0.132)
     - fast
     - 0
     - -0.302
     - +0.148
   * - address inputs (hold 0.886 slow, 0.354 fast)
     - slow, fast
     - 0
     - -0.589, -0.272
     - +0.331, +0.178
   * - DOUT register of a bank (``B_DOUT`` at 2.250 earliest, register hold -0.092)
     - fast
     - 0
     - +2.292
     - +1.762
   * - DOUT register of a table (``A_DOUT`` at 1.764 earliest)
     - fast
     - 0
     - +1.806
     - +1.276

Each row includes the 50 ps hold uncertainty. The offset is made of clock buffers, so it shrinks with them at the fast corner. ``sg13g2_buf_8`` is 0.495 times as slow there (0.119 ns against 0.241 ns), and the offset becomes 0.49 ns, or 0.45 ns after OCV on the SRAM input side and 0.53 ns on the DOUT side.

Without the offset, about 580 SRAM inputs would need hold buffers of up to 0.72 ns at the slow corner. The offset removes them. The data-input hold at the fast corner that the offset must not break is the DOUT register's. It has 1.76 ns left on a bank and 1.28 ns on a table, and the offset could grow by about 2.5 ns at the slow corner before it fails.

Clock tree synthesis must place all ten SRAM clock pins between 0.9 and 1.5 ns ahead of the mean flop arrival at the slow corner. At 0.9 ns the slow-corner ``A_DIN`` hold keeps 0.10 ns, and at 1.5 ns the table's DOUT register keeps 1.0 ns at the fast corner.

Transmit clock
--------------

Transmit data leave on the rising edge of ``clk_half``. The forwarded clock ``txa_clk`` (and ``txb_clk``) is a second divide-by-2 clocked on the falling edge of ``clk_core``, so it rises 1.5 core periods after each data change. Each channel's forwarded clock divider sits with that channel's output flops, and clock and data leave through the same pad cell type into the same 10 pF (about 4.2 ns for ``sg13g2_IOPadOut30mA`` at the slow corner).

The radio needs data 7.5 ns before the forwarded edge (the output budget) and has no hold requirement beyond it.

.. list-table:: Transmit data against the forwarded clock, in ns
   :header-rows: 1

   * - item
     - setup
     - hold
   * - data change to forwarded edge
     - 12.500
     - 4.167
   * - required at the pins
     - -7.500
     - 0.000
   * - uncertainty of ``txa_fwd``
     - -0.500
     - -0.050
   * - OCV on the two pads (5% of 4.2 ns each)
     - -0.420
     - -0.420
   * - flop, wire and clock branch mismatch (estimate)
     - -1.000
     - -1.000
   * - **margin**
     - **about 3.1**
     - **about 2.7**

A forwarded clock from the same edge as the data would leave 9.2 ns for setup and no hold margin at all, and an inverted ``clk_half`` would leave 0.83 ns for setup. The 1.5-period phase divides the period in favour of the 7.5 ns setup budget. Note that the falling edge of ``clk`` moves with its duty cycle: 45% to 55% at the ``clk`` pin shifts the forwarded edge by 0.42 ns either way, which the margins cover.

SPI timing
----------

The SPI slave samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes ``spi_miso`` on the rising edge just after the master has sampled the previous bit. The output path then has a whole period. The outside needs the bit at the pin 45 ns before the master's sampling edge (45% of 100 ns), and setup uncertainty is 3 ns. The path from the ``spi_sclk`` pad through its tree, the flop and the ``spi_miso`` pad into 5 pF may take 52 ns. It takes about 5.6 ns at the slow corner (0.9 ns input pad, 0.5 ns tree, 0.4 ns flop, 0.2 ns wire, 3.6 ns for an ``sg13g2_IOPadOut30mA`` into 5 pF), which leaves about 46 ns.

A falling-edge launch would have left 50 - 45 - 3 = 2 ns for the same 5.6 ns. On the hold side, the master's hold of the previous bit on the launching edge is met by the path's own delay, about 1.8 ns at the fast corner.

The inputs ``spi_mosi`` and ``spi_cs_n`` are captured on the rising edge, with 45% of the period allowed to the outside and the rest to the pad and tree.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all functional clocks
   * - ``shift``
     - 1
     - free
     - ``scan_clk`` at 20 MHz on all flops

In test mode each domain's clock mux selects ``clk``, and every reset that a register or synchronizer drives is bypassed, so only ``rst_n`` resets flops. Eight scan chains enter on ``host_fwd_data[7:0]`` and leave on ``host_ret_data[7:0]``. Clock gates are forced on by ``scan_en``. With ``scan_en`` low the chip captures on ``clk``, and what the ports and soft resets then do at the pins is given in the interface note (*Leatherback-RFS interface*, Test mode).

The shift mode's constraints set ``test_mode`` to 1 and leave ``scan_en`` free. Shift paths and capture paths are then both timed on ``scan_clk`` at both corners, including the capture paths between functional clock domains, which all run on ``clk`` in test mode.

The tester drives ``scan_clk`` on ``clk`` and changes each input once a cycle. Its budgets at the pins count from the rising edge of ``scan_clk`` at ``clk``.

.. list-table:: Tester timing in ``shift`` (ns)
   :header-rows: 1

   * - pins
     - tester
     - budget at the pins
   * - ``host_fwd_data[7:0]``, ``host_fwd_valid``, ``host_fwd_start``, ``host_ret_ready``, receive data, valid and start, ``txa_ready``, ``txb_ready``, ``spi_mosi``, ``spi_cs_n``
     - change on the falling edge, 2 ns either way
     - input delay 23.0 to 27.0
   * - ``scan_en``
     - changes a quarter period after the rising edge, 2 ns either way
     - input delay 10.5 to 14.5
   * - host outputs, transmit data, valid and start, ``spi_miso``, ``irq``
     - strobed 20 ns before the next rising edge
     - output delay 0.0 to 20.0
   * - ``txa_clk``, ``txb_clk``
     - strobed 20 ns before the next falling edge
     - output delay 0.0 to 20.0 from the falling edge
   * - ``rst_n``
     - changes with ``scan_clk`` stopped
     - 50.0 to every flop, no hold check
   * - ``host_clk``, ``rxa_clk``, ``rxb_clk``, ``spi_sclk``
     - need not be driven
     - none

The 2 ns either way covers the tester's edge placement and the board. Inputs change on the falling edge because the scan flops' clock arrives up to 6.8 ns after the ``clk`` pin at the slow corner, and an input that changed soon after the rising edge would break hold. With the earlier allowance of any time from 2 to 20 ns after the rising edge, flat timing of the run 012 layout found hold misses of up to 4.2 ns at the slow corner. ``scan_en`` also reaches the scan flops that clock on the falling edge (the forwarded clocks and their reset synchronizer), so it changes midway between the two edges. The forwarded clocks themselves change on the falling edge, so they are strobed against the next falling edge.

Resets
------

``rst_n`` asserts asynchronously in all domains and is released through one ``reset_sync`` per port and clock. Each port also has a soft reset from ``CONTROL``. The register file holds a soft reset for exactly 64 core cycles. It clears the port's logic on both sides of its crossing FIFO, and the FIFO itself, and leaves the queues, tables and tracker alone. What each reset does at the pins and to queued frames is given in the interface note (*Leatherback-RFS interface*, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - released
   * - ``rst_n``
     - all flops
     - per domain, on the second edge of its clock, except the SPI port (below)
   * - receive A, receive B
     - ``rx_port``, its ingress FIFO, its ``ingress_stream``
     - core side after 64 cycles, ``rx_port`` two receive clock edges later
   * - host input
     - ``host_in_port``, its ingress FIFO, the host ``ingress_stream``
     - core side after 64 cycles, port two ``host_clk`` edges later
   * - transmit A, transmit B
     - ``egress_stream``, its egress FIFO, ``tx_port``
     - core side after 64 cycles, port two ``clk_half`` edges later
   * - host output
     - the host ``egress_stream``, its egress FIFO, ``host_out_port``
     - core side after 64 cycles, port two ``host_clk`` edges later

Because the port side is released after the core side, a port does not accept a transfer while the stream behind it is still in reset. Both ends of a crossing FIFO are reset together and both pointer synchronizers hold zero. The FIFO is then empty whichever end is released first. A receive port whose clock has stopped stays in reset until its clock makes two edges, which loses nothing.

Because the SPI clock runs only during an access, the SPI port cannot rely on an edge during or after a reset, and it has no reset synchronizer. Its flops are reset asynchronously by the core's reset, which is released long before the first edge of an access. The bit counter and the read shifter are also held in reset while ``spi_cs_n`` is high, so every access starts clean. ``spi_cs_n`` falls at least half an SPI period before the first rising edge, which covers their recovery time. The command, address and write data registers and the request toggle are not cleared by ``spi_cs_n``. The core samples them after the access, and clearing the toggle when ``spi_cs_n`` rises would look like a second request. The master must keep ``spi_cs_n`` high while ``rst_n`` is low, and an access that overlaps ``rst_n`` is lost.

**Length of rst_n.** All flops, synchronizer stages and crossing FIFO pointers take ``rst_n`` asynchronously. Asserting it therefore needs no clock. The minimum length has to cover the following.

.. list-table::
   :header-rows: 1

   * - item
     - time
   * - ``rst_n`` pad and reset tree to the last flop, slow corner
     - under 5 ns
   * - two edges of the slowest running clock (``host_clk``, ``rxa_clk``, ``rxb_clk``) with ``rst_n`` low
     - 40 ns
   * - ``spi_clk``, which may not run
     - none

The clock edges are needed because the latch in ``sg13g2_slgcp_1`` has no reset. It takes its enable only while its clock is low, so each gate needs a clock period with the reset-state enable before its output is known. Two periods of every running clock leave every gate holding its reset-state enable when the domain is released, and the four-state reset simulation then sees no unknown clock. We specify 100 ns, twice the 45 ns needed.

**Length of soft resets.** A soft reset asserts the port end asynchronously, like ``rst_n``, and needs no edge of the port clock. It has to outlast the transfers that are still on their way into the port's logic when it starts.

.. list-table::
   :header-rows: 1

   * - item
     - core cycles
   * - bank reads granted before the reset (4 cycles from the arbiter's decision to ``rd_valid``, 1 more to the FIFO)
     - 6
   * - descriptor and link reads (3 cycles after the acknowledgement)
     - 4
   * - a cut sequence-controlled frame reported to the tracker and its go-back in the queue manager
     - 4
   * - a transmit stream's list of frames in its port and FIFO, reported one a cycle (at most six frames, one cycle lost to a cut from the walk, one to the last frame's entry)
     - 8

These overlap, and the longest is 8 cycles. We fix the soft reset at 64 cycles (533 ns), eight times that, which costs nothing because soft resets are rare. The port end is then released two edges of its own clock later (at most 40 ns for a running port clock). The pages of a frame that a soft reset drops go back through the free port, which serves four requesters in turn. They may finish after the reset ends, and ``FREE_PAGES`` should be checked once traffic has drained.

Die size
--------

The pad ring sets a minimum die. The long sides carry 27 pads of 80 um (north) and 13 (south), and the short sides 19 each. With 180 um corners, 70 um bond pads and 70 um from the bond pads to the seal ring, the ring alone needs

::

   width  = 27 x 80 + 2 x 180 + 2 x (70 + 70) = 2,800 um
   height = 19 x 80 + 2 x 180 + 2 x (70 + 70) = 2,160 um

Inside the pad cells that leaves 2,160 x 1,520 um. We allow 40 um on each side for the chip's core ring and 10 um between the core partition's outline and its core area. The minimum ring then holds a core area of 2,060 x 1,420 um (2.93 mm2).

The core partition is sized for 52% starting utilization, counting standard cells and macros over its core area:

::

   core area >= (cell area + macro area) / 0.52

   macro area = 8 x 685.49 x 219.77 + 2 x 416.64 x 118.78
              = 1.205 + 0.099 = 1.304 mm2

   cell area  = about 6,000 scan flops x 63.5 um2 + 25,000 other cells x 7 um2
              = 0.38 + 0.17 = 0.55 mm2 (estimate)

   core area >= (0.55 + 1.304) / 0.52 = 3.57 mm2

That is more than the 2.93 mm2 inside the minimum ring, so utilization sets the die. The cell area is an estimate until the first synthesis, and each further 0.1 mm2 of cells adds 0.19 mm2 of core area (about 85 um of core height).

That was the estimate of the plan. The trial synthesis at four sessions gave 0.683 mm2 of standard cells without the mapper's buffers (41,241 cells), so the core needs (0.683 + 1.304) / 0.52 = 3.822 mm2. We take a core partition of 2,287.2 x 1,710 um, whose core area is 3.822 mm2 (52.0%), and the die is 2,987.2 x 2,410 um. The physical design note gives the bands and margins (run record 004).

The outline is fixed at RTL freeze from the first synthesis.

Floorplan
---------

Every ingress stream writes any bank and every egress stream reads any bank, so the banks and tables face one shared region of logic.

- Three banks stand along the north edge in R0 and three along the south edge in MX, each row flush with its edge and with its pin edges facing the middle. The two gaps in each row carry that edge's pins.
- The other two banks and the two tables stand back to back in the middle of the core, bank 6 and the descriptor table facing north, bank 7 and the link table facing south. A 90 um channel between the banks and the tables holds no cells, so that the clock trunk and the wires between the two halves can cross the middle row there as well as round its ends.
- Each bank's and table's read data registers sit beside its pins.
- ``rx_port``, ``tx_port`` and their crossing FIFOs take the west edge (channel A) and the east edge (channel B), which no macro covers, and the host ports lie below the north row's gaps. The rest is placed by the tool in the region between the rows.
- The core's pins sit on the edge that faces their pads, in the stretches that no macro covers. Signals are routed on Metal1 to Metal5.

An earlier floorplan stood the banks in two columns around a vertical spine with channels between facing rows, and every global route of it overflowed where the channels crossed the spine (run records 008 to 015).

The pad ring order, the placement as built, the power grid and the pad delays are given in the physical design note. The core's own port budgets, and the point that each level counts them from, are given in the integration note (*Chip integration*, Timing across the boundary).

Power
-----

The core runs from one 1.2 V supply and the pads from 3.3 V. Each side of the ring has one core and one I/O supply pair (16 supply pads), and there is one power domain with no power gating. Clock gates stop idle registers. The power figure comes from signoff with the activity of the sustained workload.

The core's grid uses Metal1 rails, Metal5 straps across the whole core (crossing the SRAMs' Metal4 supply pins) and TopMetal1 straps, with the core's supply pins on TopMetal1. The chip adds a core ring and TopMetal2 straps joined to the supply pads. TopMetal2 lines keep 5 um apart where one is wider than 5 um and they run side by side for more than 50 um, power straps and rings included.

Static IR drop may reach 3% of 1.2 V per rail at full load. Because the drops of the two levels add, the limit is split between them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - per rail
   * - ``leatherback_chip`` (pads, ring, TopMetal2)
     - 1.0%
     - 12 mV
   * - ``leatherback_core`` (core pins to cell rails)
     - 2.0%
     - 24 mV
   * - total
     - 3.0%
     - 36 mV
