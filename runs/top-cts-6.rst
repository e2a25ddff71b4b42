top-cts-6: the core_clk trunk within reach, judged on the placed top
=====================================================================

``make ltc_top-grt THREADS=8`` from synthesis, on the partition of port-rt-5, with these
changes against top-vt-1:

* RTL: the merge's three-entry port rings and the decoder's two-sample counter reads (see the
  README's freeze section). The top's own cells at synthesis went from 47,799 to 54,704 with
  buffers (49,176 without buffers and ties).
* The trunk redesigned (floorplan notes, clock trunk): it ends 490 um east of the root, the
  gates of partitions 4 to 7 stand at its east end and drive gated lines, each port's spine
  registers above its partition take a free line beside its gated line, the window and merge
  gates drive a line to their registers, and the crossing SRAMs' clock pins are trimmed to
  their tree's register mean. The trunk and the lines take twice the width and spacing on M6
  and M7.
* A buffer at every port at the tree stage (1,368 inputs, the outputs that met logic), and a
  BUFx16f at each clock pin ahead of its root mux.
* The shift stage and shift constraints with the crossing exception of mode shift.

The partition was not rebuilt. Its shift constraints and the shift stage changed with this
run, and its stages were adopted as they stood (``ADOPT=1``), so the partition's GDS and views
are still port-rt-5's. The power grid is still top-vt-1's: the new grid came too late for it.

Wire rule
---------

Run top-cts-4 dropped the wide rule because the global router was read to count about 200
tracks of use in every gcell that a trunk net crossed. A global route without congestion
rounds of the placed top of this run's first trial (270 trunk and line nets, 4,300 um of them):

================================  ===========  ===========  ==============
rule                              M6 demand    all demand   overflow at 0
================================  ===========  ===========  ==============
none                              375,839      5,381,769    5,278
twice on M6 and M7                367,010      5,392,087    7,673
twice on M5 to M7                 364,470      5,394,950    7,660
================================  ===========  ===========  ==============

Over all nets the rule costs about 10,000 track-gcells, what twice the width and spacing
should. The rule is back on M6 and M7.

The same route without congestion rounds on this run's own shift-stage database, with its
congestion report binned by place, showed the reading of top-cts-4 again on one net alone: the
first stretch of port 6's gated line (``gline_port6_0_clk``, 120 um on the lane at y 163.4 um)
reads a usage of 200 in every gcell along it, against a capacity of 21, and that net makes
about 1,800 of the overflow. The other 143 nets on the rule, port 7's first stretch of the same
shape among them, read normally. Giving the rule explicit layers below M6 changed nothing. Why
the router counts that one net so was not found.

=================================  ========  ========  ========  ========
shift-stage database, no rounds    M2 ovf    M4 ovf    all ovf   usage 200
=================================  ========  ========  ========  ========
rule on the 144 trunk and lines    3,940     8,717     15,086    192 gcells
no rule                            3,511     7,507     13,255    0
=================================  ========  ========  ========  ========

Without the rule the overflow still starts from 13,255, against about 5,449 on top-vt-1, and
it lies in the northwest region: 4,022 around (200 to 250, 200 to 250) um at the crossing
columns and the merge's input band, and 4,146 around (50 to 100, 200 to 300) um at the foot of
the window columns, with a few hundred in the strip under the partitions where the port
buffers stand. The merge's three-entry rings (6,000 more cells) are the likely cause there,
which the next placement has to make room for.

Trunk on the placement estimate
-------------------------------

The trunk report at the tree stage (``TRUNK_STAGE=5_cts``, placement estimates with every
clock wire at the default M6 width, so without the rule's lower resistance)::

    REGIONAL GATES AT SS      clock pin 275.9 to 311.0 ps early, 324.6 to 361.1 late
                              outputs, mean 322.3 to 362.8 ps            (target 230 to 270)
    PARTITION CORE_CLK PINS   mean 471.4 to 493.1 ps at SS, 287.3 to 349.8 ps at FF
                                                                         (plan 330 to 345)
    insertion (latest leaf, late)   779.6 ps   target at most 590   MISS
    skew over the block             115.1 ps   target at most 100   MISS
    skew within a partition (view)   26.4 ps   target at most 80    ok
    at FF: insertion 535.5 ps, skew over the block 119.1 ps

Every enable met at both corners (setup slack 223 to 325 ps at SS, hold 398 to 493 ps).

From the clock path to ``u_gate_port7``, each trunk stretch of 122 um costs 55 to 62 ps at SS
(late, 5% derate), about 47 ps per 100 um, against the plan's 28 ps with the wide rule, and the
pin buffer, the root mux and the trunk's first buffer take 85 ps. With that cost the budget
cannot close: the partition pins would need the gate outputs at about 250 ps. How much the
wide rule gains is measured only on the routed trunk.

The free lines work as planned at FF: each spine group's registers sit within about 10 ps of
their partition's leaves (spine7 459 to 477 ps against partition 7's pin at 350 plus its 126 ps
of tree), while the far partitions' pins arrive 62 ps later than the near ones at FF, being
wire-heavy.

The spread in the block comes from the free taps' own trees (618 to 727 ps at SS, 3,533 sinks
on seven taps) and from the window SRAMs' clock pins, which the tree builder reaches early.
``mem_clk`` reads 281 to 430 ps at SS (148.6 ps of skew): the AXI writer's registers are spread
over the northwest region as far as x 56 um, up to 220 um from the notch root, and the trims
made the crossing SRAMs late on one column.

Stages
------

Times at 8 threads, beside other jobs: synthesis 35 s, floorplan 21 s, power grid 333 s,
global placement 536 s, detailed placement 463 s, trees 1,353 s, repair 2,207 s, SLVT 340 s,
mode shift 96 s at SS and 95 s at FF.

Setup at SS in ps, from the stage reports:

=================  =====================  ===============  ====================
stage              core_clk WNS (fail)    core_clk TNS     mem_clk WNS (fail)
=================  =====================  ===============  ====================
trees (5_cts)      -254.5 (1,808)         -198,482         -201.1 (518)
repair (5_repair)  -222.5 (1,668)         -136,879         -116.0 (452)
SLVT (5_vt)        -61.0 (232)            -5,125           -7.9 (2)
top-vt-1, 5_vt     -159.9 (166)           -6,237           -122.2 (35)
=================  =====================  ===============  ====================

The SLVT stage swapped 8,971 cells, 11.8% of the top's. Hold at FF after repair: +10.0 ps.

The shift stage found the 74 synchronizer first stages from the synthesis list (the old name
match found none), 120 crossing endpoints in all, and put no delay cell on them; it added 2
hold buffers at SS and 195 at FF, against 402 in top-vt-1, and none on ``link_active``.

The worst classes at repair, by endpoint count (placement estimates): ``axi_wready`` into the
AXI writer and the crossing SRAMs' read enables (439, -112 ps), ``buffer_discard`` into the
merge's hold registers (395, -213 ps), the spine's record stages into the merge (about 600,
-100 to -170 ps), ``u_spine7`` into window 7's write data (156, -93 ps) and ``cfg_out_ready``
into the configuration outputs (31, -99 ps).

Not run or not finished
-----------------------

Global route started at 8 threads and, beside it, a copy of the same database without the
wide rule at 4 threads. Both spent most of their time in congestion rounds on one thread, and
both were stopped once the routes without rounds above had shown where the overflow lies (the
first at round 33 of 50 after 68 minutes, the copy at round 21). No detailed route, no
extraction and no sign-off run were made on this layout.

A clean rebuild of both levels on the same commit's successors (new power grid, the
partition's shift constraints, the ECO stage in the chain) was started in a build folder of
its own afterwards.

``runs/ltc_top_placed.png`` is this run's detailed placement (``flow/picture.py`` on the DEF of
``4_place.odb``), with the partitions drawn from their abstract.
