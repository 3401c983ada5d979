Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. R1 to R10 are the faults found then, and each fix is now part of the plan. R11 to R16 were found in a second reading of the plan. Each of them holds for the plan as first written, and its fix is now in the interface note (*Leatherback-RFS interface*) or, for R14, in the shift mode's constraints. R17 to R19 come from the first global routing of the core and a review of the floorplan change that followed it. R21 to R24 come from a review of the floorplan without a spine (run record 016), which worked the routing demand across each gap, the longest register-to-register distances and the pins against the pad sides. R25 to R28 come from a review of the flow changes of run 018 (lockup latches, the ``clk_half`` divider's tap, repair margins, pin diodes), which worked shift cycles across a clock change, the divider's lead at sign-off and the transmit pin timing. R29 and R30 come from a review of the middle channel and the stream reset registers of run 020, which worked the channel's tracks against the wires that cross the middle row, the longest crossings, the pin strips, the rails in the channel and the reset levels in every mode.

Bench runs are named by their plusarg name.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The rate goal compared every port with its pin rate. Receive A and B bring 400 Mb/s for a 400 Mb/s host output and PLCW frames are not passed on, while the host brings 400 Mb/s for 480 Mb/s of transmit pins, so no output port could reach 100%.
     - serious
     - An input port is measured against the bits the testbench drove, and an output port against the pin cycles in which it had an eligible frame and its ready was high. The goal stays 100.
     - ``workload``, locked goal ``bench_rate_pct``
   * - R2
     - A return frame queued 10 us before its window closes waits behind another session's 20 us frame on the host output. It then keeps its 16 pages until the next pass, and one such frame per session holds half the buffer.
     - serious
     - The window gates forward queues only. Return frames stay eligible after it closes, behind sessions whose window is open.
     - ``windows``
   * - R3
     - Frames held for acknowledgement over a 273 us PLCW round trip at 480 Mb/s, or host traffic aimed at one 240 Mb/s channel, fill all 256 pages. The host stalls on ready, but the receive ports have no ready and drop return frames.
     - serious
     - ``HOST_RESERVE`` (48 pages after reset) can only be taken by the receive streams, and ``host_fwd_ready`` falls when the free pages reach it.
     - ``buffer``
   * - R4
     - Frame 5 is lost and the receiver repeats PLCW(5, retransmit) after frames 6 and 7. The second report rewinds again during the resend, a second resend uses up the reuse limit, and the acknowledgement of the first resend frees pages that are still being read.
     - serious
     - A set retransmit flag acts once per go-back, until the send position has passed the last frame sent before it.
     - message model, ``gobackn``
   * - R5
     - A transmit soft reset frees a sequence-controlled frame that stays queued for its resend. Ingress reuses the pages, and the resend carries another frame's data under a good CRC. An acknowledgement or reuse-limit flush during a read does the same.
     - serious
     - A page is freed only by its last owner. An egress reset frees only frames its own stream owns, and a cut sequence-controlled frame stays queued.
     - message model (ownership invariant), ``softreset``, ``gobackn``
   * - R6
     - After 256 one-page frames without acknowledgement V(S) equals V(A) modulo 256, a clean PLCW frees nothing and the session deadlocks. A stale PLCW with R ahead of V(S) acknowledges frames that were never sent.
     - serious
     - At most 127 frames are outstanding. R is accepted only when (R - V(A)) mod 256 is at most (V(S) - V(A)) mod 256, and other PLCWs are dropped and counted.
     - message model, ``gobackn``
   * - R7
     - Three pages are free, all in bank 5, which the host stream is writing. Receive A may not use a bank being written, waits up to 20 us and overflows its FIFO. A receive clock that stops mid-page bars the bank indefinitely.
     - serious
     - Allocation prefers a bank that no stream is writing. When every bank with a free page is being written, it takes the one with the most free pages and the bank arbiter settles the collisions.
     - pipeline model, ``buffer``
   * - R8
     - In shift mode the reset synchronizers and soft reset bits are on the chains. A 0 shifting past a synchronizer's output clears a whole domain and the chain contents with it.
     - minor
     - In test mode every reset driven by a register or synchronizer is bypassed, and only ``rst_n`` resets flops.
     - scan shift simulation through every chain
   * - R9
     - An SPI mode 0 slave that launches ``spi_miso`` on the falling edge has 2.0 ns (50 - 45 - 3) for about 5 ns of input pad, tree, flop and output pad into 5 pF.
     - serious
     - ``spi_miso`` changes on the rising edge just after the master samples, which gives a full period. A read carries turnaround bits before its data.
     - chip signoff timing of ``spi_miso``, ``spi``
   * - R10
     - Test clock muxes in ``clock_reset`` on the south edge send ``rxa_clk`` about 4.3 mm there and back, adding 0.65 to 0.85 ns of capture latency against a 1.0 ns hold window.
     - minor
     - Each domain's test clock mux is placed beside its clock pad, and only the ``clk_core`` tree starts in ``clock_reset``.
     - fast-corner hold of receive and host inputs in chip signoff, flat timing
   * - R11
     - The last frame of a burst is lost. No later frame shows the receiver a gap, so no PLCW ever carries a set retransmit flag, and the frame is never resent while its pages stay held.
     - serious
     - A per-session acknowledgement timer (``SESS_TIMERS``) goes back to V(A) when it runs out with frames outstanding and the window open (interface note, Go-back-N).
     - ``gobackn``
   * - R12
     - After a go-back, retransmit requests that the receiver sent before the resend arrived are still in flight. Once a short resend has passed the go-back point they trigger further go-backs, each counted against the reuse limit, until a healthy queue is flushed.
     - serious
     - A flag that reports the same R as the previous go-back is held off until the session's round-trip hold-off has passed since the last resent frame left the chip (interface note, Go-back-N).
     - ``gobackn``
   * - R13
     - One host frame dropped at ingress (CRC, length or quota) leaves a gap in the forward sequence numbers. The receiver asks for a frame that the chip never held, go-back-N cannot repair it, and the session runs into its reuse limit.
     - serious
     - A sequence-controlled forward frame is accepted only with the session's expected number, which the host reads in ``SEQ_STATUS`` to resend the lost frame. After a flush the expected number is V(A) (interface note, Sessions and queues).
     - ``errors``
   * - R14
     - The shift mode held ``scan_en`` at 1, so scan capture paths, including those between clock domains that share ``clk`` in test mode, were never timed.
     - minor
     - The shift mode's constraints set ``test_mode`` to 1 and leave ``scan_en`` free, so shift and capture paths are timed at both corners.
     - signoff timing of mode ``shift``
   * - R15
     - One session outside its window keeps receiving forward frames from the host and holds them. It can take the whole forward share of the buffer (208 pages), and every other session's forward traffic stops.
     - serious
     - A per-session forward quota (``FWD_QUOTA``, 104 pages after reset) and the ``FLUSH`` command (interface note, Sessions and queues, Go-back-N).
     - ``buffer``, ``windows``
   * - R16
     - A single round robin for both transmit channels is moved by channel B's grants past a session of channel A. With the right mix of traffic that session is skipped every time and starves.
     - serious
     - Each channel keeps a round-robin pointer for each class, moved only by that channel's grants (interface note, Scheduling).
     - ``windows``
   * - R17
     - Global routing of the placed core overflowed by 13,750 with a 120 um spine and 100 um channels, and by 7,901 with the channel ends held to a third of cells. Every wire between a channel and the south band or the host ports has to pass the spine or the side bands, and the SRAMs leave only part of Metal4 for upright wires over them.
     - serious
     - Spine 200 um and channels 130 um (131.8 um on the row grid), taken from the north and side bands, with the channel ends filled to a third at most and smaller global routing reserves (0.15 on Metal2 and Metal3, 0.05 above).
     - run records 008 and 010
   * - R18
     - Nothing in the floorplan holds each bank's DOUT register beside its pins, which the read-path margin of 1.7 ns assumes (20 ps of wire). In one placement 174 of 256 ``B_DOUT`` nets ran over 100 um, the longest 1,153 um through two buffers, and the worst slack at placement fell to 1.12 ns before OCV.
     - serious
     - ``flow/dout_registers.tcl`` places every read data register of a bank or table in the first row outside the SRAM's keep-out, beside its pin, after global placement, and legalizes around them. The floorplan check holds each within 50 um of its pin. On the placement of the new floorplan the worst was 24.9 um and the worst net 9.7 fF (run 016). On the routed core of run 012, before this, sign-off found 75 ``B_DOUT`` pins over the SRAM's 64 fF output limit, the worst at 315 fF.
     - ``scripts/check_floorplan.tcl``, sign-off ``electrical``
   * - R19
     - The documents gave the channels, pair gap and bands in round figures that the row grid does not allow (a channel came out at 131.77 um for 130).
     - minor
     - The physical notes give the sizes of the placed database.
     - ``scripts/check_floorplan.tcl``
   * - R20
     - Each stream's next bank request depended on that cycle's grant, and the arbiters sit in the channels in the middle of the die while the streams sit at its edges. On the routed core of run 012 the path from transmit B's read request through the bank arbiters to the host stream's next request missed setup by 5.5 ns, and repair on the routed database could not rebuffer it.
     - serious
     - The bank grants are registered beside the arbiters, and a granted request is masked in the cycle after its grant. A stream then moves at most one word every two cycles (1,920 Mb/s, 4.8 times the fastest port). Worked through concrete cases: three streams on one bank, soft resets on either side of the grant, and back-to-back frames, where a grant taken while the previous frame's last read still waited gave its first word 8 cycles after the grant. A stream now takes a grant only once its last read is granted.
     - bench runs; grant to first word measured on all bench runs (``make first-word``); core sign-off timing of the next layout
   * - R21
     - The read data registers were left to the placer in the new floorplan. In its global placement 230 of 256 ``B_DOUT`` nets ran over 30 um and 133 over 350 um, past which an unbuffered net breaks the SRAM's 64 fF (about 0.17 fF/um). The worst, from bank 5 to the read return registers, was 1,269 um and about 218 fF. Eight of the link table's sixteen read nets ran over 350 um as well.
     - serious
     - The DOUT placement of R18 now runs in the flow before the chains are stitched, and covers the tables' ``A_DOUT`` pins too.
     - ``scripts/check_floorplan.tcl`` (288 registers, worst 24.9 um)
   * - R22
     - The floorplan check still held the tables to MX and passed the banks only because the four bank rows happened to alternate MX and R0, so it no longer checked what the floorplan needs.
     - serious
     - Every SRAM must be R0 or MX, and the 40 um beyond its pin edge must lie inside the core and clear of every other macro, so that its pins face logic.
     - ``scripts/check_floorplan.tcl``
   * - R23
     - Pins confined to the row gaps lie up to 730 um along the edge from their pads (``host_fwd_data[0]``, ``host_ret_data[0]``, 687 um for ``spi_sclk`` and ``scan_en``), where the budgets allowed about 300 um of top-level wire. The host input maximum grows by about 1.08 ns instead of 0.91 ns, the 0.1 pF output load lies below the wire's own 0.13 pF, and the SPI hold minimum taken from run 012 loses about 0.09 ns at the fast corner.
     - minor
     - The port budgets were held against flat timing of this layout. In run 018 every interface budget holds at the chip's pins at both corners (smallest margin 0.39 ns, host input hold), so the budgets stand (physical notes, Port budgets of the core).
     - flat timing and board timing sheet of run 018
   * - R24
     - The plan and the physical notes still described the spine and the smaller global routing reserves of a script that no longer exists.
     - minor
     - Both describe the floorplan and the routing settings as built.
     - this review
   * - R25
     - The ``clk_half`` divider was to lead the mean flop arrival by 1.3 ns at the tree step. Latencies grew by a factor of 1.18 from that step to the extracted layout in run 017, and sign-off measures shift-mode port skew from the ``scan_clk`` mean, 0.30 ns after the ``clk_core`` mean, so the lead would come to about 1.83 ns against the 1.5 ns limit. Nothing reported the divider's lead after the tap.
     - serious
     - The divider leads by 1.0 ns at most at the tree step, and the tap step reports the lead and warns above 1.1 ns (0.952 ns in run 018).
     - core sign-off port skew on ``scan_clk``
   * - R26
     - A lockup latch was put in wherever the clock changed after a rising-edge flop, so one could stand in front of a falling-edge flop. The latch then opens on the falling edge on which the next flop captures, and the shift step depends on the test trees' skew (a hold miss or an extra shift cycle).
     - serious (latent, no such step in run 018)
     - A latch goes only between two rising-edge flops. A step into or out of a falling-edge flop already has half a period.
     - ``make scan-shift``, core sign-off shift hold
   * - R27
     - ``clk_half`` is defined at its clock gates, so the timer does not count the buffers from the divider to the gates as clock network, and ``make clock-slew`` never read them (0.27 ns at two of them on a trial tree). Without ``dont_touch`` on the divider's net, later repair can also add buffers there after the tap has set the lead.
     - serious
     - ``make clock-slew`` walks from the divider's output to every copy of the gate and holds those pins to the ``clk_half`` limit. A buffer added there only delays ``clk_half`` and is seen in the transmit pin timing, so the net is left free for repair.
     - ``make clock-slew``, core sign-off transmit outputs
   * - R28
     - The divider's scan neighbour hangs on the ``clk_half`` source tree, about 1.2 mm from its flop on a trial tree, with 0.47 ns of slew.
     - minor
     - None yet. It is a data pin, held to the 0.75 ns data limit by sign-off.
     - core sign-off slew
   * - R29
     - The plan still gave the middle row as 1,114.1 um wide with bank and table 12 um apart and every cell placed round it, while the script builds a row of 1,192.7 um with a 90.5 um channel that holds no cell (40,090 um2), and derived the channel's width nowhere.
     - minor
     - The physical notes and the specification give the row as built and derive the width. The channel's row segment must hold a VDD and a VSS TopMetal1 strap, or its rails stay unconnected (``PDN-0179``, as at 60 um). At this position 90 um does so with 25.1 and 7.2 um to spare. Any position would need 97.8 um.
     - run 020 floorplan (``PDN`` log), this review
   * - R30
     - ``scripts/check_floorplan.tcl`` passed trial c2's placement, whose channel the placer had filled (1,204 cells) and which then overflowed by 169 at global routing, so a lost or shrunk blockage would pass CI.
     - minor
     - The check fails when any cell lies in the channel over the pair's height, or when the channel is narrower than set. It fails on trial c2's placement and passes on run 020's.
     - ``scripts/check_floorplan.tcl``
   * - R31
     - The constraints bounded every path between ``clk_core`` and ``clk_half`` by one core period without clock latency and checked no hold, as for unrelated clocks. Read with latency on run 026's layout, the radio ready synchronizer's output into the scheduler (``grant_first``, ``seq_turn``, ``exp_turn``) was 0.43 ns short at the slow corner, because ``clk_half`` reached its flops 0.96 ns after ``clk_core``, and the 62 paths into the scheduler and the egress streams, where one bit reaches several flops, had no hold check at all.
     - serious
     - The transmit FIFOs' pointers and words keep the bound, and so do the reset inputs of the transmit reset synchronizers, without a removal check. Every other path between the two clocks (ready, scan inputs behind lockup latches) is timed as synchronous with latency, in the flow, at sign-off and in flat timing, and the divider leads by up to 1.5 ns at the tree step to win back the ready path's setup. A trial build with a ``clk_core`` register on ``port_ready`` failed the models run's M2 stage (a frame went out that the stage expected to be acknowledged first, and GOBACKS read 2 for 1). That was not traced to its end, so the RTL stays as it is.
     - core sign-off setup and hold in ``func``, flat timing, ``tb/lb_fifo_word_check.sv`` in ``make first-word``

Every bench run named here passes on the current RTL (run record 005), and both models pass with the rules that their counterexamples added (models note). The checks of R8, R9, R10 and R14 come with the clock trees and sign-off timing, and have not been run yet.
