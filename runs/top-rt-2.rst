top-rt-2: the registered discard terms on the new floorplan, routed, with the ECO's sizing
==========================================================================================

The merge's registered discard terms (top-cts-8) on the floorplan of top-grt-5, partition of
port-rt-6. Stages through the antenna check ran at commit 002ced8 (``make THREADS=8``, the
detailed route beside one other run; the stages before it in an earlier session at 6 to 7
threads): power grid 513 s, global placement 617 s, placement 897 s, trees 1,159 s, repair
2,380 s, SLVT 403 s, shift 183 s, global route 3,021 s, detailed route 5,636 s, antenna 95 s.
The ECO stage then ran at commit 45d7f6b with the stages before it adopted as built
(``ADOPT=1``): the enable chain's dont_touch, the notch keep-out at the trees and the setup
reserve of hold repair, which that commit adds to those stages, are not in this layout, and
the ECO lays the keep-out on it as it does on any older layout.

Global route reached no overflow. Its hold repair on the routed estimate put a 172 ps delay
cell (HB4xp67) on ``axi_wready`` right after its pin buffer, which took ``axi_wready`` into the
crossing SRAMs' read enables and the W data registers from about +6 ps to -165.4 ps at SS, and
delay cells of 100 to 170 ps on the merge's lane selects into crossing slice 5 and on spine
records into the merge; 4,961 delay cells stood in the design after that stage. The flow now
keeps 60 ps of setup slack on every path that hold repair delays (run top-rt-3 is the first on
it).

The detailed route ended its rounds with 0 violations (52,937 after its first round, 13,599
after the second). On its extraction:

==================  ======================  ======================
check               core_clk                mem_clk
==================  ======================  ======================
setup at SS         -193.4 ps (1,147)       -209.7 ps (545)
hold at SS          -32.3 ps (11)           -50.6 ps (2)
hold at FF          -47.2 ps (55)           -40.3 ps (4)
==================  ======================  ======================

The worst setup paths: a window's read data register into port 7's spine (-193.4 ps, with the
window tree's registers about 130 ps after port 7's spine registers at SS, 45 ps of it the
trees and the rest the 5% derate on some 620 ps of clock path that the two do not share), the
merge's lane selects into crossing slice 5's write data (-186.5 ps), spine records into the
merge's stale marks (-175.2 ps), and ``axi_wready`` (-209.7 ps).

ECO, func step at SS, TT and FF on the route's extraction: 4,865 cells to SLVT in eight rounds
(15.2% of cells) took the total from -110,964 ps to -59,938 ps, the worst staying at -209.9 ps on
the ``axi_wready`` delay cell, which the swap leaves alone. The new sizing step then sized 30
cells up in their own Vt (no buffer, no Vt change) on 185 of the 925 failing endpoints: worst
-80.3 ps, total -11,574 ps, on the timer's estimate for the resized cells' nets. Hold repair with
the 60 ps reserve put 41 hold buffers and 6 delay cells, leaving one endpoint at -1.4 ps
(``u_cfg_decoder.in_data_q[22]``, setup slack 38.5 ps). The first try of this step stopped in
its incremental global route with GRT-0116 (congestion, no figure); the step now reads the
overflow from the router's table (1 here) and holds it to 100. The shift steps met hold in mode
shift (+13.7 ps at SS, +10.0 ps at FF) with 11 cells.

ECO route, first run (3,330 s): the keep-out along the notch's west edge was laid on this
layout (7 obstructions, y 216.0 to 247.4 um), and the router's checker then found 52 markers
within 5 um of that edge, on 14 nets, which lost their wires. 837 of the 1,136 port nets whose
wiring reaches the pin by a via alone lay within 20 um of a net to route and lost their wires
too; 1,433 nets were to be routed. The route stopped twice with DRT-1231 on the scan enable
pins of untouched nets (``bank_read_data[433]``, ``u_spine7.stage1_data_q[135]``); each time the
retry took that net's wires and started again, so the retry is now seen to work. The third
route ran its 64 rounds and stayed at 1,047 violations from about the 20th: 406 shorts, 267
end-of-line keep-outs, 139 spacing and 139 rect-only among them; 474 lie within 5 um of the
south edge and 521 name a port net (PCS data bits of ports 0, 2 and 7 most), and 5 stand at the
notch's corner on M6 and M7 against the new keep-out, which began at the corner itself. The
checker at the notch found nothing further up the edge. The stage then wrote its database,
since it did not look at the count: it now fails on any violation left, removes the wires of
port nets within 5 um of a net to route instead of 20, starts the keep-out 1 um above the
corner and allows five retries. The route step was run again by hand on the same edits
(``ECO_STEP=route``, commit 09f75f6).

Second run of the route step (by hand, about 43 minutes): 363 port nets lost their wires within the new
5 um reach, 954 nets were to be routed; the keep-out stood from y 217.0 um and the checker found
33 markers on 9 nets at the notch edge. The route stopped on the same two DRT-1231 pins, was
mended the same way, and its third route went from 2,382 violations after its first round to
589, where it stayed for the remaining rounds; the stage then stopped on the count, as it now
must. The PCS cluster along the south edge is gone (82 markers name a port net). The rest are
the clusters that the first run also had, most of them in the merge between x 160 and 260 um
and y 240 and 300 um: 340 shorts, 154 end-of-line keep-outs, 36 spacing. The densest box, 20 by
25 um around (243, 288) um, holds 637 cells, among them nine of the func step's new HB4xp67 hold
cells and 44 cells swapped or sized (one INVx1 to INVx2), and the detailed router finds no room
for their wires there. top-rt-3's global route met hold at FF but for 3 endpoints (-8.9 ps)
with the setup reserve, so its ECO should need far fewer hold cells. This layout has no final
stage, hand-off views or sign-off run.

The ``axi_wstrb`` drivers check (``make wstrb-drivers WSTRB_STAGE=8_antenna``) passes on this
route: each strobe pin is driven by its own slice's register.

