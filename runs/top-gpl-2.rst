top-gpl-2: the smaller top placed without the routability mode
================================================================

The third run of ``ltc_top``, on the RTL of commit 72b645f except the merge's run-based
pointer and its count of dropped markers (findings C1 and C3, which landed in the same commit
after this run was synthesized). The partition came in as the placed views of the same RTL
(its placement met timing with +49.1 ps on ``core_clk``). Global placement ran without the
routability mode and with 6 threads.

Synthesis gives 43,654 cells, 39,426 without buffers and ties against the size limit of
45,000 (59,051 in top-pl-1). The 11,470 top flops stitch into 37 ``core_clk`` chains of 287
and 3 ``mem_clk`` chains of 237.

From the stage report::

    clock               WNS          TNS   failing  endpoints
    core_clk         -448.0     -87705.4       420      25242
    mem_clk           -40.3       -811.3        73       2161
    pclk0-7          +406.2

Global placement took 1,180 s against 3,375 s in top-pl-1, and the power grid 714 s. Each of
the four failures of top-pl-1 is gone: the strobes, the partition's ``busy``, the port edge
records and the decoder's read data. The new worst paths start at the spine's second record
stage and end in the merge's lane plan::

    u_spine6.merge_valid[1]$_SDFF_PP0_/QN   81.9
    four buffers                            378.3   (the hop from spine 6)
    AND2, AND5, NOR2, AOI22                 613.5   (lane plan)
    eight buffers, INV, NOR3                1276.3  u_merge.discarded_q[6]/D   -448.0

The merge plans its lanes from the arriving valid bits in the same cycle, which the
specification takes to mean that the second stage is placed beside the merge. The placer put
it between its first stage above partition 6 and the merge instead, and it spread the merge's
lane logic along the hop too. The fix needs either a planning register that the flow holds
beside the merge, or a plan made a cycle ahead from the first stage's valid bits. The worst
``mem_clk`` path runs from ``axi_wready`` (400 ps input delay) through the burst counter logic
(-34.6 ps at a -50 ps target).

The detailed placement stage that followed repaired on placement parasitics, with electrical
repair first (-650.2 ps after it) and then LVT, RVT and SLVT sizing::

    final |  30 | 1536 | 120 | 2 | 113 | +0.0% | -506.105 | -80200.0 | ... | u_merge.discarded_q[6]/D
    final |   2 |  256 |  14 | 0 |  24 | +0.0% | -492.961 | -73868.0 | ... | u_merge.discarded_q[6]/D

Sizing cannot shorten the hop, as expected. Legalization had not finished after 40 minutes when
the run was stopped, so this run has no detailed placement.

Not run: clock tree, global route, hold.
