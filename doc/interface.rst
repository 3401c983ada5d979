Leatherback-RFS interface
=========================

Leatherback-RFS relays CCSDS Proximity-1 Version-3 transfer frames between a two-channel proximity radio and a downlink controller (the host). Frames from the host go forward to the radio's transmit channels A and B. Frames from the radio's receive channels A and B go back to the host. Up to ``NUM_SESSIONS`` surface sessions are served at once (4 in this chip, set from the trial synthesis), each with its own pass window, and sequence-controlled forward frames are held until the surface acknowledges them.

This note gives what is seen at the pins and registers, fully enough to verify from. Every number that a testbench needs is given here once.

Pins
----

All signal pins are 3.3 V pads. Inputs without a named clock are asynchronous.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - own
     - 120 MHz core clock, and the scan clock in test mode
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test mode and scan shift enable, 0 in use
   * - ``host_clk``
     - in
     - own
     - 50 MHz host interface clock
   * - ``host_fwd_data[7:0]``, ``host_fwd_valid``, ``host_fwd_start``
     - in
     - ``host_clk``
     - forward frame bytes from the host
   * - ``host_fwd_ready``
     - out
     - ``host_clk``
     - the chip takes a forward byte in this cycle
   * - ``host_ret_data[7:0]``, ``host_ret_valid``, ``host_ret_start``
     - out
     - ``host_clk``
     - return frame bytes to the host
   * - ``host_ret_ready``
     - in
     - ``host_clk``
     - the host takes a return byte in this cycle
   * - ``rxa_clk``, ``rxb_clk``
     - in
     - own
     - receive clocks forwarded by the radio, up to 50 MHz, may stop once at least three rising edges have followed the last nibble of a frame
   * - ``rxa_data[3:0]``, ``rxa_valid``, ``rxa_start`` (and ``rxb_*``)
     - in
     - ``rxa_clk`` (``rxb_clk``)
     - receive nibbles
   * - ``txa_clk``, ``txb_clk``
     - out
     - core/2
     - forwarded transmit clocks, 60 MHz
   * - ``txa_data[3:0]``, ``txa_valid``, ``txa_start`` (and ``txb_*``)
     - out
     - ``txa_clk`` (``txb_clk``)
     - transmit nibbles
   * - ``txa_ready``, ``txb_ready``
     - in
     - async
     - the radio can take a new transmit frame
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI mode 0 register port, up to 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI read data, 0 when not driven by a read
   * - ``irq``
     - out
     - async
     - interrupt, high active level

Note that ``txa_clk`` runs at 60 MHz, half the core clock. Transmit data changes on the rising edge of the internal ``clk_half``, and ``txa_clk`` is a second divide-by-2 of the core clock taken on its falling edge, so its rising edge comes 1.5 core periods (12.5 ns) after each data change and 4.17 ns before the next.

Frames
------

A frame on every port is the transfer frame (5 header bytes and the data field) followed by its CRC-32, most significant byte first. The header is used as follows.

.. list-table::
   :header-rows: 1

   * - bits (from the first transmitted)
     - field
     - use
   * - 2
     - version number
     - relayed, not checked
   * - 1
     - QoS indicator
     - 0 sequence-controlled, 1 expedited
   * - 1
     - PDU type
     - 0 user data, 1 protocol data (a PLCW on the return link)
   * - 2
     - data field construction
     - relayed
   * - 10
     - spacecraft identifier (SCID)
     - selects the session
   * - 1, 3, 1
     - physical channel, port, source-or-destination
     - relayed
   * - 11
     - frame length (FL)
     - transfer frame bytes less one, CRC excluded
   * - 8
     - frame sequence number
     - checked on sequence-controlled forward frames

A frame is accepted only when it holds 6 to 1,024 bytes before the CRC (FL from 5 to 1023), its CRC is right and its SCID names a valid session. A return frame of PDU type 1 must hold at least 7 bytes. A port reads exactly FL + 5 bytes after a start, CRC included, so a frame with a wrong FL is misframed until the next start. A start inside a frame ends the frame in progress as a length error and opens a new one. Bytes outside a frame are ignored and not counted. An oversize frame is read to its end and dropped.

The CRC-32 is that of the CCSDS Proximity-1 Space Link Protocol, Coding and Synchronization Sublayer, annex C. It uses the generator x^32 + x^23 + x^21 + x^11 + x^2 + 1 over the header and data, most significant bit first, with the register preset to all zeros and no final inversion. The CRC is checked and stripped at ingress and regenerated at egress, so the header and data leave the chip exactly as they came in.

A PLCW is the first two data bytes of a return frame of PDU type 1 (bytes 5 and 6). Its bits, from the first transmitted, are the format identifier (1), the SPDU type (2), the physical channel (1), the retransmit flag (1), the expedited frame counter (3) and the report value R (8). Only the retransmit flag and R are used.

Port timing
-----------

**Receive.** On each rising ``rxa_clk`` with ``rxa_valid`` high, ``rxa_data`` carries one nibble, high nibble of each byte first. ``rxa_start`` marks the first nibble of a frame and is only read when ``rxa_valid`` is high. Cycles with ``rxa_valid`` low are pauses. The radio has no ready signal, so a frame of PDU type 0 that finds no free page is dropped and counted.

**Transmit.** Every rising ``txa_clk`` edge finds a stable nibble. ``txa_valid`` is high for every nibble of a frame, and ``txa_start`` with the first. Frames leave back to back with no idle nibble while frames are eligible and the radio is ready. A frame starts only while ``txa_ready`` is high, as seen after its synchronizer (at most 4 core cycles). Once started, a frame is sent to its end.

**Host input.** A byte is taken on each rising ``host_clk`` with ``host_fwd_valid`` and ``host_fwd_ready`` both high. ``host_fwd_start`` marks the first byte of a frame. ``host_fwd_ready`` falls when the port's crossing FIFO is nearly full, when the buffer's free pages are at or below ``HOST_RESERVE``, and while the port is in reset.

**Host output.** A byte moves on each rising ``host_clk`` with ``host_ret_valid`` and ``host_ret_ready`` both high. Data, start and valid are held while ``host_ret_ready`` is low. ``host_ret_start`` marks the first byte of a frame. Frames follow back to back while frames are eligible.

SPI
---

The port is an SPI mode 0 slave. ``spi_mosi`` is sampled on each rising ``spi_sclk`` while ``spi_cs_n`` is low, most significant bit first. An access starts with a command byte (bit 7 is 1 for a read) and an address byte.

- A write sends 32 data bits after the address. It takes effect after the 48th rising edge.
- A read sends 8 turnaround bits after the address, then the chip returns 32 data bits. ``spi_miso`` changes on the rising edge just after the master has sampled the previous bit, so data bit 31 is driven after edge 24 and sampled by the master at edge 25, and bit 0 at edge 56.
- An access cut short by ``spi_cs_n`` rising has no effect. Extra edges are ignored.
- ``spi_cs_n`` must be high for at least 200 ns between accesses, and falls at least half an SPI period before the first rising ``spi_sclk``.
- ``spi_cs_n`` must be high while ``rst_n`` is low. An access that overlaps ``rst_n`` is lost.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0, and writes to read-only registers or to unused addresses are ignored. A read of a write-only register returns 0. Counters are 16 bits and saturate at 0xFFFF.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C420100
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - soft resets: bit 0 receive A, 1 receive B, 2 host input, 3 transmit A, 4 transmit B, 5 host output. Writing 1 starts a reset of 64 core cycles; a read shows resets still running
   * - 0x02
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [NUM_SESSIONS-1:0] reuse-limit flush of session s, [16] receive frame dropped for lack of pages, [17] PLCW dropped
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x04
     - ``HOST_RESERVE``
     - RW
     - 48
     - [8:0] pages that only the receive streams may take, at most 239, so that the host can always take a 16-page frame
   * - 0x05
     - ``FWD_QUOTA``
     - RW
     - 104
     - [8:0] forward pages that one session may hold
   * - 0x06
     - ``REUSE_LIMIT``
     - RW
     - 3
     - [3:0] go-backs allowed without progress of V(A)
   * - 0x08
     - ``TIME``
     - RO
     - 0
     - microseconds since reset, counted in core cycles (120 a tick)
   * - 0x09
     - ``FREE_PAGES``
     - RO
     - 256
     - [8:0] pages on the free list, which a PLCW frame never takes
   * - 0x0A
     - ``FLUSH``
     - WO
     - 
     - [3:0] session whose forward queues are flushed
   * - 0x0B
     - ``SEQ_SET``
     - WO
     - 
     - [7:0] number, [11:8] session: sets V(S), V(A) and the expected number. Ignored while the session's sequence-controlled forward queue holds a frame
   * - 0x10, 0x11, 0x12
     - ``FRAMES_RXA``, ``_RXB``, ``_HOST``
     - RO, a write clears
     - 0
     - frames accepted by each ingress port, PLCW frames included, whether the tracker takes or drops them
   * - 0x13, 0x14, 0x15
     - ``CRC_RXA``, ``_RXB``, ``_HOST``
     - RO, a write clears
     - 0
     - frames dropped for CRC
   * - 0x16, 0x17, 0x18
     - ``LENGTH_RXA``, ``_RXB``, ``_HOST``
     - RO, a write clears
     - 0
     - frames dropped for length
   * - 0x19
     - ``UNKNOWN_SESSION``
     - RO, a write clears
     - 0
     - frames of every port with no valid session
   * - 0x1A
     - ``NO_BUFFER``
     - RO, a write clears
     - 0
     - receive frames of PDU type 0 dropped for lack of pages
   * - 0x1B
     - ``SEQ_DROP``
     - RO, a write clears
     - 0
     - sequence-controlled forward frames out of order
   * - 0x1C
     - ``QUOTA_DROP``
     - RO, a write clears
     - 0
     - forward frames over their session's quota
   * - 0x1D
     - ``PLCW_ACCEPTED``
     - RO, a write clears
     - 0
     - PLCWs accepted
   * - 0x1E
     - ``PLCW_DROPPED``
     - RO, a write clears
     - 0
     - PLCWs outside the send window
   * - 0x1F
     - ``GOBACKS``
     - RO, a write clears
     - 0
     - go-backs of every session, a transmit cut's go-back included. A reuse-limit flush is not a go-back
   * - 0x40 + 8s
     - ``SESS_CFG``
     - RW
     - 0
     - [9:0] SCID, [12] channel (0 A, 1 B), [15] valid
   * - 0x41 + 8s
     - ``WIN_START``
     - RW
     - 0
     - window start in ``TIME`` units
   * - 0x42 + 8s
     - ``WIN_END``
     - RW
     - 0
     - window end in ``TIME`` units
   * - 0x43 + 8s
     - ``SESS_TIMERS``
     - RW
     - 0x1F40_4E20
     - [15:0] acknowledgement timeout in microseconds (0 off), [31:16] round-trip hold-off in microseconds
   * - 0x44 + 8s
     - ``SEQ_STATUS``
     - RO
     - 0
     - [7:0] V(S), [15:8] V(A), [23:16] expected forward number
   * - 0x45 + 8s
     - ``QUEUE_STATUS``
     - RO
     - 0
     - frames queued: [7:0] forward sequence-controlled, [15:8] forward expedited, [23:16] return sequence-controlled, [31:24] return expedited. Each count saturates at 255
   * - 0x46 + 8s
     - ``FWD_PAGES``
     - RO
     - 0
     - [8:0] forward pages held by the session

A session's window is open while (``TIME`` - ``WIN_START``) mod 2^32 is less than (``WIN_END`` - ``WIN_START``) mod 2^32. The window status is registered, so it follows ``TIME`` by at most two core cycles.

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

Sessions and queues
-------------------

Each session has four queues: forward and return, each in two classes. A frame's SCID is compared with every valid ``SESS_CFG`` entry, and the lowest matching session takes it. A return frame of PDU type 0 joins the return queue of its class. A return frame of PDU type 1 is a PLCW report for the session's forward link. Its report reaches the tracker whatever the free count, and it is not passed to the host. A forward frame joins the forward queue of its class, and leaves on the session's channel.

A forward frame is checked in this order, and the first failure drops it and is counted:

1. CRC and length.
2. Session lookup.
3. Sequence: a sequence-controlled frame is accepted only when its number equals the session's expected number, which then advances by one. The expected number is readable in ``SEQ_STATUS``, so the host can resend a lost frame.
4. Quota: the frame's pages and the pages the session already holds (``FWD_PAGES``, which falls when the pages return to the free list) must not exceed ``FWD_QUOTA``. A frame dropped here does not advance the expected number.

The host stream takes a new page only while ``FREE_PAGES`` is above ``HOST_RESERVE``. The receive streams may take every page, so with the reset values the receive channels have 48 pages (three maximum frames) that the host cannot take. ``FWD_QUOTA``'s reset value, 104, is half of the pages the host may use, so two overlapping passes both get room.

Scheduling
----------

**Forward.** A forward queue is eligible when its session is valid and its window open, it holds an unsent frame or one waiting to be resent, the session's channel stream can take a frame, no flush of the session is running and, for a new sequence-controlled frame, fewer than 127 frames are sent and unacknowledged. The 127-frame limit applies to new frames only, so a full window never blocks its own resends. Expedited queues go before sequence-controlled ones. Each channel keeps its own round-robin pointer for each class, moved only by that channel's grants, so every session of a channel is served in turn whatever the other channel does.

**Return.** A return queue is eligible when it holds a frame. Sessions whose window is open go first, then the rest, so a frame received in a window is never stranded after it closes. Within each group expedited goes before sequence-controlled, in round robin among sessions.

One forward and one return frame can be granted in each core cycle. A granted frame is sent whole. Grants overlap the end of the previous frame, so back-to-back frames leave no idle cycle at the pins.

Go-back-N
---------

For each forward session the chip keeps V(S), the number of the next sequence-controlled frame to send, and V(A), the oldest unacknowledged one. A sequence-controlled frame counts as sent when it is granted to its channel, which can be some microseconds before its first nibble leaves the pins. A sent sequence-controlled frame stays queued until it is acknowledged. A PLCW with report value R is checked as follows.

1. R is accepted only when (R - V(A)) mod 256 is at most (V(S) - V(A)) mod 256. Any other PLCW is dropped, counted, and sets ``IRQ_STATUS`` bit 17.
2. Every frame before R is acknowledged and released, and V(A) becomes R. A frame that is being sent is released when its send ends. If the send position lies behind R, it moves up to R, so an acknowledged frame is never sent again. No sequence-controlled frame of the session is granted, and no go-back taken, until the released frames have left the queue.
3. If the retransmit flag is set and frames remain outstanding, the send position goes back to V(A), unless the flag is held off. Frames are then sent again from V(A), re-read from the buffer.

A set flag is held off while the send position has not yet passed the last frame sent before the previous go-back, and, if it reports the same R as that go-back, until the session's round-trip hold-off has passed since the last resent frame was sent. So one lost frame costs one go-back, however many repeated requests are still in flight.

The acknowledgement timer resends a frame that the receiver never saw, such as the last frame of a burst. It restarts whenever a sequence-controlled frame is sent or V(A) advances, and counts only while the window is open and frames are outstanding. When it runs out, the session goes back to V(A) as for a set flag.

Each go-back counts against the reuse limit. When a session would go back more than ``REUSE_LIMIT`` times without V(A) advancing, its sequence-controlled forward queue is flushed instead, its bit in ``IRQ_STATUS`` is set, and V(S) and the expected number are set to V(A).

A ``FLUSH`` write releases every frame of both forward queues of the session, and sets V(S) and the expected number to V(A). Releases still pending from an acknowledgement are folded into the flush, and no forward frame of the session is granted until the flush has ended. A flush takes at most 6 core cycles per queued frame (about 10.7 us for 256 one-page frames), and its end is seen when the session's forward counts in ``QUEUE_STATUS`` read 0. The host then resends from V(A).

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through one synchronizer per clock domain. The SPI port is the exception, because its clock runs only during accesses: it is released with the core reset, and its bit counter is held in reset while ``spi_cs_n`` is high. ``rst_n`` must be low for at least 100 ns. After it rises every register holds its reset value, every page is free and every session is invalid.

A soft reset from ``CONTROL`` lasts exactly 64 core cycles (533 ns) and then is released through the port's own synchronizer. While a port is in reset no transfer is accepted at its pins.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - receive or host input port
     - pins ignored (``host_fwd_ready`` low); the frame in flight is dropped and its pages freed, uncounted; queued frames stay
   * - transmit or host output port
     - outputs go low at once. Every return or expedited frame granted to the port whose end has not left its pins is lost and its pages freed. Every sequence-controlled frame granted to a transmit port whose end has not left its pins stays queued and sends its session back to V(A) once, without counting against the reuse limit. A frame's end has left the transmit pins when its last nibble has stood on them for a full ``clk_half`` period before the reset asserts, up to the rising edge of the forwarded clock that captures it. Queued frames are sent after the reset
   * - ``rst_n``
     - every port, queue and register

Pages freed by a reset may return to ``FREE_PAGES`` a few cycles after the reset ends.

A frame whose start comes within 4 cycles of its port's clock after a reset ends is either received whole or ignored whole. An SPI access may start in the first core cycle after ``rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two streams write, or read, one bank in one cycle
     - round robin per bank and port; the loser waits one cycle and nothing is lost
   * - requests on the link or descriptor table in one cycle
     - egress reads go first, the others in round robin; invisible at the pins
   * - PLCWs for one session from both receive ports in one cycle
     - receive A's is taken first
   * - frames of one return queue from both receive ports
     - a frame joins its queue when its checks end in the core. Frames whose last nibbles come less than three periods of the slower receive clock and 100 core cycles apart (893 ns at 50 MHz) may be queued in either order, and frames further apart are queued in the order of their last nibbles
   * - PLCW against a send in progress
     - an acknowledged frame on the wire is sent whole and freed at its end; a go-back applies to the next grant
   * - window closes against a grant
     - a frame granted before the registered status falls is sent whole
   * - SPI write to ``SESS_CFG`` of a session in use
     - takes effect for the next lookup and grant; queued frames keep their session, and a cleared valid bit stops forward grants but not return ones
   * - ``FLUSH`` or reuse-limit flush against an enqueue
     - the frame is checked against the expected number set by the flush
   * - PLCW against ``FLUSH`` of its session
     - a PLCW taken before the flush is folded into it, and one taken after it meets V(S) = V(A) and is dropped unless R = V(A). A PLCW is taken by the tracker at most three rising edges of its receive clock and 100 core cycles after the edge that samples its last nibble (893 ns at 50 MHz). The host reads the expected number in ``SEQ_STATUS`` once the flush has ended
   * - soft reset against traffic
     - as in the reset table; the other ports carry on

Test mode
---------

With ``test_mode`` high every clock is taken from ``clk`` and only ``rst_n`` resets flops. With ``scan_en`` high as well, eight scan chains shift from ``host_fwd_data[i]`` to ``host_ret_data[i]``, and what the flops hold is the tester's. With ``scan_en`` low the chip captures: every flop takes its functional input on the rising edge of ``clk``, and the ports work as in the table below. A tester relies on this in its capture cycles. In test mode ``clk`` runs at most at the scan clock's 20 MHz (period 50 ns), because test mode is timed only on ``scan_clk``.

``test_mode`` may rise while ``rst_n`` is high, provided that ``clk``, ``host_clk``, ``rxa_clk``, ``rxb_clk`` and ``spi_sclk`` are low, ``spi_cs_n`` is high and no frame is on any input. The chip then keeps what it holds, so it can be set up in functional mode first. ``test_mode`` falls only while ``rst_n`` is low, and ``scan_en`` changes only while ``clk`` is low.

.. list-table:: Function in test mode with ``scan_en`` low
   :header-rows: 1

   * - item
     - function
   * - port clocks
     - every port samples its inputs and changes its outputs on the rising edge of ``clk`` in place of its own clock, so a receive or transmit port moves one nibble and a host port one byte per ``clk`` cycle; ``host_clk``, ``rxa_clk``, ``rxb_clk`` and ``spi_sclk`` are not read
   * - ``txa_clk``, ``txb_clk``
     - toggle on every falling edge of ``clk``; they are no strobe for the transmit data in test mode
   * - ``txa_ready``, ``txb_ready``, ``host_ret_ready``, ``host_fwd_ready``
     - as in functional mode, on ``clk``
   * - ``rst_n``
     - asserts and releases every flop directly, without a synchronizer; it is low for at least 100 ns and rises while ``clk`` is low. Afterwards every register holds its reset value, as in functional mode
   * - SPI
     - the bit counter is cleared only by ``rst_n`` and counts every rising edge of ``clk`` while ``test_mode`` is high. The port therefore takes one access after ``test_mode`` rises or ``rst_n`` rises, whose first bit is sampled on the first rising edge of ``clk``, with ``spi_cs_n`` low from that edge to the end of the access. Later accesses are undefined until the next ``rst_n``
   * - soft reset of a transmit or host output port
     - lasts 64 ``clk`` cycles. Only the frame that the port's stream in the core is sending is cut. A cut return or expedited frame is lost and its pages freed, and a cut sequence-controlled frame stays queued and its session goes back to V(A). No word reaches the port's crossing FIFO in those 64 cycles. The port itself and its FIFO are not reset, and the outputs do not go low, so the words already in the FIFO are sent
   * - soft reset of a receive or host input port
     - undefined: the port is not reset, and what its stream takes from the frames at its pins is undefined until the next ``rst_n``

A frame whose last word reached the FIFO before the soft reset is not cut. It leaves whole and starts no go-back. A cut frame never leaves whole: its words that reached the FIFO leave (none or more), and the port then takes the next words that its stream writes as the rest of the same frame. The pins then carry the cut frame's first words and the next frame sent as one frame, with ``txa_start`` once, ``txa_valid`` low in the cycles between the two parts and one CRC over both, so its length exceeds what its FL gives. The frame after that one is sent as usual.

For example, when a session's only queued frame F is sequence-controlled and V(A) is F, a soft reset of its transmit port at any point of F's send leaves F whole at the pins exactly once, alone or after some of its own first words in one joined frame.
