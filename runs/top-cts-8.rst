top-cts-8: the merge's discard terms registered from the next acknowledge
=========================================================================

The RTL change of this run is in the README's freeze section. ``make ltc_top-vt THREADS=4`` from
an empty top folder with the partition of port-rt-6, on the flow and floorplan of top-cts-7
(columns at the spine), so that the two runs differ in the merge and the capture buffer only.

Before, the capture buffer's discard flag (its ``write_ack_q``) reached the merge's lane plan
through 77 ps of clock-to-output and four fan-out buffers (152 ps) and then the keep, forced
drop and pad logic. The capture buffer now also gives the flag's next state, and the merge
registers each port's forced drop, the stale marking of the back-references in its entries
and the pad's enable from it. The flag itself reaches only the stale marking of an arriving
record and the clear of the fill count, one gate each.

Worst setup slack at SS after the SLVT stage, by endpoint family (placement estimates):

==========================  ===========================  ===================
endpoints                   top-cts-7 (from the flag)    top-cts-8
==========================  ===========================  ===================
``u_merge.plan_partial_q``    -89.3                      +47.9
``u_merge.hold_q``            -84.1                      +17.7
``u_merge.lane_select_q``     -81.7                      +44.1
``u_merge.load_first_q``      -79.8                      +23.8
``u_merge.head_q``            -78.9                      +21.4
``u_merge.even_select_q``     -78.4                      +18.5
``u_merge.remain_q``          -68.4                      +46.5
``u_merge.fill_q``            -45.7                      +32.8
``u_capture.write_lanes``     -45.6                      +30.4
``u_merge.stale_q``           -31.6 (from ``u_spine1``)  +29.4
==========================  ===========================  ===================

No path from the flag ends on those registers now, except ``fill_q`` (+518.0 ps) and
``stale_q`` (+332.0 ps). Of the top's own paths only ``cfg_out_ready`` into
``cfg_out_data`` still fails there (-17.3 ps, -38.1 ps in top-cts-7). Synthesis counts 54,745
cells against 54,704 (+9 flops, +17.5 um2).

A sequential equivalence check of the merge with the capture buffer, old RTL against new
(yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status
-assert``), proved all 19,691 compared bits: every output of both modules, every input of the
eight SRAM slices and of every synchronizer, and about 250 internal signals of the same name,
with the synchronizer outputs and the SRAM read data cut to free inputs shared by both
sides. The merge alone against its old version, with the flag a register of a free next
state, proved 17,296 bits. Both assume the two versions start from the same state (the data
registers have no reset). A copy of the change with the forced drop registered one cycle
late failed (8 unproven), as did one with the back-reference term late (24). The check's
script was run from the build folder and is not in the repository. The merge's unit bench now
drives the new next-state input and registers the flag from it, so that the merge sees the
discard in the same cycles as before; no check in it changed. ``make ci-unit-merge`` and
``make ci-bench-top`` pass, and ``make reset-xprop`` passes on this synthesis.

Not run: the layout after the SLVT stage; this RTL has not yet been placed on the floorplan of
top-fp-1.
