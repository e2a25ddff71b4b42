top-pl-1: top placed on the pipelined merge
===========================================

The second run of ``ltc_top``, now through detailed placement, on the RTL of the first landing
with the merge's lane assignment registered and the AXI4 writer's ring address worked out a
burst ahead. The partition came in as its placed abstract and Liberty views (port-pl-1). The
flow used 6 threads.

From the stage reports::

    3_gpl    mem_clk   -129.6   -3680.3    64 of 3135 failing
             core_clk   -87.9   -2607.8   151 of 31878
    4_place  mem_clk   -167.7   -7237.5    58 of 3135
             core_clk  -128.1   -1260.1    76 of 31878
             pclk0-7   +407.8

Both figures in the merge and the writer that decided top-gpl-1 are gone. What is left after
repair has four causes, none inside a pipeline stage:

* ``axi_wstrb``: synthesis merged the 64 equal strobe registers into one flop, which drives
  all 64 pins along the notch through one buffer (slew 1.8 ns at the pins, -167.7 ps).
* ``u_port7/busy`` runs from the partition pin across the die to ``u_gate_control`` and the merge
  gate's enable register in the west (-128.1 ps). It needs a register in the spine.
* ``u_spine6/7.port_edge_q`` from the port gates' enable registers (-63.1 ps) and
  ``u_cfg_decoder.result_q`` from the port select (-59.3 ps).
* A few merge lane selects to the open word (-18.5 ps).

Global placement took 3,375 s of the 4,870 s run. Its timing-driven pass inserted 16,341
buffers, and its routability pass saw 51.6% of the tiles overflowed. One tie cell drives 1,544
pins (``hilomap -singleton``), ``scan_en`` reaches 15,237 pins and the merge's input buses
(2,048 bits) converge on the region west of the notch, as the picture shows.

The size check reads 59,051 cells without buffers and ties against 45,000 (30,000 planned),
and the merge alone synthesizes to about 36,000 cells. The top's 15,211 scan flops fill its
40 chains to 389 flops, over the 300 limit. The next run waits for the smaller merge and
spine.

Not run: clock tree, global route, hold.
