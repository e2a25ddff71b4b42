top-cts-7: the top rebuilt clean on the new grid, to its trees
==============================================================

``make ltc_top-place`` and then ``make ltc_top-handoff THREADS=10`` in an empty build folder,
on the code of this landing (worktree at 6cbe3f4) and the partition of port-rt-6. Against
top-cts-6 it carries the new power grid and bumps and the ECO stage in the chain. Stage times,
beside the partition's run: synthesis 42 s, floorplan 29 s, power grid 461 s, global
placement 501 s, detailed placement 1,070 s, trees 1,069 s. The run went on into repair when
this record was written, and stops with the session.

The trunk report at the tree stage (placement estimates, clock wires at the default M6 width):

==============================  ==============  ==============  ==========
figure at SS                    top-cts-6       top-cts-7       target
==============================  ==============  ==============  ==========
gate outputs, mean              322.3 to 362.8  322.3 to 364.0  230 to 270
partition pins, mean            471.4 to 493.1  467.5 to 491.5  330 to 345
insertion, latest leaf          779.6 ps        781.1 ps        590 ps
block skew                      115.1 ps        113.4 ps        100 ps
at FF: insertion, block skew    535.5, 119.1    520.8, 108.0
mem_clk, min to max at SS       281.4 to 430.0  280.0 to 380.1
setup at the trees, core_clk    -254.5 ps       -265.9 ps
setup at the trees, mem_clk     -201.1 ps       -156.0 ps
==============================  ==============  ==============  ==========

The new grid leaves the trunk where it was. Routing fit on the grid, global route and the rest
were not reached.
