top-cts-9: the trunk rooted in the middle of the spine (not adopted)
=====================================================================

Commit 1f0f57e on branch ``trunk/center`` (main's flow at a73ba82 with three changes): the
``core_clk`` and ``scan_clk`` pins on the notch's south edge at x 345.6 um, the root mux under
them in the spine's middle row, and the trunk running east and west from it as far as the
farthest gate on each side, so that every partition gate stands above its partition and no
gated line runs along the spine. The root's x balances the farthest partition gate (port 7,
x 802.7 um) against the farthest window gate beyond the region branch (window 0, x 30 um, 178 um
above the trunk's row), each about 495 um of trunk away. Same RTL and partition as top-rt-2.
``make build/ltc_top/5_cts.odb THREADS=3`` beside two other runs: floorplan 32 s, power grid
543 s, global placement 725 s, placement 808 s, trees 1,041 s.

Why: on the routed top-grt-5 (the trunk report of that run's worktree, by hand on its detailed
route's database with the route's SPEF standing in for the hand-off SPEF) a trunk stretch cost about
46 ps per 100 um at SS, as on the placement estimate, against the 28 ps of the plan, and
partitions 4 to 7 reached their pins over gated lines of up to 312 um from the trunk's east end:

==============================  ===================  ===================  ==========
figure, mean at SS              top-grt-5 routed     top-grt-5 estimate   target
==============================  ===================  ===================  ==========
gate outputs                    309.8 to 368.8 ps    322.4 to 364.5 ps    230 to 270
partition pins                  444.7 to 477.2 ps    465.6 to 491.1 ps    330 to 345
insertion (latest leaf, late)   800.8 ps             798.8 ps             590 ps
block skew                      148.1 ps             125.3 ps             100 ps
==============================  ===================  ===================  ==========

The trunk report at the trees (placement estimates), against the same stage of top-rt-2's
flow (run top-rt-3, the west root):

==============================  ===================  ===================
figure at SS                    top-rt-3 trees       top-cts-9 trees
==============================  ===================  ===================
gate outputs, mean              322.4 to 364.5 ps    415.1 to 446.6 ps
gate clock pins, late           334.5 to 353.2 ps    423.6 to 447.5 ps
partition pins, mean            472.5 to 492.8 ps    521.9 to 547.5 ps
insertion (latest leaf, late)   791.3 ps             864.8 ps
block skew                      140.4 ps             135.5 ps
latest tree, before trims       708.4 ps (port 1)    764.6 ps (merge)
==============================  ===================  ===================

Every figure is later. The farthest gates are now the window and merge gates, reached over
273 um of trunk west, 143 um north and the region branch, whose balanced halving of nine gates
inside about 70 by 100 um puts four buffer levels of 25 to 40 ps each on short wires; the
partition gates were then held back by 71 trims to meet them (41 before). The gated lines that
the new root removed cost less than that branch adds. The variant is not merged; main keeps the
west root. What the measurement shows for the targets: at about 46 ps per 100 um and about
495 um from any root to the farthest gate, the gate clock pins cannot come much below 300 ps at
SS, against the plan's 195 to 215, and the insertion follows from them and the merge's tree
(about 330 ps below its gate).
