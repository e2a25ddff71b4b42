top-rt-7: the top with the partition's whole-outline abstract, 48 scan chains and the narrowed M9
=================================================================================================

The top on the current RTL, from the build folder whose synthesis and floorplan were made at
commit 48b05b1 (48 top scan chains, 45 on core_clk and 3 on mem_clk). Its partition is
port-rt-8's, byte for byte (the same ``6_final.odb`` and ``6_final.gds``), with its early views
written again by the views stage of commit d414da7, whose abstract obstructs every routing layer
over the partition's whole outline. Against top-rt-6 the flow changes:

- the grid: M9 straps of 1.5 um, one of each rail every 5 um, each bump feeding the three straps
  of its rail under its pad (d6ecea9), and no grid via with a cut outside its own metal
  (52fd7ff);
- the trunk rule: three times the minimum width and twice the spacing on M6 and M7 (52fd7ff);
- the notch edge's M2 and M4 strip along its whole west edge from the tree stage on, with the
  AXI W pins moved to M6 there first (0a8b0d9, ca8cdd8);
- the ECO's shift steps put each delay cell at its endpoint's pin (0a8b0d9).

``make THREADS=8 ltc_top-gds`` from the grid stage on, at commit 52fd7ff through detailed
placement and at commit ca8cdd8 from the tree stage on. A first start at
0a8b0d9 was stopped in detailed placement to take the grid via removal and the trunk rule.

Partition sign-off in this build folder
---------------------------------------

``signoff run signoff/ltc_port.toml -j 4 --record --out build/signoff/ltc_port`` at commit
0a8b0d9, beside the top's first grid and placement stages:

.. code-block:: text

   SIGNOFF PASS ltc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It took 2,162 s (mutants the last). Its 16 recorded figures equal port-rt-8's rows in
``runs/signoff.csv`` (the file did not change): setup +25.6 ps and hold +2.6 ps at the
partition, 40,678 cells at synthesis, 19.75 mW.

Grid
----

The power stage took 704 s. pdngen laid 565,480 grid vias on VDD and VSS; 6 of them, one-row
``via7_8`` arrays at y 306.586 um where the SRAM grids' M7 straps end 22 nm inside a core M8
strap, had a cut outside their M8 and were removed. 136 VDD and 135 VSS bumps, each on three M9
straps; both rails connected (``check_power_grid``). ``make ltc_top-bump-sources`` wrote its
4,065 feed points into ``signoff/ltc_top.toml``.

Placement
---------

Global placement 1,016 s, detailed placement about 17 minutes. On the placement estimate at SS:
setup -270.5 ps on core_clk (1,362 endpoints) and -197.2 ps on mem_clk (407), against
top-rt-6's -275.2 and -129.1 ps.

Tree stage
----------

The first tree stage stopped at its end, after the trees and the leaf balance:

.. code-block:: text

   Error: cts.tcl, 901 notch edge strip: the pin of axi_wdata[0] on M4 lies in the strip

The AXI W pins on the notch's west edge had moved from M4 to M6 only in the detailed route
stage (``route_pin_layers``), so at the tree stage they still stood in the strip's M4. A
second attempt put the strip into the shared detailed route script, whose new content called
for a new route of the partition too; that make was stopped within a minute, before the
partition's route wrote anything (its ``7_route.odb`` is byte for byte port-rt-8's), and the
partition's route stamp was taken back as built (``make ADOPT=1 build/ltc_port/7_route.odb``).
The tree stage now moves the pins to M6 itself (``notch_pin_layers``), then lays the keep-out
and the strip, so that global route also sees the pins on M6; a probe on the placed database
moved 579 pins and laid 7 keep-out and 2 strip obstructions. The tree stage runs again from
the placed database.

ECO trials on top-rt-6's databases
----------------------------------

Each in a folder of its own (4 threads), beside this run's tree stage, with the current
constraints (48 scan ports against that layout's 40, so a few startpoints from
``scan_in_top`` read slacks that its own SDC does not give):

- The shift step at FF on the func step's database, with delay cells at endpoint pins: 35, 7,
  1 and 0 endpoints under the 10 ps margin in four rounds, 43 delay cells, hold worst +10.0 ps in
  mode shift, 0 overflow in the incremental global route. With output ports passed over, seven
  ``cfg_out_data`` ports had kept 0 to 10 ps; the step now puts their cell at the port (commit
  8da1190). The trial did not route or time mode func.
- The func step's sizing with buffering allowed: after the SLVT rounds, repair stopped with
  RSZ-0074 (no tree from global routes for a net without guides) after six RSZ-0075 warnings on
  the merge's entry paths. The ECO keeps sizing without buffering.

Trees, repair, SLVT and shift stages
------------------------------------

The tree stage again from the placed database (1,746 s at 8 threads): 37 trunk buffers with
7,352 free sinks on 7 taps, gate clock pins from 334.5 to 353.1 ps (late, SS), 192 trim buffers
to hold the trees back to the latest (711.8 ps before trims; the merge's tree ended at 757.7 ps
after one trim) and 94 ahead of SRAM clock pins, 148 nets on the trunk rule, 579 W pins on M6,
7 keep-out and 2 strip obstructions. On the placement estimate at SS, the top's own core_clk
sinks range from 475.7 to 747.4 ps (mean 684.6), mem_clk's from 315.1 to 399.3 ps. Setup after
the trees: -297.6 ps on core_clk (1,947 endpoints), -241.5 ps on mem_clk (549).

The make was stopped in the repair stage and started again with ``THREADS=14`` for the later
stages, since nothing else ran beside it. Repair 2,511 s: -292.6 ps on core_clk (1,942) and
-216.2 ps on mem_clk (549), hold met at FF with its 10 ps margin; its design repair put 801
buffers on 22 nets. SLVT stage 576 s: -155.5 ps on core_clk (473 endpoints, the worst
``u_spine1.merge_valid[1]`` into the merge's entry loads, as before) and -69.2 ps on mem_clk
(72, ``axi_wready`` into the AXI writer's W registers), 12.9% SLVT; top-rt-6 read -138.3 ps and
+7.2 ps there. The worst mem_clk path is launched from a leaf 113.7 ps below its buffer's
input (``clkbuf_leaf_25_mem_root_regs``, 20 sinks) against 74.7 ps at the capture. The shift
stages (157 s and 164 s) put 2 hold buffers at the func margin and 2 on the 48 chain heads.

Global route
------------

3,700 s at 14 threads, no overflow (28.2% of the resources used, 3,673,688 um of wire), 681
repair buffers on 598 nets and 742 hold buffers. On the global route's estimate at SS: setup
-191.6 ps on core_clk (1,024 endpoints), the worst ``merge_drop_number`` into
``u_spine7.rec_drop_number`` and window read data into ``u_spine7.win_read_data``, and
-107.6 ps on mem_clk (148); hold at FF -8.1 ps on 3 core_clk endpoints. top-rt-6 read -178.1 ps
and -17.2 ps there. The stage's worst path (``reports/6_grt.paths.txt``) launches
``merge_drop_number[119]`` at 817.4 ps, below 360 ps of the merge's own tree under its gate, and
captures at ``u_spine7.rec_drop_number[0]`` at 569.3 ps (SS): 248 ps of skew against the path,
whose data then crosses the die through placement repeaters of 58 to 117 ps each (BUFx3 to
BUFx12f on 20 fF hops). The worst mem_clk path is ``axi_wready`` into the AXI writer's W data,
whose input delay counts from a register behind the 147 ps leaf ``clkbuf_leaf_25``.

Detailed route
--------------

A first start from the global route's database at 14 threads was ended by a session's stop in
its second optimization iteration. ``make THREADS=14 ltc_top-gds`` at commit d3a1b28 started it
again from ``6_grt.odb`` and repeated the first run's counts (62,897 violations after the first
passes, 19,505 after the first optimization iteration), then 16,214, 1,605, 497 and 305 in the
next four, 56 after the tenth and 4 from the fourteenth on; it ended after 52 iterations
(5,960 s in all). The 4 left are M2 shorts of
``axi_wdata[494]`` and ``axi_wdata_33680030`` with the notch edge's strip at x 271.096 um. On
its own extraction at SS: setup -227.3 ps on core_clk (1,430 endpoints) and -129.3 ps on
mem_clk (212); hold -40.7 ps at FF (214 core_clk endpoints) and -64.8 ps at SS (10). Clock
arrival at the top's core_clk registers spreads from 442.2 to 797.0 ps at SS (mean 694.7),
mem_clk's from 341.0 to 424.5 ps. Antenna stage 98 s, 0 violations.

ECO
---

The first ECO at commit d3a1b28 (func step 607 s, shift steps 131 s each) left one endpoint
under hold in mode func: ``cfg_out_data[5]`` at -25.0 ps at FF, which its D pin's setup slack
(-69.3 ps) kept from a delay cell. Its hold path ran from ``cfg_out_ready`` through an OA211's
fast input (+137.7 ps of setup), while the slow input, behind an earlier hold cell, set the D
pin's setup. The func step now puts such an endpoint's delay cell at the last input pin of its
hold path that keeps the setup reserve (commit 866dacc); a trial of the step's delay-cell loop
on the func step's database put two cells at that OA211's A1 and read +4.1 ps at FF. The make
was stopped in the first ECO's route and started again from the ECO at 866dacc:

- func step (529 s): 3,679 cells to SLVT in eight rounds (14,871 of 86,455 cells, 17.2%),
  sizing, repair and 8 delay cells, two of them at the OA211's A1; 548 cells added and 101
  resized, 0 overflow in the incremental global route. On its estimate at SS the setup worst
  went from -227.3 ps to -224.4 ps. Its closing line read -1,450.1 ps of setup after the
  incremental global route; a session of its own on the saved database (placement estimates,
  the detailed route's extraction on every net it holds) reads -224.4 ps at SS, -8.8 ps at TT
  and no miss at FF, and the cause of the session's own figure was not found.
- shift steps (102 s at SS, 114 s at FF): no delay cell at SS and 10 at FF, hold +10.0 ps in
  mode shift at FF; ``cfg_out_data[5]`` keeps +4.1 ps, its func setup being -69.3 ps.
- route step: 1,656 nets to route, then every signal net (93,169) routed again from its
  guides, ending with 2 violations: M2 shorts of ``axi_wdata_33680030`` with the notch edge's
  strip at x 271.096 um (y 296.5 and 369.4 um). That net's guide runs on M2 into the edge's own
  gcell column (x 270.75 to 271.32 um) and then 76 um along it on M3 down to its pin, and the
  router's M3 along the edge stands on the track at x 271.089 um, 7 nm west of the strip, whose
  V2 vias put M2 7 nm into it (the detailed route stage's database). The notch round routed
  the net again with the same guide.
- The notch round ended with 4 entries in the router's report, the same two shorts twice each,
  and the step stopped, keeping ``9_eco.unfinished.odb`` (no GDS). A resume of the route step
  (``ECO_ROUTE_RESUME=1``) at commit d777c61 stopped at once, because it counted the report's 4
  entries against the 2 markers that the notch check found; it now counts each place once
  (commit efed233). The resume at efed233 then ran the notch round with M3 obstructed from
  40 nm west of the strip to the edge (d777c61's change): 19, 5 and then 3 violations (2 M2 and 1 M3 short) through 36
  iterations, after two DRT-1231 reroutes (``net83180``, ``net83664``). It was stopped after
  1,968 s as not converging, and the obstruction was reverted (commit 3ee61a0). The net's
  guide (read from the detailed route stage's database) holds it 76 um in the edge's gcell
  column on M3, where the strip on M2 and M4 leaves its layer changes no room; a global route
  of the net with that column closed to it is the next attempt. A first probe of it on
  ``9_eco.unfinished.odb`` (region adjustment 1.0 on M2 to M4 over the column, an incremental
  global route with the net's wires removed and its driver disconnected and connected again)
  reported no rerouted net and left the guide as it was, so the net was not taken for changed.
  ``9_eco.unfinished.odb`` of the first notch round is kept in the build folder.

The final stage, the GDS, the hand-off views and the sign-off runs have not run on top-rt-7.
