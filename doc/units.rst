Unit interfaces
===============

The core is built from the units of the plan, each one module in one file under ``rtl/``. Common sizes and entry formats are in the package ``lb_pkg``. This note gives the handshakes between units, so that each unit can be written and tested on its own. What the units do is in the specification and in the interface note.

Conventions
-----------

- Every unit in the core domain is clocked by ``clk`` and reset by ``rst_n`` (asynchronous assert, synchronous release). A value written at the end of cycle t is seen in cycle t+1.
- A request (``*_req``) is held, with its fields stable, until its acknowledgement or grant (``*_ack``, ``*_grant``) is high in the same cycle. That cycle is the transfer. Grants are decided in the cycle of the request, from registered requests, with no logic between the grant and the requester's next-state logic beyond a few gates. The buffer manager's bank grants are the exception (below): they are registered, and the transfer is the cycle before the grant.
- Event outputs (``ev_*``) are high for one cycle per event.
- Stream index 0 is channel A (receive A in, transmit A out), 1 is channel B, 2 is the host (host input in, host output out). Queue index is {class, session} with class 1 expedited.
- ``NUM_SESSIONS`` comes from ``lb_pkg`` and is never passed as a parameter.

Ingress crossing FIFO
---------------------

Each ingress port writes ``ing_entry_t`` entries into its crossing FIFO, read in the core domain by ``fifo_valid`` / ``fifo_pop`` (pop in a cycle with valid takes the head). A frame is a run of data entries (``is_end`` 0), one 32-bit word each, big-endian, header included and CRC excluded, followed by one end entry (``is_end`` 1) whose data is a ``frame_end_t``: the status (OK, CRC or length), QoS, PDU type, sequence number, SCID and the frame's byte count less one. The last data word holds 1 to 4 bytes from bit 31 down, as the byte count gives. A frame with length status may have any number of data words, including none, and may have fewer than the count gives.

Egress crossing FIFO
--------------------

Each egress stream writes ``egr_entry_t`` entries: 32-bit words, big-endian, the header first. The last word of a frame has ``last`` set and ``bytes_m1`` gives its valid bytes less one. The port regenerates the CRC and appends it. ``fifo_free`` counts free entries before the current cycle's write, and the stream never has more reads in flight than free entries.

Buffer manager
--------------

The buffer manager owns the eight bank wrappers, the free list and the per-bank arbiters, and is written with the ingress and egress streams.

- Allocation: ``alloc_req`` / ``alloc_grant`` with ``alloc_page``. One page is granted per cycle, in round robin between streams.
- Free: ``free_req`` / ``free_grant`` with ``free_page``, one per cycle, from the three ingress streams and the queue manager's free walk.
- Bank write and read: one request per stream, ``wr_req`` / ``wr_grant`` and ``rd_req`` / ``rd_grant``. The bank arbiters decide in the cycle of the request, and ``wr_grant`` and ``rd_grant`` are registered, so they reach the stream one cycle later while its request is still held. The manager masks the request in that cycle. Read data returns with ``rd_valid`` exactly three cycles after ``rd_grant``.

Queue manager
-------------

The queue manager owns the link and descriptor tables and the queue registers. It accepts one access per table per cycle.

- ``link_wr_req`` writes ``page_next`` of a page (bit-masked, the other half is untouched).
- ``enq_req`` writes the descriptor at the frame's first page, links the frame behind the queue's tail (``frame_next`` of the tail's first page, bit-masked) and updates the tail. The ingress stream sends its last page with the request. Receive streams enqueue on the return queues, the host stream on the forward queues.
- ``desc_rd_req`` and ``link_rd_req`` return ``desc_rd_valid`` / ``link_rd_valid`` exactly three cycles after the acknowledgement. The data bus is common to the three streams and belongs to the stream whose valid bit is set.
- Egress reads of either table go first. Other requests are served in round robin.
- ``fwd_ready[q]`` and ``ret_ready[q]`` say that queue q can be granted now, with ``fwd_page[q]`` / ``ret_page[q]`` the first page of the frame to send. For a sequence-controlled forward queue that is the frame at the send position, which the queue keeps until it is acknowledged or flushed. Every other queue hands its head over on the grant.
- ``fwd_fire`` / ``ret_fire`` from the scheduler advance the queue. A queue that must read ``frame_next`` to advance shows not ready until the read returns.
- A frame's pages are freed when it is neither held in a queue nor being read. Reading starts at the grant and ends at the egress stream's ``done_valid``. The free walk reads the descriptor for the page count and the link table for each further page, and frees one page per ``free_grant``.
- An enqueue that meets the grant or release of the last frame of its queue in the same cycle makes the new frame the head and send position directly, so it is never stranded.
- A go-back during the ``frame_next`` read that follows a grant discards that read's result, and the queue stays not ready until the read is back.
- ``ack_pop_ack`` is given only once the head has moved, so a go-back in the same cycle lands on the new head.
- ``ack_pop_req`` releases the oldest frame of a session's sequence-controlled forward queue. ``goback_req`` moves the send position back to that frame in one cycle. ``flush_req`` releases every frame of the session's sequence-controlled forward queue, and of its expedited forward queue too with ``flush_expedited``. ``flush_busy`` is high from the request until the last frame is released, and no enqueue is taken on that session's forward queues meanwhile.

Scheduler
---------

The scheduler decides one forward and one return grant per cycle from the ready bits, the session table, the registered window status, the tracker's ``seq_allowed`` and the streams' ``take_ready``. A grant is a registered ``grant_valid`` pulse with ``grant_first`` to one stream, and ``fwd_fire`` / ``ret_fire`` with the queue to the queue manager and tracker in the same cycle. A stream that shows ``take_ready`` takes a grant in that cycle.

Retransmit tracker
------------------

The tracker keeps V(S), V(A), the expected forward number, the acknowledgement and hold-off timers and the reuse count of every session, and drives the queue manager's acknowledge, go-back and flush requests. It counts a sequence-controlled send on each ``fwd_fire`` of a class-0 queue. PLCWs come from the two receive streams with ``plcw_valid`` / ``plcw_ready``, and cuts from the transmit streams with ``cut_valid`` and ``cut_session``, at most one per stream and cycle. A transmit stream reports the sequence-controlled frame that a soft reset cuts during its walk. It also lists every frame from its last bank read until ``tx_port``'s ``port_end`` toggles, as the frame's last nibble is registered at the pins, and a soft reset that clears the port (``port_clear``, never in test mode) reports every sequence-controlled frame still on that list, one a cycle. The host stream's sequence check compares with ``expect_seq`` in every cycle until ``enq_ack``, and drops the frame if it fails in any of them. ``seq_accept`` in the cycle of ``enq_ack`` advances the expected number.

Register file
-------------

The register file takes one access per ``reg_req`` from the SPI port, already in the core domain, and returns read data in the next cycle, held until the next access. It counts the event inputs, holds the session table, windows and configuration, computes window status from a microsecond counter one cycle ahead and registers it, and generates the soft reset pulses.
