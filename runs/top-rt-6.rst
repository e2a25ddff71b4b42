top-rt-6: the top on the repaired RTL, from synthesis
=====================================================

A new machine with an empty build folder: ``make THREADS=4 ltc_top-synth`` beside the
partition's run (port-rt-8), then ``make THREADS=8 ltc_top-place`` and the later stages, at
commit 9f52af2 for the RTL and at f72ed53 for the constraints, which take the partition's scan
split from its chain report (27 core_clk and 5 pclk chains at depth 8, as before). Against
top-rt-5 the merge sets each port's drop watermark to its newest numbered arrival when a
discard starts (``newest_q``, 136 registers, in place of two flags a port that
forced drops), and the AXI4 writer's restart toggle passes four stages and is taken without a restart
during the capture buffer's discard. The floorplan, trunk, grid and stage scripts are those of
top-rt-5.

Stage times at 8 threads, beside the partition's route and sign-off runs: synthesis 49 s
(55,794 cells with the partitions and macros, 54,745 on top-cts-8's RTL), floorplan 38 s, power
grid 739 s, global placement 929 s, detailed placement 1,054 s, trees 1,641 s.

After placement, on the placement estimate: setup -275.2 ps on core_clk (1,064 endpoints) and
-129.1 ps on mem_clk at SS. After the trees, before repair: -310.5 ps on core_clk (1,534), the
worst ``u_spine0.merge_valid[0]`` into the merge's entry loads (``u_merge.hold_q[0]``), as on
the earlier RTL.

The first repair stage stopped in its hold pass:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_gate_port4.enable$_DFF_P_/QN'.

A session on the tree stage's database (SS and FF, placement estimate, ``scan_en`` free as in
the repair) shows the one path that needs it: ``u_gate_port4.enable`` through its enable
inverter ``_66885_`` into ``u_spine4.port_edge/D``, -5.0 ps of hold at FF, the spine register's
clock 63 ps after the enable register's. The enable register's QN net drives that inverter and
the next flop's scan input (+10.2 ps), and the inverter has been dont_touch since the tree stage
(top-grt-5's DPL-0033). The hold repair picked the QN net and found no load it may drive, since
the only load on the path is the locked inverter. The gate's own enable hold has 249.7 ps at
FF, and every gate's 218 to 277 ps. The tree stage now also locks each enable inverter's input
net, so that the hold repair passes over it to the inverter's output net. Placement is kept and
the trees are built again.

The scan split of the partition (``constraints/scan_chains.tcl``) was judged on the partition
alone at three FIFO depths, each through global placement in a build folder of its own, with
the floorplan check before and after the change:

=====  ======================  ======================  ==============  ==============
depth  core_clk chains         pclk chains             check before    check after
=====  ======================  ======================  ==============  ==============
6      0 to 27 (265, 266)      28 to 31 (233, 234)     FAIL, chain 27  PASS
8      0 to 26 (275, 276)      27 to 31 (238, 239)     PASS            PASS
12     0 to 25 (286, 287)      26 to 31 (287, 288)     FAIL, chain 26  PASS
=====  ======================  ======================  ==============  ==============

.. code-block:: text

   depth 12 before:  FAIL  chain clocks as the scan port constraints give them
                     (1 otherwise: 26 (pclk, constrained as core_clk))

At depth 8 the top's constraints written back after reading are the same as before in both
modes, and the early sign-off run (the CI step) passes sdc, constrained and exceptions. A
missing or cut chain report stops OpenROAD, sign-off and the floorplan check with an error.

With the input nets of the enable inverters locked (commit 954d80f) the trees were built
again (1,621 s, the same figures) and the repair stage completed (2,150 s): setup -260.5 ps on
core_clk (1,542 endpoints) and -122.7 ps on mem_clk at SS, 1,153 hold buffers, hold at FF -13.1
ps on 8 endpoints. Those eight are the scan inputs that follow the window gates' enable
registers in their chains (``u_gate_window3.enable`` into ``bank_read_data[314]``'s SI, -13.1
ps): with the whole QN net locked, the hold repair could not delay them. The setup worst is
``u_spine0.merge_valid[0]`` into the merge's entry loads, about 1,117 ps of data path with
seven placement buffers, launched from the spine's free line behind its eleven hold buffers
(top-rt-5 read -176.3 ps after its repair stage).

The locked-net variant went on to global route at 8 threads. The SLVT stage (530 s, placement
estimate) reads -138.3 ps on core_clk (196 endpoints), the merge's entry loads from
``u_spine0.merge_valid[1]`` again the worst (about 940 ps of data path with four buffers on one
long net), and +7.2 ps on mem_clk, 9.6% SLVT; top-rt-5 read -47.4 ps (50) there. The shift
steps took 157 s and 146 s and leave the same eight scan inputs -13.1 ps short of hold at FF in
mode shift. Global route (3,129 s) ends with no overflow (3,232,984 um), against top-rt-5's:

==================  ==========================  ==========================
check               top-rt-5 (global route)     top-rt-6 (global route)
==================  ==========================  ==========================
setup at SS         -178.1 ps (905)             -178.1 ps (637)
core_clk            total -31,425 ps            total -21,604 ps
setup at SS         -21.5 ps (11)               -17.2 ps (9)
mem_clk             total -77 ps                total -80 ps
hold at SS          -2.0 ps (4)                 -4.9 ps (1)
hold at FF          -11.0 ps (3)                -10.5 ps (8)
==================  ==========================  ==========================

The worst paths there are the window read data into ports 6 and 7's spine
(``bank_read_data[67]`` to ``u_spine6.win_read_data[3]``, -178.1 ps) and the merge's lane selects
into the crossing SRAM of slice 5 (``u_merge.even_select_q[14]``, -171.7 ps), the classes of
top-rt-5; the merge's entry loads no longer lead once the global route stage's repair has run.
The hold misses at FF are the eight scan inputs above. This variant is not routed: its flow
is superseded.

The tree stage now keeps the inverter's input net locked but moves its other loads behind a
buffer of their own (commit 2959bb3, 17 inverters, 17 scan inputs moved). That variant ran
from the trees in a copy of this build folder: trees 1,669 s, repair 2,304 s at 6 threads,
setup the same as above (-260.5 ps on core_clk, -122.7 ps on mem_clk at SS) and hold met at
both corners with 1,158 hold buffers (+10.0 ps at FF, +10.6 ps at SS; top-rt-5: +10.0 ps at
FF), so the hold repair now delays the scan inputs behind the new buffers. It is the flow of
this landing. Its SLVT stage (686 s at 4 threads) reads -138.3 ps on core_clk (196) and +7.2 ps
on mem_clk, as the other variant, with hold +10.0 ps at FF, and its shift steps (189 s and
175 s) meet hold in mode shift at FF (+9.7 ps on scan_core). Its global route and later stages
have not run.

Global route of the current flow
--------------------------------

In the same copy of the build folder, ``make THREADS=8 ltc_top-grt`` at commit 2959bb3 (the
later commits change documents and run records only), beside a sign-off run of the netlist
checks and two read-only sessions of one thread. The global route stage took 2,840 s and ends with no overflow
(3,232,043 um):

==================  ==========================  ==========================
check               locked-net variant          current flow
==================  ==========================  ==========================
setup at SS         -178.1 ps (637)             -202.2 ps (632)
core_clk            total -21,604 ps            total -25,821 ps
setup at SS         -17.2 ps (9)                -20.1 ps (13)
mem_clk             total -80 ps                total -115 ps
hold at SS          -4.9 ps (1)                 met (+13.7 ps)
hold at FF          -10.5 ps (8)                met (+1.0 ps)
==================  ==========================  ==========================

The worst setup paths are again the window read data into ports 6 and 7's spine
(``bank_read_data[21]`` to ``u_spine7.win_read_data[21]``, -202.2 ps), the merge's drop numbers
into port 7's spine (-176.3 ps) and the merge's lane selects into slice 5's crossing SRAM
(-171.2 ps); mem_clk's worst is the writer's ``offset_q[12]`` into ``offset_q[1]`` (-20.1 ps).
These are estimates of the global route, with typical-only SRAM views.

The merge's entry loads that led after the SLVT stage were looked at on that stage's database
(a read-only session): the path from ``u_spine0.merge_valid[1]`` into ``u_merge.hold_q[0]``
passes seven logic cells that the placer spread between y = 230 and 420 um and out to x = 14
um (an AND2 there drives loads near port 0's spine), and its buffers carry the signal back and
forth between them. Whether ``newest_q`` moved the merge's cells this way was not compared with
top-rt-5's placement. The global route stage's repair leaves that class off its worst paths.

The sign-off run of the netlist checks on this synthesis (``--only
lock,size,structure,design,equiv,crossings,rtl,gatesim -j 4``, its own ``--out``) passed lock,
size and design and 12 of gatesim's 13 items; structure, rtl, crossings, equiv and gatesim's
last item need the final database and stopped on its absence, so they have no verdict here.

Detailed route
--------------

``make THREADS=8 ltc_top-gds`` followed in the same build folder, alone on the machine. The
detailed route took 6,980 s (51,552 violations after its first round, 14,365 after the second,
2 from the sixth round to its last), 3,057,533 um of wire. The two left are M4
spacing to the notch's obstruction on one AXI W net (``axi_wdata[380]``'s, whose M6 pin lies
on the notch's west inner edge at x 271.1 um): the router ran it north along the edge on M5 at
x 271.212 um and ended two M4 stubs against the edge, at y 332.2 and 356.6 um. The detailed
route stage writes its database with violations left; the ECO stage's route lays every net
again and must end clean. The antenna stage (132 s) found none. On the stage's own extraction,
against top-rt-5's detailed route:

==================  ==========================  ==========================
check               top-rt-5 (detailed route)   top-rt-6 (detailed route)
==================  ==========================  ==========================
setup at SS         -209.4 ps (1,182)           -210.5 ps (910)
core_clk            total -45,122 ps            total -42,124 ps
setup at SS         -37.2 ps (11)               -32.6 ps (13)
mem_clk             total -235 ps               total -256 ps
setup at FF         met                         met (+102.9 ps)
hold at SS          -25.1 ps (11)               met (+10.7 ps)
hold at FF          -34.2 ps (88)               -11.8 ps (33)
==================  ==========================  ==========================

The worst setup paths: window read data into port 6's spine (``bank_read_data[67]`` to
``u_spine6.win_read_data[3]``, -210.5 ps), the merge's lane selects into slice 5's crossing SRAM
(-195.6 ps) and, new among the worst, the bus request of port 7 into its spine's
``reg_req`` (-179.9 ps); mem_clk's worst is the writer's ``offset_q[12]`` into ``offset_q[1]``
(-32.6 ps, estimate). The hold misses at FF run from configuration and reset registers into
the merge (``merge_drop_count[118]``, -11.8 ps; ``entry_q`` and ``newest_q``, -8.4 to -8.2 ps).

ECO
---

The ECO stage followed in the same make, at commit 864a46e, which routes every net again after
the edits instead of trying the incremental route first (``eco_reroute_all`` 2; top-rt-3's
incremental route had ended with 5,960 violations in the merge). The func step (689 s) swapped
3,132 cells to SLVT in eight rounds (11,243 of 83,279 cells, 13.5%), setup at SS from -210.5 to
-152.3 ps on the timer's estimate, sizing to -150.9 ps (total -17,928 ps), and hold at every
corner from -11.8 to +10.0 ps (250 cells added and 44 resized, 569 nets touched; the incremental
global route with no overflow). The worst endpoints left are the merge's entry loads
(``u_merge.hold_q[9]``, -150.9 ps; ``load_second_q``, ``load_first_q``), then port 4's bank read
enable (-146.9 ps), port 7's drop number and ``reg_req`` (-134.1 and -133.8 ps). The shift steps
(183 s and 189 s) added 9 hold cells at FF, from -14.6 to +9.3 ps in mode shift. The route step
took every wire off 90,496 signal nets, with the AXI W net of the two markers among those at the
notch's edge, and routed them again, beside a CI run (23 minutes) in its first round.
The whole route ran its rounds (51,872 violations after the first, 14,383 after the second) and
ended with the same two markers as the detailed route stage, at the same points: M4 spacing to
the L outline at x 271.235 to 271.296 um, y 332.2 and 356.6 um, on the net of
``axi_wdata[380]``. The step therefore stopped without writing ``9_eco.odb`` and kept its
database as ``9_eco.unfinished.odb`` (about two hours from the edits to the end of the route,
01:49 UTC); make stopped there, and the final stage, GDS and sign-off run did not start.

Cause, as far as read: the notch edge's keep-out (``flow/ltc_top/notch.tcl``) stands from 1 um
above the notch's corner to 1 um below the lowest pin on the edge, so that the pins above stay
reachable. ``axi_wdata[380]``'s M6 pin (x 271.056 to 271.296 um, y 324.48 um) is that lowest
pin, and both markers lie above it, between the edge's pins, where no strip stands. The router
takes the M5 track at x 271.212 um along the edge and lands two M4 stubs on it whose ends come
within 61 nm of the outline. The same guides gave the same wires in both routes, so routing
again alone will not clear them; a keep-out between the edge's pins on M4 (and M2, where
top-rt-1 and top-grt-5 had the same markers below the pins) was the next change, in the ECO
step so that the trees and routes already made stand (below).

ECO route with the notch edge strip
-----------------------------------

At commit 5215e98 the route step lets router violations through to the notch rounds when all
of them lie at the notch's west edge, then lays an obstruction 0.2 um wide along the whole edge
(y 217.000 to 431.000 um) on M2 and M4 (``eco_notch_layers``; the edge's pins are on M6) and
routes again the nets at the router checker's markers there, which must end with no violation
(``eco_notch_rounds`` 1). The strip comes after the whole route, which is therefore the same in
a full run of the stage as in this one. The route step was resumed by hand from the kept
database (``ECO_ROUTE_RESUME=1``, 8 threads, 02:47 to 03:42 UTC, alone on the machine); the
func and shift steps were not run again, and a full run of the ECO stage at this commit has not
been made. The stage's database was then taken as built (``make ADOPT=1``).

The failed route's report held 2 violations and the checker 2 markers at the edge, on one net.
With the strip laid, the checker found the same net and no other. Its wires were taken off; the
router stopped once on DRT-1231 (``u_spine4.reg_wdata[21]``'s SE pin), whose net lost its wires
too, and the route then went 31, 2, 2 and 0 violations in four rounds (36 minutes). The checker
found no marker at the edge afterwards, the step placed 3,759,170 fill cells and wrote
``9_eco.odb``.

Final stage and GDS
-------------------

``make THREADS=8 ADOPT=1 ltc_top-gds``: the final stage 469 s, the stream 80 s. On the final
stage's own extraction, against the detailed route's and the ECO's estimate:

==================  ======================  =======================  ==========================
check               detailed route          ECO func step estimate   final (after ECO route)
==================  ======================  =======================  ==========================
setup at SS         -210.5 ps (910)         -150.9 ps                -281.3 ps (798 of 28,543)
core_clk            total -42,124 ps        total -22,149 ps         total -49,962 ps
setup at SS         -32.6 ps (13)           n/a                      -10.5 ps (1)
mem_clk
setup at FF         met (+102.9 ps)         n/a                      met (+99.0 ps)
hold at SS          met (+10.7 ps)          met                      met (+10.5 ps)
hold at FF          -11.8 ps (33)           met (+10.0 ps)           met (+3.0 ps core_clk,
                                                                     +9.7 ps mem_clk)
==================  ======================  =======================  ==========================

Cells: 13,039 scan flops, 151 flops, 33,662 buffers, 12,073 inverters and 24,596 other logic
cells; 11,199 in SLVT (13.2% of the cells without taps and fill). core_clk's arrival at the
registers from the clock pin spreads from 437.3 to 756.8 ps at SS (319.5 ps).

The five worst setup paths now start at the core reset synchronizer's output
(``u_core_reset_sync.rst_n_out``) and end on spine registers with a synchronous reset:
``u_spine4.bank_read_enable[0]`` -281.3 ps, ``u_spine7.reg_req`` -269.7, ``u_spine7.bus_ack``
-256.7, ``u_spine7.reg_port_enable`` -250.2 and ``u_spine3.bank_read_enable[0]`` -234.3 ps. The
worst passes, in order from the synchronizer, an HB4xp67 (``hold84778``, 167 ps at SS), the
reset tree's INVx11, and two BUFx2 (``hold84525``, 104 ps, and ``hold82919``, 84 ps). A probe
of the stage databases shows where they came from: ``hold82919`` stood in the antenna stage's
database; ``hold84525`` came with the func step's hold repair (4 hold buffers, setup total from
-17,928 to -22,149 ps on the estimate, the first hold endpoint ``u_merge.newest_q[107]``); and
``hold84778`` came with the FF shift step, on the synchronizer's QN net ahead of the reset
tree's inverter, which had been that net's only load, so that it delays the whole synchronous reset tree (that step's hold
repair in mode shift at FF started from ``u_merge.newest_q[106]``'s D pin at -14.6 ps and added
9 cells; which endpoint this one served was not traced). The shift steps leave
out a hold endpoint whose own setup slack in mode func cannot pay for its repair, but they do not
see the setup of the other paths through a cell that the repair puts on a shared net. mem_clk's
one miss is ``axi_wready`` into ``u_axi_writer.w_data_n_q[287]`` (-10.5 ps, estimate).

Trunk and enable report on the final database (``make ltc_top-trunk TRUNK_STAGE=6_final``,
extracted, SS): the regional gates' outputs at a mean of 291.5 to 363.6 ps against 230 to 270
ps, the partitions' core_clk pins 437.3 to 487.5 ps against 330 to 345 ps, insertion 811.6 ps
against at most 590, skew over the block 152.9 ps against at most 100 and within a partition
33.2 ps (at most 80). The free line's 3,048 sinks spread 129.7 ps, the merge gate's 4,525 sinks
48.7 ps. Partition utilization (57.9% with taps, channels 8.208 um) and the SLVT share (port
0.0%, top 13.2%, block 2.6%) pass on the final databases.

Whole sign-off run
------------------

``signoff run signoff/ltc_top.toml -j 8 --record`` at commit 5215e98 on the final database and
GDS, its own ``--out``, beside the own checks, the grid trials below and a CI run. The checks as
they reported (seconds from the run's start):

==============  =================================================================
check           result
==============  =================================================================
lock, size,     pass (2, 2, 14, 7, 6, 25 and 5 items, 0 to 222 s)
design,
structure,
equiv, bench,
coverage
crossings,      pass (10, 6 and 24 items, 483 to 582 s)
rtl, gatesim
placement,      pass (4, 2 and 7 items, 1,152 to 1,639 s)
mutants, grid
electrical      open, 7 of 13: slew over 320 ps on 3 data pins at SS (376.2 ps,
                ``place74253/A``), 2 at TT, 1 at FF, in both modes
parasitics,     pass (3 and 11 items)
corners
slack           open, 40 of 42: setup in mode func -281.3 ps at SS (805 of 30,941
                endpoints, 50.35 ns in all) and -23.5 ps at TT (1), the reset
                synchronizer into ``u_spine4.bank_read_enable[0]``; hold passes
lvs             fail, 6 of 7: 2 shorts (below)
power           pass (13 items)
drc             fail, 3 of 6, on 722 of 3,608 windows: M9.W.5 (80), V7.AUX.1 (7),
                M6.W.3 (2); 755,929 markers in 20 rules that stock blocks break too
                are not judged
clocks          open, 11 of 16: clock pin slew at TT 216.7 ps (31 of 13,190 pins,
                ``u_spine6.ack_valid``) in both modes; core_clk port register skew
                71.1 ps at SS, 54.6 ps at TT, 53.9 ps at FF against 44.45 ps
constrained,    pass (19, 30 and 15 items, 11,432 to 11,452 s)
sdc, macros
ir              fail, 2 of 3: static drop 1.35% on VDD (9.43 mV) and 1.04% on VSS
                (7.29 mV) meet their limits, and the pending row ``ltc_top:ir`` held
                nothing, which the run counts as a failure (the row is removed)
antenna,        not applicable
rebuilt,
frozen
==============  =================================================================

The run ended after 16,160 s with ``SIGNOFF FAIL`` (21 passed; failed: routing, ir, drc, lvs,
levels; open: slack, clocks, electrical), and wrote its 16 figures to ``runs/signoff.csv``.
routing failed on 367 markers, all at the notch's west edge between AXI W nets (``axi_wdata[0]``,
``[100]``, ``[159]``, ``[202]`` among them) and obstructions at x 271.07 to 271.18 um: Metal
Spacing on M4 (228), Short on M4 (80), Short on M2 (30) and Lef58SpacingEndOfLine on M4 (29).
The ECO's strip on M2 and M4 (x 271.096 to 271.296 um) was laid over the pin wires that the
whole route had already put there, and the router's checker after the notch round reported none
of them, so only the one net at the earlier markers was routed again. levels failed because no
run of the partition's own had judged the partition GDS in this build folder (port-rt-8's
sign-off ran in another). goals passed.

LVS shorts: the partition's early abstract
------------------------------------------

The whole sign-off run's ``lvs`` check found 2 shorts in the GDS: VDD to VSS to ``net79563`` to
``net79633`` (the check names the first four of the joined nets; these two are the top's nets on
``u_port0`` and ``u_port7`` ``pcs_data[59]``), and ``net79985`` (``u_port1`` ``pcs_data[28]``) to
``pcs1_block_pin_net76404`` (``u_port1`` ``pcs_block``). The router had reported none. Read in the
final DEF and in both GDS files with KLayout:

- The top lays out against the partition's early abstract (``build/ltc_port/ltc_port.lef``,
  written from its placement), whose obstructions on M1 to M6 run from x 0.576 to 92.25 um, the
  partition's rows. The routed partition's own abstract (hand-off) has them from x 0.103 um: its
  router lays pin wires west of its rows. ``pcs_data[28]``'s wire runs on M2 at y 0.036 to
  0.054 um from its pin at x 1.377 um west to x 0.108 um and up on M3 there, and M5 wires stand
  at x 0.288 to 0.36 um.
- The top's wire of ``pcs1_block_pin_net76404`` runs on M2 at y 4.365 um from x 106.353 to
  108.081 um, that is at y 0.045 um in ``u_port1`` from x -1.215 to 0.513 um, across the
  partition's M2 wire of ``pcs_data[28]``.
- A top M5 strap of the grid runs at x 6.72 to 6.84 um over the whole die height, in
  ``u_port0``'s strip west of its rows (x 0.24 to 0.36 um there), over the partition's M5 wire at
  x 0.288 to 0.312 um, y 0.192 to 5.016 um. The same strap stands at the same place in every
  partition. Which of the partition's nets joins which rail was not traced further.

top-rt-3's sign-off run passed LVS with the partition of that time; whether its router had used
the strip was not read. The early abstract's obstructions on every routing layer now cover the
partition's whole outline (``flow/views.tcl``); a trial of the top's floorplan and grid stages
on that abstract is in the next section. The layout of top-rt-6 keeps the shorts.

Trial: the top's grid on the widened abstract
---------------------------------------------

At commit d414da7, in a build folder of its own: the partition's early views from its placement
(SS, 19 s; every routing layer's obstruction now 0 0 92.88 130.41 um), then the top's floorplan
and grid stages on top-rt-6's synthesis (4 threads, beside the sign-off run). A probe of the grid
stage's database counts the VDD and VSS shapes on M1 to M6 that overlap a partition: none,
against 127 in top-rt-6's own grid stage (the M5 straps in the partitions' west strips, and M6
straps from the channels that reach into them). Both rails are connected in full, as before, with
the same bumps. The top has not been placed or routed on this abstract.

Scan chains over 300 flops
--------------------------

The scan stage of this run logged ``scan: 44 chains of 300 flops needed, 40 available`` and
lengthened every chain until 40 sufficed. The own scan shift simulation on the final netlists
(``make checks``, 43 minutes beside the sign-off run) shifts all 296 chains, and the top's own
read 1 of 331 and 36 of 332 core_clk flops and 3 of 252 mem_clk flops: 13,039 scan flops against
the specification's 300 a chain. The top's scan ports are now 48 chains (commit 48b05b1); not
yet laid out.

Trials of the grid's M9 straps
------------------------------

Sign-off's DRC flagged M9.W.5 (largest M9 width 2 um) on 80 of the sampled M9 straps, which are
8 um wide. Each trial below ran the grid stage alone on this run's floorplan with the widened
abstract (4 threads, own build folder), and a probe listed the M9 boxes of each rail:

=======================================  ===========================================
straps laid a rail and 20 um pitch        M9 straps that pdngen kept a rail and pitch
=======================================  ===========================================
four of 1.9 um, 0.1 um apart              2 (the first and the third)
three of 1.95 um, 1.0 um apart            2 (the first and the third)
three of 1.95 um, 1.2 um apart            1 (the first)
=======================================  ===========================================

The first trial also wrote a bump list with no bump (its bump code took each rail's straps in
groups and found none whole); the power stage now stops on a rail without a bump. The kit's LEF
asks 1.0 um beside an M9 shape of 1 um or more over a parallel run of 1.8 um, and its deck 1.0 um
beside any M9 edge of 1 um or more. The grid now lays M9 as M8 is laid: 1.5 um straps, one of
each rail every 5 um, 1 um apart (commit d6ecea9). Its trial kept 162 VDD and 161 VSS straps of
1.5 um, 136 and 135 bumps each over three straps of its rail, 4,065 feed points, with both rails
connected in full. No drop analysis has run on it.

Setup classes on the final database
-----------------------------------

Probe sessions in OpenROAD on ``6_final.odb`` with the hand-off SPEF at SS and the current
``constraints/ltc_top_func.sdc`` (commit 52fd7ff; its 48 scan ports against this layout's 40 give
two startpoint classes from ``scan_in_top`` that the run's own SDC does not have, left out
below), grouping every endpoint under zero by its startpoint's and endpoint's module:

- 406 of the failing endpoints have paths through ``hold84778``, the HB4xp67 that the ECO's
  shift step at FF put on the core reset synchronizer's output; the synchronizer's classes into
  the spines, the merge, the gate control and the windows fill the first rows (-281.3 to
  -72.2 ps).
- Without them, 396 endpoints in 33 classes are left, the worst ``u_spine2`` and ``u_spine3``
  into the merge's entry loads (-151.9 and -149.3 ps, 134 endpoints), ``merge_drop_number``
  into ``u_spine7`` (-129.4 ps), the merge into itself (-95.6 ps), the spines into
  ``merge_drop_number`` (-90.2 ps), window read data into spines 6 and 7 (-72.7 and -76.7 ps,
  42 endpoints; -210.5 ps on the detailed route before the ECO's sizing and SLVT swap) and the
  merge into the crossing SRAMs' write data (-67.7 ps, through three HB4xp67 hold cells of
  about 120 ps each on the select logic).
- Clock arrivals on those paths: ``merge_drop_number[120]`` is clocked at 795.8 ps (late) and
  ``u_spine7.rec_drop_number[1]`` at 568.0 ps (early), 14.7 ps of it common; inside the merge,
  ``marker_due_q[0]`` at 781.8 ps against ``hold_q[1]`` at 680.4 ps (77.1 ps common); the trees
  had been held back to within 45 ps of each other's leaf means on the placement estimate
  (tree stage). With about 800 ps of insertion, the 5% early and late derates alone part two
  branches by about 75 ps where little of the path is common.
