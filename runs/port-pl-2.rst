port-pl-2: partition placed with 32 scan chains
===============================================

``make ltc_port-place`` on the work tree after the scan ports were widened to 32 chains
(``scan_in[31:0]``, ``scan_out[31:0]``), with the partition RTL that adds the skipped-number
invalidation and the flow's delay script for ABC. The flow used 6 threads. We ran it twice,
because the partition RTL changed in between. The figures below are from the second run, the
one that the routed run port-rt-1 starts from.

From the stage reports::

    ltc_port 4_place
    clock               WNS          TNS   failing  endpoints
    core_clk           35.3          0.0         0      15339
    pclk              258.9          0.0         0       2406
    utilization of rows 53.7%

    scan swap: 8588 flops, 31 synchronizer flops kept

The stitch gave each domain chains in proportion to its flops: 27 chains of 273 or 274 flops on
``core_clk`` and 5 of 238 or 239 on ``pclk``, all ending on the south edge. The floorplan check
on the placed database::

    PASS  utilization 53.7% within 48 to 58% before the tree
    PASS  578 pins on the north edge as planned
    PASS  198 pins on the south edge as planned
    PASS  32 of 32 chains stitched
    FAIL  longest chain 274 flops, at most 300, but a pending row lists it: remove the row
    PASS  chains in one clock domain each (0 mixed)

The chain length is met now, so the only miss is the pending row that still lists it. The
check and CI step ``ci-floorplan`` pass once that row is removed.

==================  ============  =============  ======================
figure              port-pl-1     port-pl-2      target
==================  ============  =============  ======================
cells at synthesis  35,935        40,471
scan flops          8,486         8,588
chains, longest     20, 432       32, 274        at most 300 flops
core_clk WNS        +1.3 ps       +35.3 ps       -44 ps at worst
pclk WNS            +263.8 ps     +258.9 ps      -50 ps at worst
utilization         53.5%         53.7%          58% after the tree
==================  ============  =============  ======================

The first of the two runs, on the RTL an hour earlier, gave +40.2 ps and +276.9 ps with
chains of at most 273 flops. Stage times of the second run: synthesis 66 s, floorplan 41 s,
power grid 72 s, global placement and stitch 331 s, detailed placement and repair 98 s.

Not run here: the top's placement, which ``make floorplan-check`` also reads. The check ran on
the partition's database alone.
