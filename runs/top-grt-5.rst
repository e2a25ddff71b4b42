top-grt-5: the new floorplan with the window registers held, to global route
============================================================================

Variant G of top-fp-1 on commit 85ca05e: window and crossing columns 32.4 um above the spine,
window column 3 facing east, each window's read data registers held between its banks, the
spine registers that drive partition inputs held above their pins, the configuration pins in
the spine. RTL and partition as top-cts-7 (port-rt-6). ``make ltc_top-grt`` at 4 to 6
threads beside other runs: power grid 416 s, global placement 567 s, placement 607 s, trees
885 s, repair 1,320 s, SLVT 299 s, shift 132 s, global route 2,525 s.

Global route reached no overflow in its 11th congestion round, with every net of the wide rule
kept on it (no rule was dropped, GRT-0273). Its hold repair on the routed estimate found 1,173
endpoints short, 29.6 ps at worst, mostly scan inputs between the merge's trees and the free
trees, and inserted 68 hold buffers after 733 buffers of slew repair.

The trunk report at the trees (placement estimates, clock wires on M6):

==============================  ==============  ==============  ==============  ==========
figure                          top-cts-7       top-fp-1 B      top-grt-5       target
==============================  ==============  ==============  ==============  ==========
gate outputs at SS, mean        322.3 to 364.0  321.9 to 367.8  322.4 to 364.5  230 to 270
partition pins at SS, mean      467.5 to 491.5  736.1 to 784.9  465.6 to 491.1  330 to 345
insertion at SS, latest leaf    781.1 ps        1,161.2 ps      798.8 ps        590 ps
block skew at SS                113.4 ps        238.3 ps        125.3 ps        100 ps
insertion, block skew at FF     520.8, 108.0    n/a             541.0, 126.2
worst enable setup at SS        met             -47.9 ps        +122.7 ps       met
==============================  ==============  ==============  ==============  ==========

Holding the window registers took the window trees from 979 ps (B) back to about 660 ps, and
every tree with them. The block skew comes from the free taps' own trees, which spread from
623.6 to 746.9 ps at SS.

Setup at SS, worst slack and failing endpoints:

==========  ====================  ====================
stage       core_clk              mem_clk
==========  ====================  ====================
trees       -274.3 ps (1,483)     -213.2 ps (543)
repair      -264.1 ps (1,483)     -115.6 ps (378)
SLVT        -101.1 ps (257)       -6.9 ps (6)
global      -227.9 ps (958)       -35.2 ps (27)
route
==========  ====================  ====================

After the SLVT stage the misses are the discard flag into the merge (top-cts-8 removes that
class) and ``axi_wready`` into the W registers. On the global route's estimate the merge's lane
selects into the crossing SRAMs' write data and ``axi_wready`` lead.

Detailed route (5,956 s beside other runs) ended with 1 violation (51,608 after its first
round, 11,208 after its third), a Metal Spacing against the outline on the notch's west edge
(M4, x 271.24 to 271.30 um, y 231.6 um, ``net62929``), as in top-rt-1. On the extracted route:

==================  ======================  ======================
check               core_clk                mem_clk
==================  ======================  ======================
setup at SS         -237.9 ps (1,303)       -25.6 ps (16)
hold at FF          -23.5 ps (65)           -7.3 ps (1)
==================  ======================  ======================

The worst setup paths are the merge's lane selects (``u_merge.even_select_q``) into crossing
slice 5's write data (-237.9 to -186.0 ps), then ``axi_wready`` into the crossing SRAMs' read
enables. The ECO stage's func step swapped 4,184 cells to SLVT (14.1% of cells) and then
stopped in its legalization check (DPL-0033): an inverter of the netlist, ``_68373_``, overlapped
a tap cell. It is the last cell of port 2's gate enable chain, which the tree stage places in a
row beside the gate and locks; there it fitted as INVx1 (x 300.294 to 300.456 um, the tap from
300.456 um), and the repair on the global route's estimate sized it to INVx2 in place, 54 nm
over the tap. Every database from that stage on carries the overlap, which no stage before the
ECO checked. This layout has no final stage either.

Trunk report on the detailed route (added later, by hand: the trunk report script of this run's
worktree on ``7_route.odb``, with ``7_route.spef`` standing in for the hand-off SPEF at SS and
FF, written to a scratch folder): gate outputs 309.8 to 368.8 ps (mean at SS), partition pins
444.7 to 477.2 ps, insertion 800.8 ps and block skew 148.1 ps at SS (548.5 ps and 147.7 ps at
FF), skew within a partition 27.9 ps; the free taps' trees spread from 601.2 to 736.5 ps. The
extraction reads the trunk about as the placement estimate did, about 46 ps per 100 um of
trunk at SS (top-cts-9).
