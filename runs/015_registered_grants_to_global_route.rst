Registered grants through global routing
========================================

The RTL with the registered bank grants (design review R20) was taken from synthesis through placement, the clock tree and global routing with six threads, on the floorplan of run 010 and with the lowered input minima of record 014. It ran as a variant of its own, so the routed database of run 012 stays in place for the views and sign-off. It decides nothing yet about the floorplan. It gives the next run its starting figures.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run 015
     - run 010
   * - synthesis
     - cells
     - 51,756
     - 51,846
   * - placement repair
     - setup WNS, endpoints failing
     - -0.611 ns, 177 (``u_rx_a.u_fifo.g_entry[1]`` clock gate's scan enable)
     - 
   * - clock tree repair
     - hold WNS after repair
     - -1.777 ns (``u_tx_a.tx_valid``, scan input, ``clk_half``), 38 delay cells, ``RSZ-0064``
     - met with 50 ps margin
   * - global route
     - overflow
     - 89 (Metal4 40, Metal2 27, Metal3 11, Metal5 11)
     - 63
   * - global route, flow's estimate
     - setup WNS, TNS
     - -2.72 ns, -412.4 ns
     - -0.33 ns (placement parasitics)
   * - global route, flow's estimate
     - hold WNS
     - -0.76 ns
     - -0.77 ns

The eight worst setup endpoints at global routing all lie in the host ingress stream, and the worst path runs from ``u_ingress_host.word_count_q[6]`` into ``u_ingress_host.head_fields[12]``, and most of its 13.4 ns is one net: a ``sg13g2_buf_2`` behind a hold delay cell drives 0.61 pF with a 1.70 ns slew, and the ``sg13g2_buf_1`` after it takes 2.56 ns::

   0.633    7.411 ^ hold16194/X (sg13g2_dlygate4sd3_1)
   0.653    8.064 ^ fanout7603/X (sg13g2_buf_2)        0.614 pF, slew 1.702
   2.561   10.625 ^ fanout7602/X (sg13g2_buf_1)

Repair of slew and setup on the routed database (the ECO stage) is what mends such nets. The clock tree's hold repair stopped short on the scan inputs of the ``clk_half`` domain (``RSZ-0064``). Both, the spine crossings and the SRAM clock taps (``FLW-0745``: the tap of ``u_buffer.g_bank[7]`` came out 0.78 ns ahead of the flops, outside 0.9 to 1.5 ns) are the next run's work. Detailed routing was not started.

The router's overflow (red) lies where it lay in run 010: across the ends of the spine between the middle bank rows, where it opens into the two channels, and at the inner ends of the lower channel.

.. image:: 015_congestion.png
   :width: 600
