Integration notes
=================

Lyndhurst-LTC is delivered as one hardened block, ``ltc_top``, with the partition ``ltc_port``
placed eight times inside it. These notes list what the chip needs to know to place it and
connect it. Ports, registers and behaviour are in the interface document.

Hand-off views
--------------

``make ltc_port-handoff`` and ``make ltc_top-handoff`` write the views of each level, and
``make ltc_top-trunk TRUNK_STAGE=6_final`` the trunk report:

================================================  =================================================
view                                              content
================================================  =================================================
``build/ltc_top/6_final.gds``                     layout, partitions merged in
``build/ltc_top/handoff/ltc_top.lef``             abstract with pins and obstructions up to M9
``build/ltc_top/handoff/ltc_top_<corner>.lib``    timing model for SS, TT and FF, each written in its
                                                  own session from constraints without drivers
``build/ltc_top/handoff/ltc_top.v``               final netlist
``build/ltc_top/handoff/ltc_top_<corner>.spef``   extracted parasitics
``build/ltc_top/handoff/ltc_top_<mode>.sdc``      constraints of modes ``func`` and ``shift``
``build/ltc_port/6_final.gds``,                   the same views for the partition
``build/ltc_port/handoff/ltc_port.*``
``build/ltc_top/reports/6_final.trunk.txt``       arrival at every gate output and ``core_clk`` sink,
                                                  and enable slack at every gate, at SS and FF
================================================  =================================================

Clocks and resets
-----------------

* ``core_clk`` enters on the west edge and is the trunk root. Its insertion delay inside the
  block is at most 590 ps at SS.
* ``pclk0`` to ``pclk7`` enter on the south edge under their partitions, and ``mem_clk`` on the
  notch's inner edge. All functional clocks are asynchronous to each other.
* Every reset must be held low for at least 40 ns with its clock running, and a domain whose
  clock stops must be held in reset.
* ``mem_rst_n`` must also reset the capture memory controller. The AXI4 writer abandons its
  outstanding bursts on that reset, so a controller that kept them would misplace every later
  WLAST.
* ``scan_mode`` selects ``scan_clk`` at every clock root. It and ``scan_en`` must be 0 in
  functional operation.

Edges
-----

======================  ================================================================
edge                    pins
======================  ================================================================
west                    ``core_clk``, ``core_rst_n``, ``cfg_in_*``, ``cfg_out_*``,
                        ``scan_clk``, ``scan_en``, ``scan_mode``, top scan chains
south                   ``pcs<i>_*``, ``pclk<i>``, ``pclk<i>_rst_n``, partition i's scan
                        chains, under partition i
notch inner edges       ``axi_*``, ``mem_clk``, ``mem_rst_n``
======================  ================================================================

The PCS sits directly below each partition, so its input budget is 400 ps of ``pclk``. The
capture memory controller sits in the notch, with 400 ps of ``mem_clk`` for AXI4 inputs and
outputs. The configuration host controller is across the die, with 490 ps of ``core_clk``.

Power
-----

M8 and M9 carry the block's power mesh. The bumps over the northwest region, where the 24
SRAMs draw about 56 mW, must be at most 40 um apart; the power scripts list the bump locations
that the IR analysis used. The block's share of static IR drop is 1.6% at the top and 0.4%
inside a partition.
