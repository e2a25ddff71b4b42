top-rt-9: both levels from synthesis again, to GDS, with LVS and the own checks
===============================================================================

The build folder of top-rt-8 was gone, so both levels were made again from the committed
files at commit e6f93b1 (RTL and flow as top-rt-8's, e4982a4, with bench and document changes
only): ``make THREADS=6 ltc_port-views``, then ``make THREADS=6 ltc_port-handoff`` beside
``make THREADS=8 ltc_top-place``, then ``make THREADS=8 ltc_top-cts`` beside the partition's
sign-off run, and ``make THREADS=14 ltc_top-handoff`` for the top's later stages. The
partition repeats port-rt-8 to the figure; the top's placement does not repeat top-rt-8's
(below), so this is a new top layout.

Partition
---------

40,678 cells at synthesis; detailed route 1,788 s with 0 violations at its end; setup +25.6 ps
on core_clk and +137.3 ps on pclk at SS on the final stage's extraction. Its sign-off run in
this build folder, ``signoff run signoff/ltc_port.toml -j 4 --record --out
build/signoff/ltc_port`` (23 minutes, beside the top's trees):

.. code-block:: text

   SIGNOFF PASS ltc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its 16 recorded figures equal port-rt-8's rows in ``runs/signoff.csv`` (the file did not
change).

Synthesis to trees
------------------

Stage times: synthesis 30 s (55,802 cells with the partitions and macros), floorplan 22 s,
power grid 419 s, global placement 601 s, detailed placement 954 s, trees 1,016 s. The grid
and its bumps are top-rt-8's: 565,480 grid vias with 6 removed, 136 VDD and 135 VSS bumps, and
``make ltc_top-bump-sources`` left ``signoff/ltc_top.toml`` unchanged. The scan step stitched
48 chains (45 on core_clk, 3 on mem_clk) of 252 to 273 flops.

On the placement estimate at SS: setup -152.2 ps on core_clk (1,057 endpoints) and -50.4 ps on
mem_clk (40), against top-rt-8's -140.7 ps (967) and -86.7 ps (119) on the same RTL and flow.
Global placement and the power grid took 601 and 419 s here against 703 and 585 s there. The
partition's stages repeat to the figure at 6 threads, the top's placement does not at 8; we
did not look for the cause.

The tree stage laid 192 trim buffers to hold the trees back to the latest and 96 ahead of SRAM
clock pins, put 148 nets on the trunk rule, moved 579 AXI W pins to M6 and laid the notch's
keep-out (7 obstructions) and the edge strip on M2, M3 and M4 (3 obstructions). After the trees,
on the placement estimate at SS: setup -209.2 ps on core_clk (1,639 endpoints) and -108.2 ps on
mem_clk (468).

Repair, SLVT, shift and global route
------------------------------------

At 14 threads from the repair stage on. Repair 1,349 s, ending at -203.4 ps on core_clk (1,439
endpoints) and -147.4 ps on mem_clk (506). SLVT stage 326 s: 8,373 cells to SLVT (8,500 of
82,147, 10.3%), setup -161.4 ps on core_clk (148) and -132.9 ps on mem_clk (522). Shift stages
83 s each.

Global route 2,231 s, no overflow (3,296,780 um of wire), 711 repair buffers on 613 nets and
816 hold buffers. On its estimate at SS: setup -236.5 ps on core_clk (523 endpoints) and
-183.0 ps on mem_clk (559); hold at FF -8.4 ps (7). top-rt-8 read -227.4 ps and -4.2 ps there.
mem_clk's worst paths start at ``axi_wready`` and end at the AXI writer's W data registers
(``u_axi_writer.w_data_n_q[191]``); from the SLVT stage on they run through an HB4xp67 hold
cell of 164 ps right behind the port's buffer.

Detailed route and ECO
----------------------

Detailed route 3,028 s: 53,765 violations after the first passes, then 14,185, 11,359, 976,
300, and 0 after the thirteenth optimization iteration. Antenna stage 76 s, 0 violations. On
its extraction at SS: setup -229.9 ps on core_clk (1,103 endpoints) and -207.5 ps on mem_clk
(560); hold at FF -13.5 ps (9 core_clk endpoints), at SS +2.2 ps.

The ECO from the antenna stage's database:

- func step (390 s): 3,571 cells to SLVT in eight rounds (12,088 of 83,957 cells, 14.4%), then
  sizing, setup from -210.4 ps to -185.7 ps on its estimate; hold repair touched 242 nets,
  added 111 cells and resized 13, hold from -13.5 ps to +0.6 ps; 0 overflow in the incremental
  global route.
- shift steps (101 s and 98 s): no delay cell at SS, 3 at FF; hold in mode shift +16.6 ps at SS
  and +10.0 ps at FF.
- route step (3,065 s): every signal net (91,510) routed again from its guides; 53,902
  violations after the first passes, 14,035 after the first optimization iteration, 2 from the
  eleventh to the fourteenth and 0 after the fifteenth.

  .. code-block:: text

     eco route: 0 router violations at the end of the whole route
     eco route: 0 antenna violations
     notch check: 0 router markers at the notch's west edge

Final stage, GDS and views
--------------------------

Final stage 351 s, GDS 63 s (``6_final.gds`` with the partitions' GDS merged), hand-off
Liberty at SS, TT and FF (180, 165 and 162 s) and both modes' SDC (197 and 179 s). On the final
stage's extraction:

==================  ==========================  ==========================
figure              detailed route              final stage, after the ECO
==================  ==========================  ==========================
setup core_clk, SS  -229.9 ps (1,103)           -180.1 ps (476 of 28,551),
                                                -15,668.4 ps in all
setup mem_clk, SS   -207.5 ps (560)             -35.4 ps (11 of 2,212)
setup at FF         not read                    -0.2 ps on one core_clk endpoint
hold, FF            -13.5 ps (9)                -2.9 ps (1 core_clk endpoint)
hold, SS            +2.2 ps                     +19.0 ps
==================  ==========================  ==========================

Cells by Vt at the top (taps and fill aside): 34,198 R, 39,387 L and 12,076 SL (14.1%).

The worst setup path runs from port 6's spine (``u_spine6.merge_valid[0]``) into the merge's
``stale_q[18]`` (-180.1 ps): clocked at 731.9 ps against the merge's 639.8 ps (the gated line
behind ``u_gate_merge``), through two placement repeaters of 125.2 and 110.7 ps. Next come
``cfg_out_ready`` into the configuration output register (-151.0 ps) and, on mem_clk,
``axi_wready`` into the W data registers (-35.4 ps).

LVS and the own checks
----------------------

``signoff run signoff/ltc_top.toml --only lvs -j 2 --out build/signoff/ltc_top_lvs`` on the
GDS (808 s):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 808 s
           fail pending/*: nothing fails under the pending row ltc_top:lvs: remove the row

So the GDS has no short and no open against the routed netlist (the kit has no LVS deck:
sign-off traces the metal and vias to the cells' pins, and takes the SRAMs and the partition as
their LEF pins), and the row ``ltc_top:lvs`` is removed.

``make checks`` on both final databases (28 minutes, beside the views):

- scan shift: the partition's 32 chains pass; the top passes all 304 chains (its own 48 and the
  eight partitions' 256), 680 cycles at a 10 ns shift clock;
- the scan shift check's own mutant breaks its chain, as it must;
- reset and X: both levels pass;
- write strobes: every ``axi_wstrb`` bit is driven by its own slice's strobe register, and the
  check fails on the next slice's registers, as it must.

``make ltc_top-trunk TRUNK_STAGE=6_final`` (the hand-off SPEF at SS and FF): regional gate
outputs at a mean of 290.4 to 354.8 ps at SS against 230 to 270 ps, the partitions' core_clk
pins 433.0 to 484.8 ps against 330 to 345 ps, and enable slack met at every gate at SS and FF.
The free line's 3,050 sinks spread 133.6 ps, the merge gate's 4,525 sinks 78.3 ps.

``make target-checks CHECK_THREADS=4 FLAT_JOBS=2``, then the four checks after flat timing
with ``make -k``, since make stops at the first failing target:

- flat timing across both levels (7 minutes a session; 4 unannotated drivers): setup in mode
  func at SS -180.1 ps on core_clk (473 of 146,951 endpoints) and -76.0 ps on mem_clk (299),
  met at FF (+20.3 ps); hold in mode func at SS -41.8 ps on core_clk (12 endpoints), met at FF
  (+7.8 ps) and in mode shift at SS and FF. The hold misses are input ports into their first
  registers: ``cfg_in_data[3]``, whose input delay is referred to ``u_spine4.ack_seq[0]``
  clocked at 586.4 ps, into ``u_cfg_decoder.in_data_q[3]`` clocked at 722.6 ps, then
  ``scan_in_top[37]`` and ``scan_in_top[17]`` (-29.2 and -25.1 ps). FAIL.
- clock trees: core_clk insertion 799.9 ps against at most 590 and block skew 145.9 ps against
  at most 100, mem_clk insertion 455.1 ps against 350 and skew 93.7 ps against 80; pclk and the
  skew within each partition met. FAIL, 4 misses, as on top-rt-6 (811.6, 152.9, 482.8 and
  94.9 ps).
- partition utilization 57.9% with taps, channels 8.208 um: PASS.
- SLVT share: partition 0.0%, top 14.1%, block 2.8%: PASS.
- lookup round trip: 6 core_clk cycles at most on every port: PASS.

Not run on top-rt-9 in this session: the top's whole sign-off run, so its DRC, IR drop,
routing, slack, clocks and the rest of sign-off's checks are not yet known.
