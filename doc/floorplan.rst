Floorplan and budgets
=====================

Lyndhurst-LTC is laid out as an L: eight ``ltc_port`` partitions in a row along the south edge,
a spine of top logic across the full width above them, and a northwest region above the spine
that holds the 24 SRAMs, the merge, the capture buffer and the AXI4 writer. The northeast part
of the bounding box, two thirds of the width and half the height, is left to the capture memory
controller. OpenROAD takes the L as a polygon die, so the notch has no rows, no cells and no
wires. The figures below come from the flow runs named beside them (``build/LEVEL/reports``),
on the RTL of the first full synthesis.

Partition
---------

Size
~~~~

The first synthesis of the full partition RTL gave far more than the planned 24,000 cells, so
we sized the core from the synthesis and not from the estimate. The table is from run
``ltc_port 1_synth`` and ``ltc_port 4_place`` with the flow's delay script for ABC (see
Synthesis below).

=======================================  ============  =======================================
figure                                   value         source
=======================================  ============  =======================================
cells at synthesis                       39,798        ``1_synth_stat.txt``
of which ABC buffers                     3,650         removed before placement
flops                                    8,590         30 of them synchronizer stages
standard cell area at synthesis          5,587 um2     45% in flops
scan swap (DFFHQN to SDFH)               +624 um2      8,560 flops at 0.0729 um2 each
placed area, taps included               6,123 um2     ``4_place.txt``, 37,535 cells and
                                                       1,651 taps
tree and hold buffers                    about +5%     estimate, built in a later stage
core at 58%                              11,537 um2    90.72 x 127.17 um
=======================================  ============  =======================================

The core was first 1,680 sites by 471 rows, and the routed partition came to 58.1% (run
port-rt-4), so it now takes four rows more: 1,680 sites by 475 rows, 90.72 x 128.25 um. With a
1.08 um margin for the pins the partition is 92.88 x 130.41 um, on the 0.432 um grid that the
top places it on. Rows are added rather than sites, because the width sets the length of the
clock trunk. Synthesis now maps register arrays to flops before it can widen them, which
added about 530 cells (40,332 at synthesis). Where they come from was not looked into.

The growth over the estimate sits in the units with wide registers (flop counts from the
synthesized names): the formatter about 2,450, the matcher 2,000, the port FIFO 1,240 and the
framer 1,170. ``FIFO_DEPTH`` changes little. The sweep below was synthesized with ABC's own
script, which gives about 10% fewer cells than the delay script:

==============  ======  ======
``FIFO_DEPTH``  cells   flops
==============  ======  ======
6               34,934  8,256
7               35,460  8,388
8               35,935  8,516
9               36,479  8,661
10              36,908  8,793
11              37,622  8,925
12              38,113  9,056
==============  ======  ======

Depth 6 comes nearest 24,000 cells and is still 46% over it. Each step of depth costs about 130
flops and 500 cells, so the depth is not the lever for the size.

Pins and layers
~~~~~~~~~~~~~~~

The partition routes M1 to M6. Its pins stand on M3 and M5 on the north and south edges.

=====  ==========================================================================  ======
edge   ports                                                                       pins
=====  ==========================================================================  ======
north  ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``link_active``,  578
       ``busy``, ``win_*``, ``rec_*``, ``ts_value``, ``ack_*``, ``reg_*``
south  ``pclk``, ``pclk_rst_n``, ``pcs_*``, ``scan_in``, ``scan_out``              174
=====  ==========================================================================  ======

The pins are placed twice: once on the empty floorplan, and again after a first global
placement, so that each lands above or below its own register.

Power grid
~~~~~~~~~~

The rows take M1 and M2 rails. M5 straps (0.12 um) run north and M6 straps (0.288 um) east, each
pair 5.4 um apart, and the M6 straps are the partition's supply pins. For a first estimate at
3 W/mm2 and 0.7 V, the rails between M5 straps drop about 0.3 mV and the M5 straps between M6
straps about 0.4 mV, together about 0.1% against the partition's 0.4% share. The ir check of the
routed partition replaces this estimate.

Port buffers
~~~~~~~~~~~~

Every port meets a BUFx4 (LVT) at its pin, inserted before the clock trees: 351 inputs and 408
outputs by ``buffer_ports``, and ``scan_en`` by name, because case analysis holds it and
``buffer_ports`` then skips it. ``scan_mode`` has no load in the partition and gets no buffer.
Each clock pin gets a BUFx10 of its own (below).

Clock trees
~~~~~~~~~~~

The partition has two trees, one from the ``core_clk`` pin and one from the ``pclk`` pin, with
no clock gate below them. Both use LVT buffers (BUFx4, BUFx8 and BUFx12f, root BUFx12f) in
clusters of up to 20 registers within 30 um. The tree builder estimates clock wires at the
resistance of M5, the middle one of the clock layers M4 to M6, and not at the platform's mixed
figure, which is nearly three times higher.

The constraints drive every input, clocks included, with a BUFx2. The root of each tree stands
at the centre of its registers, about 100 um from the ``core_clk`` pin, and without a buffer at
the pin that wire cost 83 ps at SS. A BUFx10 at each clock pin now drives it. The size is one
that the tree does not use, because the builder skips a net that already holds one of its own
buffers (run port-cts-1). The dummy loads with which the builder balances leaves have no
physical cell in this platform, so the tree is built without them.

The budgets are the partition's share of the specification's clock budgets, at SS, from the
clock pin to the registers' clock pins. Arrival at a register is the mean of its early and
late latency, as for the port budgets, so the 5% derate does not count as skew. The OCV and
routing reserve of the block budget is kept apart.

==========  ===================  ===================  ======================
clock       budget               after the tree       routed and extracted
==========  ===================  ===================  ======================
core_clk    270 ps, skew 45 ps   217.3 ps, 12.5 ps    199.4 ps, 18.5 ps
pclk        330 ps, skew 60 ps   148.4 ps, 14.7 ps    139.1 ps, 12.2 ps
==========  ===================  ===================  ======================

Each figure is the latest arrival and the spread, from run port-rt-1. After the tree they rest
on placement parasitics. The extracted route is faster, because the M5 estimate overstates the
clock wires. At FF the routed trees reach 113.1 to 126.9 ps on ``core_clk`` and 77.2 to
87.0 ps on ``pclk``.

Timing repair
~~~~~~~~~~~~~

After the trees, the constraints are read again with propagated clocks, so that the port
budgets count from the registers' mean arrival, and SS and FF are both loaded. Repair runs
with ``scan_en`` free, so that hold repair also covers the shift paths into the SI pins, which
mode ``func`` hides. Setup repair uses LVT and RVT first and frees SLVT only for what they
leave. Setup repair keeps a 10 ps margin and hold repair 15 ps, because routing took 4 to 8 ps
from hold after repair on placement parasitics (run port-rt-1), and hold inside a block reads a
few ps worse in flat timing across both levels than in the block alone.

At the top, repair leaves the worst paths hundreds of ps short (top-cts-5: -276.7 ps at SS),
and its sizing moves gained little on them. A stage of the top's own (``5_vt``,
``flow/ltc_top/vt_swap.tcl``) then gives each logic cell and buffer on a path whose slack is
under 20 ps the SLVT cell of the same function and size, on the same footprint, round by round
along the worst path of each endpoint, up to 30% of the top's cells (the requirements allow
35%). Registers, clock gates and clock tree cells keep their Vt. The wires are estimated again
after each round, since a swapped cell's nets otherwise keep no estimate (a first trial without
it read +20.1 ps where the stage's own report read -159.9 ps). In run top-vt-1, eight rounds
swapped 12,273 cells (16.6% SLVT) and took ``core_clk`` from -268.1 ps to -159.9 ps at SS on
placement parasitics, with 166 endpoints failing where repair had left 1,750 at the tree
stage; the worst paths left are wire across the die, such as the register read return from
``u_spine7`` into the decoder. The same stage repairs ``scan_mode`` and ``scan_en``, which case
analysis holds in both modes, with their constants taken off, and then hold.

Mode ``shift`` needs a repair of its own. There ``scan_clk`` drives both trees, so the path
from a ``pclk`` register into the first stage of a ``core_clk`` synchronizer is a path of one
clock with a hold check. Mode ``func`` drops hold between its asynchronous clocks, and the
``pclk`` tree arrives about 70 ps before the ``core_clk`` tree, so those paths missed hold by
up to 51 ps (run port-grt-1). A stage between repair and global route reads the shift
constraints and repairs hold alone. It repairs every path at the margin of mode ``func`` and
then only the chain heads and the synchronizers' first stages at 25 ps, because routing took up
to 17 ps from those (run port-rt-3) and a 25 ps margin on every path of mode ``shift`` cost
7,515 buffers (run port-rt-4).

At the top the shift constraints hold ``scan_en`` at 1, which holds every regional gate's SE,
and OpenSTA passes no edge through an ICG whose SE is held. The stage therefore moves the
constant from the port to the scan flops' SE pins wherever a level has clock gates, so that the
registers behind the 17 gates are timed and repaired (run top-vt-1: sign-off's hold in mode
shift went from -219.7 ps at SS to -10.0 ps). The same stage now puts about 430 ps of delay at
SS on the two pclk-to-core_clk synchronizer inputs whose trunk arrives latest, which breaks
their bound in mode func (``signoff/pending``).

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M6 and clocks on M4 to M6, with a 0.25 adjustment on every layer for
global route. The global route stage reports the overflow, repairs slew and capacitance again
on the routed estimates with a 25% slew margin and repairs timing only where setup or hold
broke. It stops the flow on any overflow. Both repairs after the trees hold a fanout limit of
64, which the constraints do not set: without it one buffer from placement repair drove 133
pins and read 370 ps of slew once extracted, against 320 ps (runs port-rt-1 and port-rt-2),
and a limit of 32 put the rows at 59% (run port-rt-3).
Detailed route runs up to 64 iterations. The kit has no antenna rules and no diode cell, so the antenna
stage finds nothing. It would mend a violation with layer jumpers and route again. Fill uses plain fillers of each Vt after routing, because
decap cells placed then can break spacing to the wires. The final stage writes the database
and the DEF before extraction, which drops the router's patches.

The hand-off lies in ``build/ltc_port``:

================================  ==============================================================
file                              content
================================  ==============================================================
``6_final.odb``                   final database, under the name that the sign-off
                                  configurations read
``6_final.gds``                   GDS, streamed by KLayout from the DEF with the kit's layer
                                  map, LEFs and cell layouts
``handoff/ltc_port.lef``          abstract of the final database
``handoff/ltc_port_CORNER.lib``   Liberty at SS, TT and FF, one corner a session, from the
                                  constraints without input drivers
``handoff/ltc_port.v``            netlist without taps and fillers
``handoff/ltc_port_CORNER.spef``  parasitics for SS, TT and FF, which hold the same figures
                                  because the kit has one set of extraction rules
``handoff/ltc_port_MODE.sdc``     constraints of ``func`` and ``shift`` as read on the final
                                  database, with their reference registers
================================  ==============================================================

The early views in ``build/ltc_port`` (LEF and Liberty from placement) stay for CI and for the
top's first runs.

Top
---

Outline
~~~~~~~

=====================================  ===================================================
dimension                              derivation
=====================================  ===================================================
channel between partitions             8.208 um: 8 um rounded to the 0.432 um grid
west and east margin                   6.48 um, room for the west pins and a tap column
width W                                2 x 6.48 + 8 x 92.88 + 7 x 8.208 = 813.456 um
south margin                           4.32 um, for the pclk root muxes under the
                                       partitions' pclk pins
spine                                  79.92 um, from the cut count and global route below
half height H/2                        4.32 + 130.41 + 79.92 = 214.65, to 216.0 um on the
                                       2.16 um grid
height H                               432.0 um; W/H = 1.88
notch                                  x from 271.296 (W/3 on the 0.432 um grid) and
                                       y from 216.0 um
die area                               234,306 um2 (0.234 mm2) inside a 0.351 mm2
                                       bounding box
=====================================  ===================================================

Spine height
~~~~~~~~~~~~

The top has no east-west layer over a partition (M7 runs north, M8 and M9 carry power), so every
east-west wire of the eastern ports crosses the spine. The worst cut lies west of port 3: there
the northwest region ends at the notch and the spine is the only path west, to the window SRAMs,
the merge beside the crossing SRAMs, and the configuration decoder on the west edge.

====================================  =========  ====================================
wires of one port crossing the cut    count      destination
====================================  =========  ====================================
``win_`` lookup, write, read data     146        window SRAMs
``rec_`` two records and valids       258        merge
``rec_drop_number``                   17         from the merge
``reg_`` bus and levels               77         configuration decoder
``ack_`` to and from the partner      26         port 2, for port 3 only
====================================  =========  ====================================

Ports 3 to 7 bring 5 x 524 wires, and the shared timestamp 48 more: 2,668 wires, which we round
to 2,700. The horizontal layers give 7 M2 tracks per 0.27 um row (25.9 per um), M4 at 48 nm
(20.8 per um) and M6 at 64 nm (15.6 per um), 62.4 tracks per um. At 70% use, which leaves room
for the M6 power straps, the spine's own cells and detours, that is 43.7 wires per um, so the cut
needs 61.8 um. We first took 62.64 um, 29 steps of 2.16 um.

It did not hold (run top-grt-3). The overflow gathered in the spine between x 120 and 400 um,
around the cut and where the eastern ports' wires turn north into the northwest region beside
the notch's corner, to meet the spine's second record stage in its band and the crossing
SRAMs' channel. The count above covers the cut only, not the turn or the band's 2,000 or so
outputs into the merge. Even with every track counted, some gcells there needed 12 more
tracks on M2.

The spine now takes 79.92 um, 28% more, which cleared it in a global route of the placed top
(run top-grt-4). A spine of 90.72 um did no better there. Most of what remained lay in the
northwest region and came from the scan chains, which had been stitched before the record band
and the spine's pin registers were placed. The chains are now stitched after them.

Northwest region
~~~~~~~~~~~~~~~~

The region is 271.296 x 216.0 um. The window SRAMs (8.36 x 33.6 um, pins on the west edge on
M4 in R0) stand in four columns of four. Columns 0 and 1 face each other across a 19.872 um
channel that holds each port's bank steering and read data register, with the pins of both
columns on the channel. Column 2 faces east into the next channel, and column 3 faces east
into the merge's side, because its banks take their data from the east: facing west, its read
data muxes stood beyond the column and every data bit crossed it on M6 (top-cts-7, top-fp-1).
Each window's 64 read data registers and two bank selects are held on the pin side between its
two banks. Left free, they followed their spine registers, one window's about 600 um away, and
the window gate's line ran after them (979 ps on one window tree, top-fp-1).

======  =============  ======  =====================================================
column  x (um)         orient  banks, from the spine upwards
======  =============  ======  =====================================================
0       16.200         MY      port 4 bank 0 and 1, port 0 bank 0 and 1
1       44.432         R0      port 5, port 1
2       58.840         MY      port 6, port 2
3       87.072         MY      port 7, port 3
======  =============  ======  =====================================================

The eastern ports' pairs sit nearest the spine, the easternmost port in the easternmost column,
because their lookup hop (edge 1 to 2) is the longest. Port 7's hop runs from its spine
registers at about x 760 um to column 3 at about x 90 um, about 670 um, longer than the
550 um of the plan because the partitions grew.

Each SRAM input needs room for about five hold buffers (50 ps of hold at every corner). A
128x64 SRAM has 80 switching inputs (addresses, write data, enables), so five BUFx2 each take
29 um2, against 333 um2 of half channel beside it.

The eight crossing SRAMs (8.36 x 28 um) stand in two columns of four against the notch's west
inner edge, 2.16 um from it, facing each other across a 19.872 um channel. That channel holds the
capture buffer's SRAM-side registers and the AXI W registers, whose pins are just east of it on
the notch edge, so ``axi_wready`` reaches its 580 load enables within about 30 um. The merge sits
west of the crossing columns, between them and the window columns.

Both kinds of column stand 32.4 um above the spine, not 4.32 um. Over an SRAM only M6 runs
east-west, so every wire that meets a pin from the far side of its column, or passes between
the merge and the channels, takes M6 there. With the columns at the spine, the global route of
the placed top read 26,811 overflow, nearly all of it over the lowest SRAMs of the window
columns 2 and 3 and of the west crossing column, where the merge, its input band and the
windows' data to the spine meet (run top-cts-7). The strip below the columns lets those wires
pass under them on M2, M4 and M6. A 21.6 um strip read 39,862 after global placement, because
the merge's input band and the merge moved up with the columns and packed against them, and
32.4 um read 13,295 there and 10,961 after placement (run top-fp-1).

Every macro keeps a 1.08 um row keep-out (the tap command cuts the rows around it).

Clock cells
~~~~~~~~~~~

The floorplan places and locks the clock roots and regional gates, and each gate's enable
register beside its gate (through the register's output inverter, since ASAP7 flops have QN
only):

=================================  ===================================================
cells                              place
=================================  ===================================================
``u_mux_core``                     west edge, at the ``core_clk`` pin in the spine
``u_mux_pclk<i>``                  south margin, under partition i's ``pclk`` pin
``u_mux_mem``                      below the ``mem_clk`` pin on the notch's south edge
``u_gate_port<i>``                 spine, just above partition i's ``core_clk`` pin
``u_gate_window<i>``               channel half beside port i's bank pair
``u_gate_merge``                   between the window columns and the crossing SRAMs
=================================  ===================================================

The clock mux is a behavioural ``?:`` in the RTL. Synthesis maps it to an AO22x2 with an INVx2 on
the select (``u_mux_*.u_and_or``, ``u_mux_*.u_select_inv``) so that the flow finds it by name.

The registers on each partition's north pins (373 per partition) are placed in the lowest third
of the spine right above their pins and held there while the rest is placed, so that the
partition's port budgets below hold.

The spine's second record stage (2,224 registers: each port's two records, their valid bits
and the record counts) is placed in a band at the foot of the northwest region, between the
window columns and the crossing SRAMs, 10 um from each, one site in two, and held through
global placement. The band is bit-sliced, so that the sixteen registers that one lane bit
selects among stand in one column, and the valid bits take the middle of its top row, under
the lane plan (run top-pl-5). For each partition gate, the cells that serve only its enable
register's next state stand beside that register, because the placer pulled them towards the
configuration registers and the path from the partition's busy register to its own gate
crossed the die twice. The port's own term registers (the reset and hold-off counters, the
enable copy and the pclk reset synchronizer) stand there too, since the same pull took the
link term from the spine to the northwest region and back (run top-pl-8). The hold-off
counters then take their load value from the configuration register in one hop of up to
650 um, which misses by about 40 ps at placement (run top-pl-9).

Global placement runs at a target density of 0.45. At 0.60 it packed the northwest region's
logic into about a third of the region around the merge and left its north part empty, and a
global route of that placement started from 57,116 overflow. At 0.45 the same route started from
24,941, and what remained lay west of the notch's corner and over the crossing columns, while
the merge's worst setup path at placement fell from -204 to -363 ps (run top-cts-5).

The spine's density limit is a blockage with a maximum density, which guides global placement
only. The legalizer takes any blockage as closed, and this one stayed hard in the database
although it was made soft, so global placement removes it once the cells have their places.
Cells that spill past the notch's corner are moved back to the nearest rows.

Clock trunk
~~~~~~~~~~~

``core_clk`` enters through a BUFx16f (SLVT) at its pin, so that the port's driver sees one
input, and the root mux drives the trunk, which runs east along the middle row of the spine
with a BUFx16f (SLVT) at most every 150 um as far as 490 um from the pin. Each of the
partition gates 0 to 3 stands above its partition's ``core_clk`` pin and takes a tap from the
stretch above it. The gates of partitions 4 to 7, whose pins lie 500 to 803 um east of the
root, stand one above the other at the trunk's east end, 4.32 um apart, with their enable
registers beside them. The window and merge gates take a branch north from the stretch under
their middle, halving down to each gate. Every gate's clock pin is then held back by trim
buffers (BUFx4, about 27 ps at SS) to the latest one.

Each gate output runs on a gated line of the same BUFx16f, starting with one beside the gate:
a partition gate's to its partition's pin, in its own lane, and a window or merge gate's to
the middle of its registers. Each port's spine registers above its partition take a free line
that splits from the gate's own tap beside the gate and runs 2.16 um from the gated line with
the same buffers, so that the partition and the registers it talks to share their route and
differ only in the gate and the last trees. The lines are padded after the gate, and the free
line after its split by the same count, until every partition pin is reached within half a
trim of the latest. The trunk, the gated and the free lines take three times the width and
twice the spacing on M6 and M7; the deck bars a width that is an even multiple of the minimum
on those layers (M6.W.3, M7.W.3).

Trees are built below the line ends and the free taps only (one beside each trunk buffer and
two on the region branch), and every tree is then held back to the latest one, a partition's
leaves counting the partition's own insertion (191.3 ps at SS) after its pin. The crossing
SRAMs' clock pins, on the merge tree and on ``mem_clk``, get trims beside them until they are
at their tree's register mean.

The wire rule was dropped after run top-cts-4, where the global router was read to count
about 200 tracks of use in every gcell that a trunk net crossed. A global route of the placed
top with the rule on M6 and M7 (270 trunk and line nets, 4,300 um) and again on M5 to M7
raised the demand by about 10,000 track-gcells in all, about what twice the width and spacing
cost on that length. On the shift-stage database of run top-cts-6 the count of top-cts-4 came
back on one net alone, the first stretch of port 6's gated line, at a usage of 200 in every
gcell along it against a capacity of 21, while the other 143 nets on the rule read normally.
Why the router counts that net so was not found.

The plan's budget counts 28 ps per 100 um of trunk. On the placement estimate, which takes
every clock wire at the default M6 width, a stretch of 122 um costs 55 to 60 ps at SS with
the derate, about 47 ps per 100 um, so the gate outputs read 322 to 363 ps and the partition
pins 471 to 493 ps at SS (run top-cts-6). The wider wires halve the resistance once routed, and
the routed trunk's cost is the figure that the budget is checked against.

Pins
~~~~

===================  ==============================================================  =========
edge                 ports                                                           layer
===================  ==============================================================  =========
south                ``pcs<i>_*``, ``pclk<i>``, ``pclk<i>_rst_n``,                   as the
                     ``scan_in_port<i>``, ``scan_out_port<i>``, each straight under  partition
                     partition i's pin of the same name                              pin
west                 ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,      M4
                     ``scan_en`` in the spine, ``cfg_*`` above them in the spine;
                     ``scan_in_top``, ``scan_out_top`` beside partition 0
notch, west edge     W channel: ``axi_wready``, ``axi_wvalid``, ``axi_wlast``,       M6
                     ``axi_wstrb``, ``axi_wdata``
notch, south edge    ``mem_clk``, ``mem_rst_n``, AW and B channels                   M5
===================  ==============================================================  =========

The W pins are placed on M4 and move to M6 in the tree stage, each onto the nearest M6 track,
before the routing keep-outs along the notch's west edge go in. Their wires cross the east crossing column on M6, the only horizontal layer
over an SRAM, and with the pins on M4 the router reached 338 of the 579 through the via stacks
in the 2 um between the column and the edge, then stopped (run top-cts-5).

Below the W pins the detailed router left wires within spacing of the outline on the notch's
west edge (Metal Spacing on M2 and M4 at x 271.24 to 271.30 um; runs top-rt-1 and top-grt-5).
From the tree stage on, a routing obstruction 0.2 um wide stands along that edge on M1 to M7,
from the notch's corner to 1 um below the lowest pin there, and a strip of the same width on
M2 and M4 along the whole edge, whose pins are then on M6 (``flow/ltc_top/notch.tcl``). The
ECO stage lays both on a layout routed before them too, runs the router's checker within 5 um
of the edge, and routes the nets at its markers again; the stage fails if a marker is left
there.

Layers
~~~~~~

The top routes signals on M2 to M7 (M1 inside the cells) and uses M8 and M9 for power only.

Clock and port budgets
----------------------

All budgets count from the mean clock arrival at the registers (``at_mean_arrival``). Inputs
are driven by BUFx2_ASAP7_75t_R and outputs see 4 fF, or 10 fF on ``cfg_*``. Timing is at SS
with 5% early and late derate on cells and nets, 10% on the SRAMs (typical view only), and the
clock uncertainties of the specification.

Top
~~~

======================  ===========  ===========  ===========  ==========
ports                   clock        input (ps)   output (ps)  min (ps)
======================  ===========  ===========  ===========  ==========
``pcs<i>_*``            ``pclk<i>``  400                       0
``axi_*``               ``mem_clk``  400          400          0
``cfg_*``               core_clk     490          490          0
scan ports (func)       core_clk     100          10           0
======================  ===========  ===========  ===========  ==========

Partition
~~~~~~~~~

The partition's ``core_clk`` ports meet a spine register held within about 20 um of the pin.
That side needs about 60 ps of clock-to-output, 35 ps of wire and one buffer, and up to 100 ps
of skew between the top's and the partition's leaves, so about 200 ps. The partition side needs
about 60 ps from pin to register. Of the 862 ps after uncertainty we give the outside 450 ps,
more than twice its need, which leaves the partition 412 ps.

The PCS inputs pass only a few microns of top wire from the top pin straight below, so the
partition's input delay is the top's 400 ps plus 40 ps for that wire and the pclk root mux.

===========================================  ===========  ==========  ==========
ports                                        clock        max (ps)    min (ps)
===========================================  ===========  ==========  ==========
``win_read_data``, ``rec_drop_number``,      core_clk     450 in      0
``ts_value``, ``ack_in_*``, ``reg_*`` in
``win_*``, ``rec_*``, ``ack_out_*``,         core_clk     450 out     0
``busy``, ``reg_ack``, ``reg_rdata``
``pcs_*``                                    ``pclk``     440 in      0
``link_active``                              ``pclk``     450 out     0
scan ports (func)                            core_clk     450         0
===========================================  ===========  ==========  ==========

In mode ``shift`` every data port is timed against ``scan_clk`` with 2,000 ps outside.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every functional clock is asynchronous to every other. Each crossing (a Gray pointer, a
handshake level, or a word that a synchronized pointer qualifies) is bounded with
``set_max_delay -ignore_clock_latency`` to 889 ps, one period of the fastest clock, and its hold
check is dropped with ``set_false_path -hold``. The asynchronous resets get the same bound from
their pins. In mode ``shift`` the reset bound is one ``scan_clk`` period.

Power grid and bumps
--------------------

========  ==========================================  ===================================
layer     straps                                      purpose
========  ==========================================  ===================================
M1, M2    rails, 0.54 um pitch                        rows
M5        0.12 um, pair every 2.7 um                  rows to M6
M6        0.288 um, pair every 10.8 um                M5 to M7
M7        0.544 um, pair every 10.8 um                onto the partitions' M6 pins, and
                                                      M6 to M8
M8        1.5 um, each rail every 5 um                M7 to M9, and across to the bumps
M9        1.5 um, each rail every 5 um                under the bumps
SRAM M5   0.504 um, seven across each macro           onto the M4 supply pins
SRAM M6   0.288 um, pair every 4.32 um                M5 to M7 over the macro
SRAM M7   0.544 um, over each SRAM M5 strap           M6 to M8 over the macro
========  ==========================================  ===================================

Each rail has a 16 um bump every 40 um in both directions. Its rows sit on every eighth of its
M8 straps and its columns on every eighth of its M9 straps, and the VDD and VSS rows stand 17.5
and 22.5 um apart in turn, so that no two pads touch. The M9 straps are offset so that a VDD
bump stands about 2 um west of the middle of the east crossing column and a VSS bump about 9.5
um west of it, as near as the notch edge allows (a pad must lie inside the die). Each bump feeds
the three M9 straps of its rail under the pad at five points each, 3.6 um apart, whose squares
of strap width stay inside the pad. The power stage writes them to
``build/ltc_top/reports/3_pdn.bumps.toml`` and ``make ltc_top-bump-sources`` copies them into
``signoff/ltc_top.toml``: 136 VDD and 135 VSS bumps and 4,065 feed points in a trial of the
grid stage, while the file still holds the 1,355 of top-rt-6's grid (one 8 um M9 strap a bump).
Via arrays between M6 and M7 and between M8 and M9 use cut pitches of 0.078 um and 0.114 um,
inside the kit's spacing. M8 and M9 stay at 1.5 um, 1 um apart, because the kit allows at most
2 um on each and asks 1 um beside a long edge: top-rt-6's M9 straps of 8 um broke M9.W.5, and
trials of three or four narrower straps side by side in one pitch lost all but one or two of
them in pdngen.

The drop is set by the SRAMs. The ir check takes each SRAM's Liberty power at the workload's
activity plus the plan's 2.5 mW (window) or 2.0 mW (crossing), which gives 6.6 mW and 7.9 mW,
169 mW of the top's 226 mW (run top-vt-1). Under its own 8.36 x 28 um outline a crossing SRAM
draws about 34 W/mm2, and a column of four draws 45 mA from each rail. The analysis joins all
supply pins of a macro at one node and feeds it at the middle of each M4 pin, so the M5 straps
of both rails beside the macro's middle count most.

The first grid read 11.18% on VSS and 10.0% on VDD (run top-vt-1), 78 mV at the east crossing
column. In its IR map the drop grows from the bumps towards the crossing columns, the window
SRAMs read 19 to 28 mV and the cells of the northwest region 15 to 25 mV. We found three
causes:

- The east crossing column had no VSS M9 strap within 35 um. The strap planned over it would
  have crossed the notch edge and was left out, and the M8 straps there ended 2.6 um inside the
  column, at the last M7 strap.
- Between the mesh and the pins, each SRAM had four 0.12 um M5 straps per rail (3.9 ohm/um)
  and the core grid's M6 and M7 straps every 10.8 um. M8 came every 40 um, so the M7 straps
  over a column carried its current up to 20 um at 0.74 ohm/um.
- M8 and M9 have 0.4 ohm per square in sign-off, so 3.2 um straps 40 um apart spread the
  region's current poorly. Their 3.2 um width was also made by laying a second shape over the
  strap, beyond the kit's 2 um limit on M8.

The grid in the table carries each column's current straight up. M7 straps stand over the
SRAM's own M5 straps, so M6 only joins them, M8 comes every 5 um a rail, and a strap of each
rail passes within 10 um of every column on M9. The core M5 straps every 2.7 um keep the large
clock buffers beside the crossing columns (two BUFx12f on one rail draw 186 uA) within about
1.3 um of a strap.

We rebuilt the grid on the routed top-vt-1 database for each step and ran the ir check's
analysis on it, with its resistances, instance powers and bumps, but without the filler cells.
On the first grid it gave the sign-off figures (11.18% and 9.99%). Run top-ir-1 is the ir check
itself on top-vt-1's routed database with the final grid laid over it. The figures are
estimates, because the SRAMs have typical views only and their power rests on the plan's
figures.

==================================================  ========  ========
grid                                                VDD       VSS
==================================================  ========  ========
first grid (run top-vt-1)                           10.00%    11.18%
M8 every 8 um, M9 every 20 um, SRAM M6 and M7       2.33%     2.43%
core M5 5.4 um, SRAM M5 0.504 um, VSS bumps moved   1.52%     1.10%
M8 every 5 um, core M5 2.7 um, VDD bumps moved      1.37%     1.18%
SRAM M7 over SRAM M5, SRAM M6 4.32 um (final)       1.34%     1.22%
final grid, ir check (run top-ir-1)                 1.32%     1.22%
==================================================  ========  ========

In run top-ir-1 the worst points are the east crossing column (9.27 mV on VDD at
``u_capture.g_slice[5]``, 8.51 mV on VSS at ``g_slice[6]``) and the merge clock buffers beside
it (8.64 mV on VDD). The window SRAMs read 6.3 mV at most. On an intermediate grid, feeding
that column ideally at its M7 straps took about 5 mV off its 9.6 mV, so the rest is shared
between the bump spacing above M7 and the straps below it.

The new straps take tracks from the top's signal layers. The table gives the share (%) of each
layer under supply metal in the first grid and in the new one, and the share that the signal
wires of the routed top-vt-1 took:

=============================  ==============  ==============  ==============
region                         M5              M6              M7
=============================  ==============  ==============  ==============
west crossing column           9 / 39 / 21     5 / 9 / 46      4 / 41 / 21
east crossing column           9 / 39 / 17     5 / 9 / 16      13 / 41 / 16
window column, ports 3 and 7   9 / 40 / 1      5 / 9 / 50      13 / 42 / 2
channel, crossing columns      1 / 7 / 51      5 / 4 / 20      9 / 5 / 22
spine                          2 / 9 / 4       5 / 5 / 8       10 / 10 / 1
=============================  ==============  ==============  ==============

The crossing columns keep about 40% of their M5 and M7 tracks free over the wires they carried.
M6, the busiest layer over the columns, gains only 4 points. In the channels the core M6 and
M7 straps now end at the SRAMs' halos, where the macro grid takes over, and pdngen keeps only
the parts that join other straps. No routing has been run with this grid yet: the flow from
the power stage on, and drc on the new via arrays, are still to run.

Scan
----

Flops are swapped to their scan twins in the database at the floorplan (DFFHQN to SDFH of the
same drive and Vt), except the synchronizer and reset-synchronizer stages that synthesis lists.
After a first global placement, the chains are stitched by location: each clock domain gets
chains in proportion to its flops, and each chain is a U in a strip of flops, so that both ends
face the edge of the scan pins (south in the partition, west at the top).

==========  ======  ======  =======  ========  ===========
level       flops   chains  longest  limit     run
==========  ======  ======  =======  ========  ===========
ltc_port    8,588   32      274      300       port-pl-2
ltc_top     15,553  40      390      300       ltc_top 3_gpl
==========  ======  ======  =======  ========  ===========

The partition's 32 chains are 27 on ``core_clk`` (273 or 274 flops) and 5 on ``pclk`` (238 or
239), which leaves about 2,000 flops of room. The pclk side of the port FIFO grows by about 132
flops per entry, so the split moves with ``FIFO_DEPTH``. At depth 12 the stage gives 26 chains
to ``core_clk`` and 6 to ``pclk``, at most 288 flops each, and at depth 6 it gives 28 and 4. The
top misses the limit: it needs 52 chains. The flow lengthens the chains to fit the fixed scan
ports, and the floorplan check fails on the length until the port count or the flop count
changes.

Shift paths share the functional trees, so the repair after the trees covers their hold (see
Timing repair above).

Flow
----

``make place`` runs both levels through placement; ``make ltc_port-place`` and so on run one
level, and ``make ci-place`` runs the partition through global placement with its checks. The
partition goes on with ``make ltc_port-cts``, ``-repair``, ``-shift``, ``-grt``, ``-route``,
``-antenna``, ``-fill`` and ``-final``, and ``make ltc_port-handoff`` builds the GDS and the
hand-off views of the routed partition. ``make ltc_port-picture`` draws its wires to
``runs/ltc_port_routed.png``. Each stage keeps a checkpoint and reruns when its input checkpoint
is newer or when the hash of its scripts, its settings section or the constraints changes.
Runs use 6 threads.

=====================  ==================  ==========  =========
stage                  checkpoint          ltc_port    ltc_top
=====================  ==================  ==========  =========
synthesis              ``1_synth.v``       66 s        66 s
floorplan              ``2_floorplan``     41 s        42 s
power grid             ``3_pdn``           72 s        see below
global placement       ``3_gpl``           331 s       see below
detailed placement     ``4_place``         98 s        see below
clock trees            ``5_cts``           171 s
repair                 ``5_repair``        172 s
hold in mode shift     ``5_shift``         68 s
global route           ``6_grt``           167 s
detailed route         ``7_route``         4,267 s
antenna check          ``8_antenna``       58 s
fill                   ``9_fill``          51 s
final                  ``6_final``         164 s
GDS                    ``6_final.gds``     11 s
views, per corner      Liberty and LEF     60 to 80 s
constraints, per mode  SDC                 91 to 99 s
=====================  ==================  ==========  =========

The partition's times are from run port-rt-1, on a machine shared with other jobs. Detailed
route took 62 minutes of its stage, most of it in its first two iterations.

Floorplan check
---------------

``checks/floorplan_check.tcl`` holds a placed database and the flow's settings to the targets
above: placement and utilization, the macros' keep-outs, orientation and pin side, the
partition row and its channels, the side of every pin and its layer, the signal and supply
layers, and the scan chains. ``make floorplan-check`` runs it on both levels. It fails on a miss
and on anything it cannot read. We saw it fail on a copy of the placed partition in which
``rec_data[7]`` was moved to the south edge::

    FAIL  rec_data[7] on south, wanted north
    FAIL  longest chain 429 flops, at most 300
    floorplan check: 2 misses

It also holds each chain to the clock that the scan port constraints give it: the top's chains
45 to 47 ``mem_clk`` and its others ``core_clk``, and the partition's as its chain report
``build/ltc_port/reports/3_gpl.chains.txt`` lists them, read by the same procedure as in the
top's constraints (``constraints/scan_chains.tcl``). On a copy of the placed top with the inputs
of chains 36 and 37 swapped, when the top had 40 chains and 37 to 39 were ``mem_clk``, it gave::

    FAIL  chain clocks as the scan port constraints give them (2 otherwise: 36 (mem_clk,
          constrained as core_clk), 37 (core_clk, constrained as mem_clk))

``make ci-place`` failed on its first run, because the buffers that timing-driven placement adds
had no supply connection::

    CI FAIL supply pin place4241/VDD is not on a supply net

Global placement and repair now end with ``global_connect``, and the check passes.
