port-cts-1: first clock trees of the partition
==============================================

Trials of ``flow/ltc_port/cts.tcl`` on the database of the first port-pl-2 run, in a work
folder of the build (``FLOW_OUT``), before the stage went into the Makefile. Each trial builds
both trees and reads the func constraints again with propagated clocks. Arrival is the mean of
early and late latency at each register clock pin, at SS unless named, with placement
parasitics and clock wires at M5's resistance.

The first call stopped in the tree builder::

    [WARNING CTS-0132] -balance_levels is obsolete.
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The dummy loads that balance the leaves have no physical cell here, so the stage builds with
``-dont_use_dummy_load``. The tree then came out balanced without them, but the longest clock
path showed an 83 ps step at the port itself::

     Fanout    Cap   Slew  Delay   Time   Description
          1   19.7  159.1   82.9   82.9 ^ core_clk (in)
          4   20.6   34.7   45.3  128.2 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)

The tree's root stands at the centre of its registers, about 100 um from the north pin, and
that wire hangs on the BUFx2 that the constraints put on every input, clocks included. A larger
set of buffers did not help, because the step is outside the tree. We put a buffer at each
clock pin to drive the wire to the root. Its first size, BUFx12f, is one of the tree's own
buffers, and the builder then skipped both clocks::

    [WARNING CTS-0105] Net "core_clk" already has clock buffer core_clk_pin_buffer4412. Skipping...
    [WARNING CTS-0083] No clock nets have been found.

A BUFx10 at the pin, which the tree never uses, serves.

=====  ==========================================  ======================  ======================  =========
trial  buffers                                     core_clk min/max/skew   pclk min/max/skew       core_clk
                                                   (ps)                    (ps)                    setup WNS
=====  ==========================================  ======================  ======================  =========
1      root BUFx12f, tree BUFx4/8/12f, clusters    240.2 / 253.8 / 13.6    147.4 / 157.7 / 10.3    +12.2 ps
       of 20 in 30 um
2      root BUFx16f, tree BUFx8/12f/16f, clusters  244.4 / 258.5 / 14.1    147.4 / 158.9 / 11.6    +13.0 ps
       of 30 in 40 um
3      as trial 1, with a BUFx10 at each clock     203.4 / 217.1 / 13.6    133.9 / 144.2 / 10.3    +12.3 ps
       pin
=====  ==========================================  ======================  ======================  =========

Trial 3 went into the flow. Its core_clk tree has five buffers from pin to leaf and its pclk
tree three. Against the partition's budgets (270 ps from pin to leaf and 45 ps of skew for
core_clk, 330 ps and 60 ps for pclk) it leaves 53 ps and 186 ps of insertion. At FF the same
tree gives 127.1 to 136.5 ps on core_clk and 79.6 to 88.0 ps on pclk.

The same trial also put a BUFx4 on every other port (351 inputs and 408 outputs, and
``scan_en`` by name), so that each port meets a buffer at its pin. ``scan_mode`` has no load in
the partition and gets none.

``report_clock_skew`` gives 60.2 ps of setup skew on core_clk for the same tree, because it
adds the 27 ps uncertainty and the 5% derate on opposite sides of a launch and capture pair.
The budgets count skew without those, which the spread of the mean arrivals gives.

Not run: hold repair and routing (port-grt-1).
