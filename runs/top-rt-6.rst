top-rt-6: the top on the repaired RTL, from synthesis
=====================================================

A new machine with an empty build folder: ``make THREADS=4 ltc_top-synth`` beside the
partition's run (port-rt-8), then ``make THREADS=8 ltc_top-place`` and the later stages, at
commit 9f52af2 for the RTL and at f72ed53 for the constraints, which take the partition's scan
split from its chain report (27 core_clk and 5 pclk chains at depth 8, as before). Against
top-rt-5 the merge sets each port's drop watermark to its newest numbered arrival when a
discard starts (``newest_q``, 136 registers, in place of the forced drop and its two flags a
port), and the AXI4 writer's restart toggle passes four stages and is taken without a restart
during the capture buffer's discard. The floorplan, trunk, grid and stage scripts are those of
top-rt-5.

Stage times at 8 threads, beside the partition's route and sign-off runs: synthesis 49 s
(55,794 cells with the partitions and macros, 54,745 on top-cts-8's RTL), floorplan 38 s, power
grid 739 s, global placement 929 s, detailed placement 1,054 s, trees 1,641 s.

After placement, on the placement estimate: setup -275.2 ps on core_clk (1,064 endpoints) and
-129.1 ps on mem_clk at SS. After the trees, before repair: -310.5 ps on core_clk (1,534), the
worst ``u_spine0.merge_valid[0]`` into the merge's entry loads (``u_merge.hold_q[0]``), as on
the earlier RTL.

The first repair stage stopped in its hold pass:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_gate_port4.enable$_DFF_P_/QN'.

A session on the tree stage's database (SS and FF, placement estimate, ``scan_en`` free as in
the repair) shows the one path that needs it: ``u_gate_port4.enable`` through its enable
inverter ``_66885_`` into ``u_spine4.port_edge/D``, -5.0 ps of hold at FF, the spine register's
clock 63 ps after the enable register's. The enable register's QN net drives that inverter and
the next flop's scan input (+10.2 ps), and the inverter has been dont_touch since the tree stage
(top-grt-5's DPL-0033). The hold repair picked the QN net and found no load it may drive, since
the only load on the path is the locked inverter. The gate's own enable hold has 249.7 ps at
FF, and every gate's 218 to 277 ps. The tree stage now also locks each enable inverter's input
net, so that the hold repair passes over it to the inverter's output net. Placement is kept and
the trees are built again.

The scan split of the partition (``constraints/scan_chains.tcl``) was judged on the partition
alone at three FIFO depths, each through global placement in a build folder of its own, with
the floorplan check before and after the change:

=====  ======================  ======================  ==============  ==============
depth  core_clk chains         pclk chains             check before    check after
=====  ======================  ======================  ==============  ==============
6      0 to 27 (265, 266)      28 to 31 (233, 234)     FAIL, chain 27  PASS
8      0 to 26 (275, 276)      27 to 31 (238, 239)     PASS            PASS
12     0 to 25 (286, 287)      26 to 31 (287, 288)     FAIL, chain 26  PASS
=====  ======================  ======================  ==============  ==============

.. code-block:: text

   depth 12 before:  FAIL  chain clocks as the scan port constraints give them
                     (1 otherwise: 26 (pclk, constrained as core_clk))

At depth 8 the top's constraints written back after reading are the same as before in both
modes, and the early sign-off run (the CI step) passes sdc, constrained and exceptions. A
missing or cut chain report stops OpenROAD, sign-off and the floorplan check with an error.
