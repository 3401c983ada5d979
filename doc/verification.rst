Verification
============

The chip testbench (``tb/leatherback_tb.sv``) drives the chip's pins and nothing else. Its checks were written from the interface note alone. Two stimulus patterns of the buffer run were later aimed at RTL structures that the mutation check found untested, but what they check still rests on the note. The design stands once as ``dut``, and the bench never reaches inside it. The one check that has to see inside, the grant-to-first-word monitor, is bound in only in a build of its own (*Grant to first word*).

Bench structure
---------------

The bench is built from three files.

- ``tb/lb_model.sv`` holds the reference model and the scoreboard. The model contains CRC-32, the frame and PLCW builders, a framer for each ingress port, the forward and return queues of every session, V(A), V(S) and the expected number, the go-back-N and reuse-limit rules, the page count and the counters.
- ``tb/lb_ports.sv`` holds a driver for each receive channel, the host input driver, a monitor for each transmit channel and the host output monitor, which also drives ``host_ret_ready``.
- ``tb/leatherback_tb.sv`` holds the clocks, the SPI master, the surface receiver, the traffic generators, the runs and the watchdog.

``tb/lb_ports.sv`` also holds the grant-to-first-word monitor, which no file of the bench instantiates. ``tb/lb_first_word_bind.sv`` binds it into the egress streams, and ``tb/first_word_runs.sh`` builds and runs the bench with that file added.

The drivers feed every byte or nibble that the chip takes into the model's framer, so the model sees exactly what the port sees. That includes misframed bytes, starts inside a frame and bytes outside any frame. Each completed frame is classified in the order of the interface note (length and CRC, session lookup, sequence, quota) and then queued, counted or treated as a PLCW. Register writes reach the model at the 48th rising ``spi_sclk`` edge, when the chip takes them.

Every frame that leaves on a transmit channel or the host output is checked for its CRC, its session and channel, and its place in its queue. A frame must match the head of its queue byte for byte. A sequence-controlled frame must be the next number to send, or the target of a go-back that the model predicted. A frame that matches nothing is an error, and so is a predicted frame that never comes out. Where the interface note leaves an order free, between sessions for example, the bench checks only what it fixes. That is the order within a queue, class priority, the window groups of the return direction and the round robin among sessions.

The SPI master is one process, and a register access only hands it the command and waits for the end. Each run also starts in a process of its own. Verilator inlines a task into every caller, so with the edge loop in each of several hundred register accesses and every run in the main process, the generated C++ held one function for all runs, and compiling it took most of the bench check.

The surface receiver stands for the far end of the forward link. It acknowledges each sequence-controlled frame in order with a PLCW on the session's receive channel, drops chosen frames as if they were lost on the air, and asks for a retransmission after every frame that arrives out of order. Because it keeps asking until the resent frame arrives, it tests that one loss costs exactly one go-back.

Clocks and pins
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - how the bench uses it
   * - ``clk``
     - ``+period_ns`` (8.333 ns), 50 ns in test mode
     - core clock; TIME and windows are derived from it (120 cycles a microsecond)
   * - ``host_clk``
     - 20 ns
     - host inputs change and host outputs are sampled at the falling edge, half a period from the chip's sampling edge
   * - ``rxa_clk``, ``rxb_clk``
     - 20 ns
     - driven by the bench with different phases, data changes at the falling edge
   * - ``txa_clk``, ``txb_clk``
     - chip outputs
     - transmit pins are sampled at their rising edge
   * - ``spi_sclk``
     - 100 ns
     - runs during accesses, ``spi_cs_n`` high for 250 ns between them, and gives one pulse before the first reset

``scan_en`` stays at 0. ``test_mode`` is 0 except in the test mode run, which raises it only while ``clk``, ``host_clk``, ``rxa_clk``, ``rxb_clk`` and ``spi_sclk`` are low, ``spi_cs_n`` is high and every input is idle. The bench then runs ``clk`` at 50 ns and keeps the other four clocks low, because the chip reads only ``clk`` in test mode. Every driver and monitor takes its edges from ``clk`` instead of its own clock. Inputs change at the falling edge, and the transmit and host output pins are sampled there too, since transmit data changes on the rising ``clk`` and ``txa_clk`` is no strobe. The one SPI access that test mode allows is clocked by ``clk`` from its first rising edge, with ``spi_mosi`` changed and ``spi_miso`` sampled at the falling edge. ``test_mode`` falls only while ``rst_n`` is low, and the functional clocks start again with it.

``rst_n`` starts high and is low for 200 ns from 50 ns at the start of each run, and for exactly 100 ns in the chip reset run. In test mode it is low for 150 ns and rises while ``clk`` is low. Before that first reset the bench raises ``spi_sclk`` once for 20 ns with ``spi_cs_n`` high, as a master does when it talks to another device on the bus. Both give the flops' edge-triggered reset models an edge to act on from a random start (see the gate-level results under *Results*).

Runs
----

Each run is one entry of the bench's plusargs. A run passes when its last line is ``BENCH PASS``. Every mismatch prints ``BENCH FAIL`` with the time and what was expected, and a watchdog ends a run at 20 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - All six ports at full rate for 200 us: four sessions on both channels, both classes in both directions, losses on the air with repeated retransmit requests, stale PLCWs, random starting numbers. Every go-back that the model predicts must be seen on the pins, and GOBACKS must match. Prints ``FIGURE rate_pct`` and the steady window for power.
   * - ``+test=gobackn``
     - Acknowledgement, repeated and stale PLCWs (behind V(A), ahead of V(S), from the other receive port), PLCW drop interrupt, one go-back for two requests in flight, a request held by the round-trip hold-off and one that acts after it, the reuse limit with its flush, IRQ_STATUS bit and ``irq``, resending from V(A), a lost last frame resent by the acknowledgement timer, the timer standing still while the window is closed, one loss against many requests, the 127-frame send window, SEQ_SET ignored while frames are queued, and numbers wrapping at 256. Last, the acknowledgement timer of each of sessions 1 to 3 must resend its lost frame, with the margin below counted from the frame's first send.
   * - ``+test=errors``
     - On each ingress port: bad CRC, unknown session, oversize frames (FL 1024, and FL 2047 on the host), short frames (FL 0 and 4), a PLCW one byte short, a start inside a frame, FL too short (CRC read from the data) and too long (ended by the next start), bytes outside a frame, pauses inside a frame and a start on a low nibble. Each is counted in its register and nothing comes out. Then a sequence-controlled host frame lost to its CRC leaves a gap that drops the next frames until the host resends from the number in SEQ_STATUS. Then two valid sessions share one SCID, and the lower one takes its frames until its valid bit is cleared. Last, in four rounds all three ingress ports drop a 1,024-byte frame with a bad CRC together, the host frame ending 0 to 120 ns before the receive frames, and the frames that follow at once on both receive channels must reach the host output intact. The model's CRC-32 must give 0x51693C0C over the ASCII string "123456789". A 6-byte frame with the standard's CRC (``20 01 00 05 00 A5 C6 C5 6F 74``) on receive A and on receive B must reach the host output exactly as sent, the same frame with the CRC of an all-ones preset must be dropped for its CRC, and the frame sent by the host must leave ``txa_*`` and then ``txb_*`` exactly as sent.
   * - ``+test=buffer``
     - A session filled to FWD_QUOTA and one frame over it, which does not use its number. The host share filled with unacknowledged frames so that ``host_fwd_ready`` falls, with both receive channels at full rate with frames of up to 1,024 bytes and no receive frame lost. The slow acknowledgement then frees the share. A FLUSH of one session lets another session's stalled traffic through, and after each FLUSH write the forward counts in QUEUE_STATUS must read 0 within 6 core cycles per queued frame. With HOST_RESERVE at 0 the host takes every page and a receive frame is dropped for lack of pages (NO_BUFFER, IRQ_STATUS bit 16, ``irq``). Then every bank but one is filled, and receive A and the host write into that bank at once, so their writes meet in its arbiter and every frame must still arrive intact. Last, on each transmit channel in turn, short expedited frames end while the free walk returns a flush of the other channel's 1,024-byte frames, which leaves the port with three frames in flight. The 1,024-byte frame behind them is acknowledged while it is read, or is expedited, and FREE_PAGES must return to 256 after each case. Then, with HOST_RESERVE at 0 and six frames of one session sent and unacknowledged, return frames of another session fill the buffer until FREE_PAGES reads 0, and a PLCW for the six frames (R = V(S)) on receive A must still be accepted: PLCW_ACCEPTED 1, V(A) = R, NO_BUFFER 0, IRQ_STATUS bit 16 clear, and the six frames' pages back on the free list.
   * - ``+test=windows``
     - A window closing on waiting return frames, which are still delivered behind the sessions whose window is open. Forward frames held before their window opens and after it closes, and a cleared valid bit holding them. Sessions 0 and 2 on channel A and session 1 on B served in turn with both classes, while channel B's grants interleave and ``txa_ready`` toggles.
   * - ``+test=spi``
     - The reset value of every register, read-write masks, writes to read-only and unused addresses, TIME counting microseconds, a cut access and one with extra edges, W1C and ``irq``, ``spi_miso`` at 0 outside read data. IRQ_ENABLE, FWD_QUOTA and REUSE_LIMIT are read again one core cycle after their first read, so that both phases of the core clock are sampled. A start in every cycle of three ports saturates the three length counters at 0xFFFF, two reads show they do not clear on read, and any write clears them.
   * - ``+test=softreset``
     - Each port's soft reset alone in mid-traffic, with the other ports carrying on. Receive ports lose the frame in flight, uncounted, and keep queued frames, and a short frame is started one cycle later in each of 16 resets across the end of the reset. The host input keeps ``host_fwd_ready`` low for the reset and takes the next frame in its first cycle. The transmit ports lose an expedited frame on the wire and resend a cut sequence-controlled frame from V(A) with REUSE_LIMIT at 0, so the go-back must not use the limit. The host output loses the frame on the wire. Then all six resets at once. Last, transmit A is reset with the CONTROL write's 48th edge 1.0, 0.6, 0.3 and 0.1 us before the last nibble of a 1,024-byte sequence-controlled frame F, alone and with a 6-byte frame of its session granted behind it, with the acknowledgement timer off and REUSE_LIMIT at 0. F and the frame behind it must leave whole exactly once more from V(A), GOBACKS must rise by exactly one, and no flush may follow. After that, three sequence-controlled frames of session 0 leave channel A whole and stay unacknowledged, and transmit A is reset once the port is idle, 5 us after their last nibble: the reset cuts nothing, so no frame may leave for 30 us, GOBACKS, SEQ_STATUS and IRQ_STATUS must not change, and a PLCW with R = V(S) must then free every page (the same follows for session 1 on channel B with transmit B's reset).
   * - ``+test=chipreset``
     - ``rst_n`` for 100 ns after random traffic on every port and during running soft resets, with an SPI read and frame starts in the first cycle after it ends. The reset is then swept in steps of one and two core cycles over a host frame and a receive frame crossing into the core and out. After each reset the registers read their reset values and every page is free, and at the end the chip carries traffic again.
   * - ``+test=models``
     - One stage for each finding of the protocol models (*Protocol models*, Findings), with the two requests swept against each other cycle by cycle, and the requests that meet in the interface note. M1 raises ``txa_ready`` from 4 core cycles before to 8 after the 48th edge of a FLUSH write that releases the waiting frame. A FLUSH is also written 0 to 12 cycles after an enqueue, and during the release of 30 acknowledged frames of another session. M2 lets the acknowledgement timer go back while the PLCW that acknowledges the frame is on its way. M3 raises ``txa_ready`` 0 to 24 cycles after an acknowledgement with releases pending, and 0 to 16 cycles after a go-back past three releases. M4 resends a lost frame with 127 frames outstanding. P1 meets an enqueue with the grant of the last frame of its queue in both classes, P2 a go-back with the read that moves the send position, and P3 a go-back with the head read after a release, followed by a frame acknowledged on the wire. Last come PLCWs of two sessions on both receive ports within a core cycle or two, and a retransmit request overtaken by a PLCW that acknowledges every frame. Last, session 1 releases 30 acknowledged frames while session 3's PLCW for three frames arrives on the other receive port, from 150 ns before to 600 ns after session 1's, and both sessions must read empty queues. After every stage that releases frames, FREE_PAGES must return to 256.
   * - ``+test=mix +seed=N``
     - The workload's traffic with bad frames mixed in, random gaps, ``host_ret_ready`` at 75% and ``txa_ready`` or ``txb_ready`` dropped for up to 3 us at random. It prints its rate but no figure.
   * - ``+test=testmode``
     - Test mode with ``scan_en`` low, each stage after a chip reset and a set-up in functional mode of session 0 on channel A and session 1 on B. Ten frames on the six ports are carried whole, and each takes one ``clk`` cycle per nibble or byte. The one SPI access that test mode allows after ``test_mode`` rises reads ID. After ``rst_n`` in test mode the next allowed access reads session 0's SESS_CFG as 0, a frame for session 0 is dropped, and back in functional mode every register reads its reset value. Then come 64 sweep points, each with its own chip reset and set-up, in which the access is a CONTROL write that resets transmit A and B together. Each port's only frame F (8 and 9 bytes, sequence-controlled, V(A) at F) must leave whole exactly once, alone or after a proper prefix of itself in one joined frame with one CRC over both. Any other shape fails the run. In 29 points F enters the host input 0 to 28 ``clk`` cycles after the first edge. F cannot then leave before the write, so in the other 35 it is taken in functional mode while ``txa_ready`` and ``txb_ready`` are low, and they rise 0 to 34 cycles after the first edge. Between them, the reset meets every cycle from before F's first word leaves the core to after its CRC on both channels. The run checks that span from the pins, with F's first nibble in every cycle of it at some point, and prints how many points gave a joined frame.

The rate figure
---------------

``FIGURE rate_pct`` is the lowest of six port rates over the workload run, rounded down.

- For a receive port it is the nibbles of frames that the chip accepted (data frames that reached the host output, and PLCW frames when the PLCW counters account for every one sent) as a percentage of the nibbles that the bench drove with ``rx*_valid`` high.
- For the host input it is the bytes of frames that the model accepted as a percentage of the cycles in which the bench drove ``host_fwd_valid`` high. A cycle in which ``host_fwd_ready`` is low therefore counts against it.
- For an output port it is the pin cycles that carried a frame as a percentage of the pin cycles that carried a frame or in which one of the port's queues held an eligible frame while its ready input was high. Pin cycles are rising ``tx*_clk`` edges for a transmit channel and rising ``host_clk`` edges for the host output.

A frame counts as eligible from 1 us after its last byte entered the chip, which covers the ingress crossing, the CRC check, the enqueue, the grant and the egress pipeline. A sequence-controlled forward frame is eligible while it is unsent and fewer than 127 frames are outstanding, or from 1 us after a PLCW that sends its session back. A forward queue is eligible only while its session is valid and its window open. A transmit ready input counts as high from 1 us after it rose. The locked goal is 100.

Judgement where the interface note leaves room
----------------------------------------------

The bench accepts every outcome that the interface note allows, and no other. Where the note gives no bound, the bench uses the margins below.

- A frame granted before an acknowledgement, a go-back or a flush may still leave. We allow it when it starts within 1.5 us of the event, or when it is the first frame to start on its channel since, because a grant overlaps the end of the frame before it.
- From the 48th edge of a CONTROL write until 62 core cycles later a receive port is taken to be in reset, so a frame starting there must be ignored. For 400 ns after that a frame may be received whole or ignored whole. For the host input the same holds until six cycles after ``host_fwd_ready`` rises, and ready must rise between 62 core cycles and 64 core cycles plus 1 us after the write.
- A frame on a transmit or host output pin when its port is reset is cut. The bench resets these ports in the middle of 1,000-byte frames, so that no later frame can have been granted, except in the softreset run's last stage, which resets transmit A up to 0.1 us before the end of F and expects every cut frame to be sent again.
- FREE_PAGES is checked only when the ports are quiet. Pages held by a frame that is still arriving may be counted either way. Where every page must be free, FREE_PAGES is read again until it reads 256, for up to 30 us.
- The acknowledgement timer counts whole microseconds, so a resend from a 10 us timeout is accepted between 8.5 and 13 us after the acknowledgement that restarted it.

Grant to first word
-------------------

The specification bounds the time from a frame's ``grant_valid`` to the crossing FIFO write of its first word at 6 core cycles when the first read wins its bank and the FIFO has room (*Leatherback-RFS specification*, Grant to first word). No pin shows a grant, so the check must stand inside the design. Sign-off holds the bench to the pins and rejects any ``dut.`` path or ``bind`` in its files, and the mutant and netlist checks build the bench against flattened netlists in which the streams' signals no longer exist. We therefore keep the monitor out of the bench's file list. ``tb/first_word_runs.sh`` takes the build command of a ``signoff run ... --only bench``, adds ``tb/lb_first_word_bind.sv``, and runs the eleven runs of the bench on the result.

One monitor is bound into each of the three egress streams and sees only the stream's unit interface (*Unit interfaces*, Buffer manager and Egress crossing FIFO). A grant opens at ``grant_valid``. Its first read is the first new ``rd_req`` after it. The read has lost a bank arbitration when its ``rd_grant``, which is registered, comes later than the cycle after the request. Reads return in the order of their bank grants, and the ``fifo_write`` in the cycle after a read's ``rd_valid`` carries its word. Reads in flight are those requested and not yet at the FIFO. Because the stream never has more reads in flight than free entries, a grant with as many in flight as ``fifo_free`` shows has no room for its first read.

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - judged
   * - cut
     - a port soft reset or chip reset before the first word is written
     - no
   * - full FIFO
     - no room for the first read in the grant cycle
     - counted, with the worst count
   * - lost bank
     - the first read lost at least one bank arbitration
     - counted, with the worst count
   * - clear
     - none of the above
     - the first word must be written at most 6 cycles after the grant, else the run fails

A clear grant also fails the run when 7 cycles have passed without its first word. At the end of a run the bench prints one line per stream with the count and worst of each class, and ``FIGURE first_word_cycles`` with the worst clear grant of the three streams. ``+first_word_bound=N`` replaces the bound of 6, and is meant only for the bad-input check.

The figures below are the three streams together, from ``tb/first_word_runs.sh build/hT-bench-4 build/hT-first-word-4`` on the build of ``signoff run signoff/leatherback_chip.toml --only bench --out build/hT-bench-4``. Every run passes, and ten runs print ``FIGURE first_word_cycles 6``. The spi run carries no frames and prints no figure. One first read lost its bank in the buffer run, and its word came in 7 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - clear grants
     - worst clear (cycles)
     - lost bank (worst)
     - full FIFO (worst)
     - cut
   * - ``workload``
     - 24
     - 6
     - 0 (0)
     - 126 (18)
     - 0
   * - ``gobackn``
     - 38
     - 6
     - 0 (0)
     - 134 (18)
     - 0
   * - ``errors``
     - 25
     - 6
     - 0 (0)
     - 8 (18)
     - 0
   * - ``buffer``
     - 103
     - 6
     - 1 (7)
     - 301 (18)
     - 0
   * - ``windows``
     - 5
     - 6
     - 0 (0)
     - 57 (30)
     - 0
   * - ``spi``
     - 0
     - none
     - 0
     - 0
     - 0
   * - ``softreset``
     - 85
     - 6
     - 0 (0)
     - 11 (18)
     - 9
   * - ``chipreset``
     - 18
     - 6
     - 0 (0)
     - 15 (18)
     - 14
   * - ``models``
     - 548
     - 6
     - 0 (0)
     - 423 (18)
     - 0
   * - ``mix +seed=1``
     - 15
     - 6
     - 0 (0)
     - 63 (23)
     - 0
   * - ``mix +seed=2``
     - 27
     - 6
     - 0 (0)
     - 58 (23)
     - 0

On the transmit channels nearly every grant of a back-to-back frame meets a full FIFO, because the stream takes its next grant while the previous frame still fills the FIFO. Clear grants are mostly the first frames after an idle output. The full-FIFO class was compared once with the stream's own room term in a scratch build and agreed at every grant of the workload, softreset and buffer runs.

Readings of the interface note
------------------------------

These points are open in the interface note. The bench takes the reading given here, or accepts both readings where it says so.

- The note fixes that FRAMES_RXA and FRAMES_RXB count PLCW frames, but not which other frames they and FRAMES_HOST count. The bench accepts any value from the queued data frames alone to every frame past length, CRC and lookup, PLCWs and frames dropped for sequence, quota or pages included. The RTL counts queued data frames and every PLCW on the receive ports, and only queued frames on the host port.
- V(S) after a go-back may mean the send position or one past the highest number sent. The bench uses the second, generates stale PLCWs that both readings drop, and reads SEQ_STATUS only once the resend has caught up.
- The round-trip hold-off is applied to retransmit requests only. The bench spaces timer go-backs well beyond it.
- A frame's pages for the quota and FREE_PAGES are (FL + 1) / 64 rounded up.
- A PLCW frame of 6 bytes is a length error of its receive port.
- A start one nibble after another start ends a frame of one nibble, which counts as a length error. The spi run relies on this to saturate the counters.
- Bubbles inside a frame on the host output are not forbidden. The bench accepts them, and they count against the rate figure.
- Round robin is checked as "the next session in turn after the last one served in that class and group". Where the pointer starts is free.
- An access that overlaps ``rst_n`` is lost and ``spi_cs_n`` must be high while ``rst_n`` is low, so the chip reset is not swept across an SPI write. It is swept across receive and host frames instead.

Not covered
-----------

- Scan shift, which ``make scan-shift`` covers on the netlist rather than this bench. Test mode with ``scan_en`` low is covered by the test mode run.
- The test mode run resets transmit A and B only together, since test mode allows one SPI access per entry, and does not check that ``txa_clk`` and ``txb_clk`` toggle on every falling edge of ``clk``.
- PLCWs for one session from both receive ports in one core cycle. The two crossings cannot be aligned to one cycle from the pins.
- A receive clock that stops in mid-frame.
- The value read from the write-only FLUSH and SEQ_SET.
- Read conflicts in a bank and table arbitration, which are invisible at the pins except through the rate figure. Write conflicts are reached only by the buffer run's stage that leaves one bank free. The grant-to-first-word bound is checked by the monitor, but only in its own build, so the sign-off's bench, coverage and mutant checks do not include it.
- A change of a session's channel or SCID while it has frames queued.
- The exact cycle in which a receive port's soft reset ends, which has no pin. The sweep brackets it.
- The skew of ``txa_clk`` and ``txb_clk`` against their data at the pins. The transmit monitors check the phase in core periods in a simulation without delays, and the pad and board delays are a matter for the constraints.

Known weaknesses
----------------

Four checks of the models run failed on the RTL and were narrowed to what the interface note binds.

- M1. A frame could still leave when ``txa_ready`` rose at the FLUSH write's 48th edge (``BENCH FAIL 136957.0 ns: M1 flush 0 cycles from txa_ready: number 0 left after the FLUSH write``). The note gives no latency from the 48th edge to the write taking effect, so the stage now lets the frame leave as long as no earlier ``txa_ready`` in the sweep held it back, and the frame must not count as sent. The run prints the last cycle at which a frame left.
- FREE_PAGES read at once after the traffic stopped gave ``register 0x09 reads 000000ff, expected 00000100``, and the last page came back 11.8 us later. The note bounds no time for pages freed by an acknowledgement or a flush, so the count is now polled, and a return after more than 7 us is printed.
- P2 also accepts the order n + 1, n + 2, n, n + 1, n + 2, because two frames can be granted before the go-back is taken.
- M3 also accepts n, n + 1 (a resend of n granted before the PLCW was taken), because the PLCW takes about 12 core cycles from its last nibble, well within the note's bound. The run prints the last cycle at which this happened.

The other weaknesses we know of:

- The one-bank stage relies on the page allocator's order, and the third-read stage on the depth of the egress read table. If the RTL changes these, both stages still check every frame and page, but may no longer reach the conflict they were built for.
- Two mutants of the first draw survive because the note binds no latency for them (see below). A bound on the host input's release after a reset, or on the first host output byte after a grant, would let the bench catch them.
- The current draws' survivors cannot be caught at the pins (see *Results* and the table of the first draw): ``queue_free_walk.sv:58`` and ``sram_table.sv:22`` in the core's, ``spi_port.sv:71``, ``reset_sync.sv:20``, and in control ``egress_stream.sv:120`` and ``rx_port.sv:153`` in the chip's. The one at ``egress_stream.sv:269`` shows only with ``test_mode`` high, where a soft reset leaves the crossing FIFO running, and the test mode run now catches it.
- In the eleven functional runs no reset of transmit A or B meets a bank read in flight, so the stream's own drop of a word that returns during a reset is reached only on the host output and in the test mode run.

Coverage and mutants
--------------------

Both figures come from ``signoff run signoff/leatherback_chip.toml --only coverage`` and ``--only mutants`` on the eleven runs of this bench. The first two columns are from the first draw. The last is from the core's sign-off of run 030 (record 029), whose coverage equals the chip's and whose mutants are the core's own draw. The chip's draw there also catches 28 of 30, and 18 of 20 in control. The branch not reached in clock_reset.sv is the ``test_mode`` arm of the FIFO reset.

.. list-table::
   :header-rows: 1

   * - figure
     - before the new stages
     - after them
     - current draw
     - bar
   * - lines
     - 99.73 % (1,825 of 1,830)
     - 99.73 %
     - 99.73 % (1,871 of 1,876)
     - 90 %
   * - branches
     - 99.23 % (648 of 653)
     - 99.39 % (649 of 653)
     - 99.41 % (671 of 675)
     - 90 %
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30 (90 %), 28 of 30 (93.3 %) with the registered bank grants
     - 28 of 30 (93.3 %)
     - 85 %
   * - mutants caught, control logic
     - 16 of 20
     - 18 of 20 (90 %)
     - 20 of 20 (100 %)
     - 70 %

Every survivor of the first draw was read against the interface note. Three break behaviour that the note binds, and the bench now catches them. Three cannot change any pin under the note's rules, and two change only a latency that the note leaves open.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - place
     - mutation
     - outcome
   * - ``queue_read_table.sv:174``
     - a release no longer clears ``keep`` of transmit A's third read entry
     - caught by the third-read stage of the buffer run: the acknowledged frame is never freed and FREE_PAGES stays at 240
   * - ``queue_read_table.sv:129``
     - transmit A's third entry drops out of the pick order of the free walk
     - caught by the same stage: the expedited frame in that entry is never freed
   * - ``retransmit_tracker.sv:174``
     - the hold-off term of session 3 inverted, so its acknowledgement timer never goes back
     - caught by the timer stage of the gobackn run for sessions 1 to 3
   * - ``buffer_round_robin.sv:33``
     - the start value of ``upper_first`` in bank 5's write arbiter
     - equivalent with grants that go straight to the streams: ``upper_first`` is used only when a request lies above the last winner, and then the loop overwrites the start value. Caught since the bank grants are registered (run 014), where a stray grant shows as a registered grant on a new request
   * - ``spi_port.sv:71``
     - ``address`` also loaded at the 15th edge, with a wrong value
     - equivalent under the SPI rules: the 16th edge loads the right value, and the core samples ``address`` only a few core cycles after the request toggle of the 16th or 48th edge, which no 15th edge can follow within 200 ns of ``spi_cs_n`` high
   * - ``rx_port.sv:153``
     - receive B never captures the sequence number
     - equivalent: on the return link the number only fills a descriptor field that nothing reads, and the header leaves from the buffer
   * - ``reset_sync.sv:20``
     - the host input's reset synchronizer reduced to one flop
     - not caught: ``host_fwd_ready`` rises one ``host_clk`` cycle earlier after a reset, and the note gives no latency for the synchronizer
   * - ``egress_stream.sv:120``
     - the host output never reads a frame's first word in its grant cycle
     - not caught: the first word is read one core cycle later, as it is whenever the read slot is busy, and the crossing FIFO hides the delay

Results
-------

The runs below are from ``signoff run signoff/leatherback_chip.toml --only bench`` (``build/signoff-tbc-bench``) in the working tree with this bench and RTL. Every run passes, and the runs take 33 s of CPU time together. The layout flow was running on the same machine, so CPU time is given rather than wall time.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time
     - CPU time (s)
     - result
   * - ``workload``
     - 523 us
     - 1.1
     - pass, ``FIGURE rate_pct 100``
   * - ``gobackn``
     - 836 us
     - 1.9
     - pass
   * - ``errors``
     - 959 us
     - 1.6
     - pass
   * - ``buffer``
     - 2.3 ms
     - 5.3
     - pass
   * - ``windows``
     - 595 us
     - 1.4
     - pass
   * - ``spi``
     - 1.9 ms
     - 4.8
     - pass
   * - ``softreset``
     - 1.4 ms
     - 2.9
     - pass
   * - ``chipreset``
     - 2.1 ms
     - 4.1
     - pass
   * - ``models``
     - 3.5 ms
     - 7.9
     - pass
   * - ``mix +seed=1``
     - 429 us
     - 1.0
     - pass
   * - ``mix +seed=2``
     - 436 us
     - 1.0
     - pass

The bench check took 2,608 s when the models run was added, almost all of it compiling one generated C++ function of 152,000 lines. With the SPI master and the runs in processes of their own, the largest function has 24,500 lines and the generated C++ shrank from 18.1 MB to 11.4 MB. The whole bench check now takes 64 s, the coverage check 62 s and the mutants check 475 s with four jobs, against 1,642 s before the split.

In the whole sign-off of run 012 the core's synthesized and final netlists, placed in the chip bench, passed all eleven runs from three random starts and from all ones. The chip's netlists keep the core as a block, so the core is simulated from its RTL with Verilator's random initial values. On them the runs failed from random starts with two errors at 284.4 ns, one on each transmit channel (``BENCH FAIL 284.4 ns: txa: frame cut after 0 bytes``), while starts of all ones passed.

The cause was in the bench. It declared ``rst_n`` low from time 0, so the first reset was not an event. The RTL's flops have ``negedge rst_n`` in their event lists, and with a reset net that never falls a flop is cleared only by one of its own clock edges while the reset is low. Flops whose clock is stopped in reset therefore kept their random start values. These were the transmit ports behind ``clk_half``, whose divider is held in reset, the SPI port's ``shift_out`` and ``edge_count``, whose access reset is low from time 0 because ``spi_cs_n`` is high, and the gated session registers of the register file. A transmit valid that started high fell when the reset ended, and the monitor took that as a frame cut after 0 bytes. Silicon resets on the level, so the failure belongs to the simulation alone. The core's own netlists passed, because the cell models that sign-off builds from Liberty are also evaluated once at time 0 and clear a flop whose reset is already low.

The bench now starts ``rst_n`` high, so the first reset at 50 ns is a falling edge. The SPI port's access reset needs an edge as well, and it cannot come from ``spi_cs_n`` without an access. We chose one ``spi_sclk`` pulse with ``spi_cs_n`` high before the first reset. The interface note samples ``spi_mosi`` only while ``spi_cs_n`` is low, so a shared bus may clock the port at any time, and the pulse clears the bit counter and the read shifter. The table compares the two benches.

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - bench with ``rst_n`` low from time 0
     - this bench
   * - ``--only gatesim`` on the chip
     - synthesized
     - 11 runs fail from seeds 1 to 3, pass from all ones
     - 11 runs pass from seeds 1 to 3 and all ones
   * - ``--only gatesim`` on the chip
     - final
     - 11 runs fail from seeds 2 and 3, pass from seed 1 and all ones
     - 11 runs pass from seeds 1 to 3 and all ones
   * - ``--only gatesim`` on the core
     - synthesized and final
     - 22 runs pass from every start (run 012)
     - 22 runs pass from every start

The figures of this bench come from ``build/signoff-tbc-gatesim-chip`` (164 s with four jobs) and ``build/signoff-tbc-gatesim-core`` (369 s). The core's check passes. The chip's check still fails on one item, because its open row in the pending list now has no failure under it and must be removed. Its 88 simulations all pass.

The core's own mutant draw in run 012 caught 22 of 30 (73.3%, against 85%) and 17 of 20 in control. We have since read every survivor against the interface note and added checks for the five that change behaviour the note binds. With them the draw catches 24 of 30 and all 20 in control (``signoff run signoff/leatherback_core.toml --only mutants``, same draw and settings). With the grant-to-first-word monitor in its own build and the bench unchanged, ``signoff run signoff/leatherback_core.toml --only mutants --out build/hT-mutants-2`` again catches 24 of 30, with the same six survivors. A stage at the end of the buffer run then reached the survivor at ``queue_table_port.sv:44`` (see the search below the table), and ``signoff run signoff/leatherback_core.toml --only mutants -j 3 --out build/hU-mutants-1`` catches 25 of 30 and all 20 in control. The bar of 26 cannot be met by the bench on this draw, because the five survivors left change no pin while ``test_mode`` is low. The whole sign-off of run 018 (``build/signoff/leatherback_core``) caught 26 of 30 and all 20 in control. Its draw did not hold the ``egress_stream.sv:124`` mutant, and its four survivors are the other four of the table below, so the bar is met there. The release run of run 018 (``signoff run --release``) drew that mutant as well and caught 25 of 30, so the bar is met on one draw and missed on the other. Since the stream reset registers of record 020, every draw (the sign-off runs of runs 020b, 021 and 023 and both release runs) holds the same 30 mutants and catches 25, with the five survivors of the table below that change no pin, so the bar is missed and stands in ``signoff/pending``. The draw was repeated on this bench with ``signoff run signoff/leatherback_core.toml --only mutants -j 3 --out /var/cache/leatherback/hM/mutants-1``, which catches 25 of 30 (83.3 %) and all 20 in control, with the same five survivors. Each was read again against the input sequences that the note allows, including a soft reset of one port in mid-frame or in mid-walk, the first cycle after a reset, a chip reset during traffic and random start values of flops that are never reset. None of them can change a pin or hang a run with ``test_mode`` low. A scratch build of the bench with a probe bound into the three egress streams (``/var/cache/leatherback/hM/probe``) saw no word return for transmit A or B in any cycle of their resets in the eleven runs, and one for the host output, in the third cycle of its reset. The test mode run, added since, resets both transmit ports with their FIFOs running, and the core's draw in the sign-off of run 027 catches 26 of 30 (86.7 %) and all 20 in control, the bar met, with the other four survivors of the table below, which no pin can show.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 018 sign-off
     - bar
   * - mutants caught, all modules
     - 22 of 30 (73.3 %)
     - 26 of 30 (86.7 %; 24 caught, 2 hung)
     - 85 %
   * - mutants caught, control logic
     - 17 of 20 (85 %)
     - 20 of 20 (100 %)
     - 70 %

The new checks are these.

- Each transmit monitor checks the forwarded clock against its data. A rising ``txa_clk`` or ``txb_clk`` must come at least 1.5 core periods after the last change of the channel's outputs, and an output must not change sooner than half a core period after a rising edge. Changes while the chip or the port is in reset are not judged, because the outputs then fall at once.
- The spi run reads ``IRQ_ENABLE``, ``FWD_QUOTA`` and ``REUSE_LIMIT`` a second time, one core cycle later. Accesses that follow each other are an even number of core cycles apart, so every earlier read sampled a register in the same phase of the core clock.
- The errors run ends with four rounds in which all three ingress ports drop a 1,024-byte frame with a bad CRC together, the host frame ending 0 to 120 ns before the receive frames. The frames that follow at once on both receive channels must reach the host output intact. The three streams take turns at the free list, so each receive stream holds a word of the next frame while another one arrives.
- The third-read stage of the buffer run runs on transmit B as well, with the roles of sessions 0 and 1 swapped.
- The models run ends with releases of two sessions that overlap. Session 1 acknowledges 30 frames on receive B and session 3 acknowledges three on receive A, with session 3's PLCW from 150 ns before to 600 ns after session 1's. Both sessions must then read empty queues, and FREE_PAGES must return to 256.

These add 0.2 ms of simulated time to the errors run, 0.5 ms to the buffer run and 0.4 ms to the models run. Every run passes on the RTL, and the bench check took 55 s.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - place
     - mutation
     - outcome
   * - ``register_file.sv:119``
     - bit 3 of ``reuse_limit`` inverted, so the stored bit also flips in every cycle
     - caught by the second read of the spi run: ``register 0x06 reads 0000000c, expected 00000004``
   * - ``clock_reset.sv:129``
     - ``half_phase`` inverted into ``txb_clk``, which then rises half a core period after the data change
     - caught by the clock check of the transmit B monitor: ``txb_clk rose 4.17 ns after the outputs changed``
   * - ``retransmit_tracker.sv:371`` (control)
     - the ``debt`` test of one session inverted in the choice of the session whose releases are taken
     - caught by the overlapping releases of the models run: session 1 is popped again after its releases, and its QUEUE_STATUS reads ``000000ff``, expected 0
   * - ``queue_read_table.sv:174`` (control)
     - ``release_match[5]`` stuck at 0, so a release no longer clears ``keep`` of transmit B's third read entry
     - caught by the third-read stage on transmit B: ``FREE_PAGES reads 240 after 35.4 us, expected 256``
   * - ``ingress_stream.sv:322`` (control)
     - receive B's spare entry is never marked valid, so a word that arrives while the head waits is lost
     - caught by the three-port drop of the errors run: the next frame from receive B reaches the host with a word missing
   * - ``egress_stream.sv:269``
     - ``!soft_reset`` stuck at 1 in transmit B's FIFO write
     - caught by the test mode run, where the FIFO runs on through the soft reset: ``BENCH FAIL 1543023.0 ns: test mode, offset 3: txb: frame cfa2e008008c9cbbd63f617d05 whole twice`` (in a copy with the mutation). With ``test_mode`` low no pin can differ, because the FIFO's core side is in reset in exactly the cycles of the stream's reset
   * - ``queue_free_walk.sv:58``
     - ``left`` never reset
     - not caught, equivalent: the walk leaves IDLE only by taking a frame and reaches FREE only after that frame's descriptor has loaded the count, so a value left by a chip reset in mid-walk or a random start is never read
   * - ``sram_table.sv:22``
     - the link table's ``mem_read`` stuck at 1
     - not caught, equivalent: the macro then also drives the written word on its output after a write, but every client takes table data only in the cycle its own read returns, and an access after the read changes the output a cycle later
   * - ``leatherback_core.sv:534``
     - a bit of transmit A's done descriptor stuck at 0 in the direction test of the tracker's cut
     - not caught, equivalent: transmit A is granted only from forward queues and its done descriptor is the one read for its own grant, so the bit is already 0 whenever ``done_valid`` is high
   * - ``egress_stream.sv:131``
     - the host output's ``frame_cut_q`` never reset
     - not caught, equivalent: every use of the flag is gated by ``frame_active_q``, which is reset and rises only at a grant, and the grant also loads the flag. A value left by a chip reset during a cut frame, or a random start, is never read
   * - ``queue_table_port.sv:44``
     - ``~seen`` stuck at 1 for the host input's page-link write, which is then acknowledged together with a receive stream's
     - caught by the link-write stage of the buffer run: ``host_ret: session 0 class 1 frame 2c11709f00bf0b0e879cae82..., expected 2c11709f00bf0b0e879cae82...``. Both writes go to one wrong address, and the receive A frame leaves with a page of another chain

The survivor at ``queue_table_port.sv:44`` changes the link table only when the host's page-link write and a receive stream's are both waiting in one cycle with no egress read. We searched for that cycle with a probe bound into the link table's arbiter, which counted the cycles in which the two writes were candidates together. Each step started a frame on receive A, receive B and the host input at set offsets while the outputs carried frames.

.. list-table::
   :header-rows: 1

   * - sweep
     - steps
     - page-link writes held back
     - both writes waiting
   * - host start 0 to 1,260 ns after the receive frames, in 20 ns steps, 256-byte frames
     - 64
     - 1
     - 0
   * - the same with receive B 0 to 140 ns later and frames of 130 and 200, 256 or 1,024 bytes
     - 1,536
     - not counted
     - 0
   * - random lengths and offsets, 12 seeds of 40 steps
     - 480
     - 2 to 15 per seed
     - 0
   * - 256-byte frames on both transmit channels released by ``txa_ready`` and ``txb_ready`` in 8.333 ns steps, 8 host offsets
     - 576
     - 5 to 8 per offset
     - 0
   * - the same with ``txb_ready`` 0, 8.3 or 16.7 ns ahead of ``txa_ready``, 3 host offsets
     - 270
     - 6 to 8 per case
     - 0

In these five sweeps the probe showed why the two writes did not wait together. Page-link writes of different ingress streams were never closer than two core cycles, because pages were granted at least two cycles apart, and an egress read holds a write back for one cycle. With the two ready inputs at most 16.7 ns apart, the first link reads of the two transmit frames always came exactly two cycles apart, so they held a write for one cycle twice rather than for two cycles in a row.

A third search logged the cycle of every link-table request. It found such cycles, and showed that two transmit frames one page apart hold the host's write for two cycles in a row.

- With the host and receive A frames started in the same receive cycle, the host writes a page link every 153.6 core cycles and receive A every 307.2. The host's write for its fourth page came exactly two cycles before receive A's for its third page in every step we logged.
- A transmit stream reads the link table once the frame's descriptor has returned, again 126 cycles later, and then every 256 cycles, since the port drains a word in 16 cycles. When transmit B starts exactly 256 cycles after transmit A, its second read is requested in the cycle of transmit A's third read. Egress reads go first and one is served per cycle, so a write requested in that cycle waits through both.
- The host output's reads keep a fixed distance from the host input's writes, so its read can also fill the second cycle. That needs both the transmit read and the host output's release set to the cycle, and only 5 of 165 steps reached it.
- The bench's ``clk`` runs at 8.334 ns, because its half period is rounded to the picosecond, so it slips one cycle against the 20 ns clocks every 104 us. Whether the host's write falls in the cycle of the transmit pair depends on that phase, which moves by about a third of a cycle from one 33 us step to the next.

.. list-table::
   :header-rows: 1

   * - sweep
     - steps
     - both writes waiting
   * - transmit A and the host output, ``txa_ready`` 240 to 158 ns before the frames in 2.1 and 4.2 ns steps, with frames of 1,024 bytes and of 300 to 500 bytes, three ``host_ret_ready`` times
     - 165
     - 5
   * - transmit A and B one page apart, ``txa_ready`` 680 to 557 ns before the frames in 2.1 ns steps
     - 60
     - 3, at 628, 622 and 615 ns
   * - the same with ``txa_ready`` fixed 628, 622 or 616 ns before the frames
     - 30 each
     - 10, 16 and 15
   * - six steps alternating 624 and 618 ns, repeated from 36 different phases
     - 216
     - 2 to 4 in every six

In every meeting of the transmit pair the host's write was requested in the cycle of the two transmit reads, and receive A's arrived two cycles later, with no egress read. The last write served had been the host's own, so the round robin took both as candidates. The buffer run now ends with the last row's six steps. Two 256-byte expedited frames wait for ``txa_ready`` and ``txb_ready``, and the host and receive A start a 300-byte and a 160-byte frame at the same time. ``txa_ready`` rises 624 or 618 ns before them and ``txb_ready`` 256 core cycles after it. Every frame must arrive intact and FREE_PAGES must return to 256. In the buffer run the writes met in 4 of the 6 steps. The stage adds 0.2 ms of simulated time to the buffer run, and every run passes on the RTL.

Own checks
----------

These checks are the project's own. Sign-off does not make them. Each was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - what it does
     - result
     - bad input and what it gave
   * - ``scan-shift``
     - shifts a pattern and its inverse through all eight chains of the core's netlist in Icarus, with cell models built from the kit's Liberty, and checks each chain's length and order against the stitcher's chain file
     - pass on the placed netlist, on the netlist after the clock tree (run 010 database; record 011), on the final netlist of run 012, and on the placed and final netlists of run 018 with its 684 lockup latches
     - a copy with the scan inputs of chains 2 and 5 swapped at position 400: both chains fail, exit 2. Before the port-reset fix the real netlist failed at the port reset synchronizers of chains 1 to 4 and 6
   * - ``reset-x``
     - runs the chip RTL in Icarus with every clock running and ``rst_n`` low for 102 ns, then checks every control output, and data outputs while their valid is low, for x or z at every clock edge for 5 us
     - pass (1.4 s)
     - a copy in which the transmit valid flop loses its reset: ``txa_valid`` and ``txb_valid`` unknown in 21 samples, exit 2
   * - ``chip-tm2``
     - TM2.bR on the chip's GDS: TopMetal2 shapes over 5 um wide that run beside another for over 50 um must stand 5 um apart
     - no violation (records 011 and 012)
     - two 10 x 100 um bars 3 um apart (``tests/cases/tm2_bars.py``): one violation, exit 1
   * - ``pad-list``
     - writes the pad list from the chip's database and checks 78 pads in the ring order of each side
     - pass
     - two pads swapped in a copy of the ring, and one pad removed: each fails with the side and position
   * - ``flat-timing``, ``board-sheet``
     - time both levels' netlists with both levels' extracted parasitics, and write the pin-level sheet
     - run 018: negative slack inside the core only (func setup -1.110 ns, hold -0.365 ns slow; shift hold -1.522 ns slow); the sheet shows every interface within its budget at both corners
     - a missing or unannotated SPEF, a table counted from the mean clock arrival, an edited input delay: each fails. The first real run also stopped on the clock tree's dummy loads and on the transmit outputs left unclocked, both mended (record 012)
   * - ``clock-slew``
     - reads the slew at every pin of the routed core's clock network (buffers, inverters, clock gates, muxes, every register and SRAM clock pin and the core's clock ports, and in ``func`` the buffers from the ``clk_half`` divider to its gates and each forwarded clock's path from its flop to its port) with sign-off's parasitics, in both modes at each corner, against the SDC's clock-path limit of 0.20 ns, and fails where one is over
     - fails on run 018: 80 of 14,741 pins over at the slow corner, all at the inputs of tap and wire buffers (worst 1.29 ns); run 017 had 46 of 13,759; run 032: 1 of 15,194 over at the slow corner in both modes (0.2032 ns at ``eco_clock_1_118297/A``), the forwarded clock ports at 0.097 ns
     - the routed core of run 012 with its sign-off parasitics: 411 pins over the limit at the typical corner (worst 1,041 ps), 618 at the slow corner, exit 2. With a limit of 5 ns read from a scratch copy of the constraints it passes with the same slews, and a missing SPEF, database or limit each fails. Run 032's final database with the ``txa_clk`` port buffer set back to ``sg13g2_buf_1``: 640.3 ps at ``txa_clk`` and at the buffer's output, which the check read from run 032 on
   * - ``antenna-gds`` (``scripts/antenna_gds``)
     - runs the kit's antenna deck on the core's filled GDS, which holds the SRAMs' wiring and gates, changed so that a driver or diode counts only from the metal layer that joins it to the gate, and fails on any gate over a limit
     - run 032: 2 gates of one cell input at 200.2 against 200 on Metal4, none at an SRAM (21 minutes on 4 threads)
     - two 0.2 um2 gates with 200 um of Metal2 each, the second with a diode joined only through Metal3 (``tests/cases/antenna_gates.py``): both gates fail at 401.8, exit 1, where the kit's own deck fails only the first; a report cut short or unreadable fails
   * - ``first-word`` (``tb/first_word_runs.sh``)
     - builds the bench as sign-off does, with the grant-to-first-word monitor bound into the three egress streams, and runs the eleven runs
     - all eleven pass, ``FIGURE first_word_cycles 6`` (``build/hT-first-word-4``)
     - ``+first_word_bound=5``: the ten runs with frames fail (``BENCH FAIL 109138.9 ns: txb: first word written 6 core cycles after its grant, bound 5`` in the workload run), and the spi run passes with no grant (``build/hT-first-word-5``); the script then exits 1, with a line for each failing run
   * - ``check-floorplan``, ``check-floorplan-final``
     - holds the placed or routed core to the utilization, keep-out, pin, macro, chain and layer targets
     - pass on the run 010 placement (52.0% at synthesis, 58.5% placed), on the routed core of run 012 (62.1% placed, fill cells not counted) and on that of run 018 (63.2%, chains traced through the lockup latches)
     - a bad copy of the database fails (first pass); the routed-layer test, first exercised in run 012, fails with Metal5 taken out of its layer list
