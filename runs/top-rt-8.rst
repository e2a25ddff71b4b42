top-rt-8: the top with M3 in the notch edge's strip, from synthesis on a new machine
====================================================================================

A new machine with an empty build folder. Both levels were made again from the committed
files: ``make THREADS=6 ltc_port-views``, then ``make THREADS=6 ltc_port-handoff`` beside
``make THREADS=8 ltc_top-place`` and ``make THREADS=8 ltc_top-cts``, and ``make THREADS=14``
for the top's later stages, at commit e4982a4. Against top-rt-7 the flow changes in one place:
the notch edge's strip, laid at the tree stage, holds M3 as well as M2 and M4 (e4982a4).
top-rt-7's global route had led ``axi_wdata_33680030`` 76 um along the edge's own gcell column
on M3, and the V2 vias on the M3 track 7 nm west of the strip put M2 into it (2 shorts after
its ECO's whole route, which the ECO's notch round could not clear while the net kept its
guide). With M3 in the strip before global route, that track counts as blocked.

Partition
---------

The partition's stages ran again from synthesis at 6 threads: 40,678 cells at synthesis, 13,368
violations after the detailed route's first round and 0 at its end (2,145 s), setup +25.6 ps on
core_clk and +137.3 ps on pclk at SS on the final stage's extraction. These are port-rt-8's
figures. Its sign-off run in this build folder, ``signoff run signoff/ltc_port.toml -j 4
--record --out build/signoff/ltc_port`` (about 27 minutes, beside the top's trees):

.. code-block:: text

   SIGNOFF PASS ltc_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its 16 recorded figures equal port-rt-8's rows in ``runs/signoff.csv`` (the file did not
change): setup +25.6 ps and hold +2.6 ps, 40,678 cells at synthesis, 19.75 mW.

Synthesis to trees
------------------

Stage times: synthesis 48 s (55,802 cells with the partitions and macros), floorplan 34 s,
power grid 585 s, global placement 703 s, detailed placement 986 s, trees about 19 minutes.
The grid is top-rt-7's: 565,480 grid vias with the same 6 removed, 136 VDD and 135 VSS bumps
on three M9 straps each. The scan step stitched 48 chains (45 on core_clk, 3 on mem_clk).

On the placement estimate at SS: setup -140.7 ps on core_clk (967 endpoints) and -86.7 ps on
mem_clk (119), against top-rt-7's -270.5 and -197.2 ps on the same commits for every
placement input. Global and detailed placement took 703 and 986 s against top-rt-7's 1,016 s
and about 17 minutes. We did not find out why the placements differ; the partition's stages
repeated port-rt-8 to the figure on the same machine.

The tree stage laid 37 trunk buffers with 7,352 free sinks on 7 taps, gate clock pins from
334.5 to 353.2 ps late at SS, 192 trim buffers to hold the trees back to the latest (709.4 ps
before trims) and 92 ahead of SRAM clock pins, 144 nets on the trunk rule, and moved 579 AXI W
pins to M6:

.. code-block:: text

   notch keep-out: 7 obstructions 0.200 um wide from y 217.000 to 247.384 um
   notch edge strip: 3 obstructions 0.200 um wide from y 217.000 to 431.000 um on M2 M3 M4

On the placement estimate at SS after the trees, the top's own core_clk registers are clocked
471.3 to 746.0 ps (mean 681.7), mem_clk's 268.1 to 394.2 ps; setup -174.6 ps on core_clk
(1,621 endpoints) and -182.5 ps on mem_clk (250).

Repair, SLVT, shift and global route
------------------------------------

At 14 threads from the repair stage on. Repair 2,321 s: design repair put 783 buffers on 22
nets, setup repair ended at -166.4 ps on core_clk (1,573 endpoints) and -80.8 ps on mem_clk
(54), and hold repair put 3,705 buffers, hold met at FF with its 10 ps margin. SLVT stage 406 s:
7,877 cells to SLVT (7,994 of 81,699, 9.8%), setup -31.7 ps on core_clk (4 endpoints) and
+45.5 ps on mem_clk; top-rt-7 read -155.5 and -69.2 ps there at 12.9%. The shift stages (86 s
and 98 s) put 3 hold buffers at the func margin and 28 at the chain heads' wider margin, all at
FF.

Global route 2,221 s, no overflow (24.7% of the resources used, 3,223,851 um of wire), 818
repair buffers on 662 nets and 322 hold buffers. On its estimate at SS: setup -227.4 ps on
core_clk (427 endpoints) and -4.2 ps on mem_clk (2); hold at FF +1.6 ps. top-rt-7 read
-191.6 ps (1,024) and -107.6 ps (148) there. The top's own core_clk registers are clocked 419.4
to 729.8 ps at SS (mean 672.9). The worst path (``reports/6_grt.paths.txt``) launches
``u_merge.even_select_q[15]`` at 756.9 ps and ends at slice 5's crossing SRAM write data
(``wdata_in[51]``), whose clock arrives at 674.4 ps, through four placement repeaters and three
HB4xp67 hold cells of 118 to 132 ps each:

.. code-block:: text

     2    6.1   60.9  126.6 1283.1 ^ _64369_/Y (OA222x2_ASAP7_75t_R)
     1    3.2   87.2  132.0 1415.1 ^ hold82290/Y (HB4xp67_ASAP7_75t_R)
     1    1.0   50.8   35.3 1450.4 v _64371_/Y (OAI22x1_ASAP7_75t_R)
     1    0.8   34.7  118.0 1568.4 v hold82291/Y (HB4xp67_ASAP7_75t_R)
     1    1.2   23.4   47.5 1615.9 v _64381_/Y (OR4x1_ASAP7_75t_L)
     1    1.5   47.8  119.5 1735.4 v hold82292/Y (HB4xp67_ASAP7_75t_R)
                            -227.4   slack (VIOLATED)

The next worst are the window read data into ports 7 and 6's spine registers (-171.5 to
-133.8 ps).

Detailed route
--------------

``make THREADS=14`` from the global route's database: 52,179 violations after the first
passes, 14,077 after the first optimization iteration, then 11,136, 1,033 and 370, 66 after the
tenth, 4 after the fifteenth and 0 after the eighteenth (4,244 s in all). top-rt-7's route had
held 4 shorts with the strip from its fourteenth iteration to its fifty-second. Antenna stage
84 s, 0 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0

On its own extraction:

==================  ==========================  ==========================
figure              top-rt-7                    top-rt-8
==================  ==========================  ==========================
router violations   4 (M2 shorts at the strip)  0
setup core_clk, SS  -227.3 ps (1,430)           -232.0 ps (728)
setup mem_clk, SS   -129.3 ps (212)             -43.0 ps (41)
hold, FF            -40.7 ps (214)              -9.3 ps (25 core_clk), -4.4 ps (1 mem_clk)
hold, SS            -64.8 ps (10)               -11.6 ps (1)
==================  ==========================  ==========================

The top's own core_clk registers are clocked 439.5 to 734.8 ps at SS (mean 669.2), mem_clk's
278.6 to 426.8 ps.

ECO
---

The ECO from the antenna stage's database, at 14 threads:

- func step (501 s): 3,433 cells to SLVT in eight rounds (11,451 of 82,870 cells, 13.8%),
  sizing of 173 cells, and hold repair: 495 nets touched, 207 cells added, 60 resized, 0
  overflow in the incremental global route. On its estimate at SS setup went from -232.0 ps to
  -115.1 ps (total -26,877.7 to -3,489.5 ps), and hold in mode func from -11.6 ps to +7.2 ps.
  The step's closing line agrees with its sizing line this time.
- shift steps (108 s each): no delay cell at SS, 3 at FF, hold in mode shift +10.0 ps at FF.
- route step: 866 nets to route, then every signal net (90,026) routed again from its guides.
  52,193 violations after the first passes, 13,970 after the first optimization iteration,
  then 11,374, 851 and 339, 22 after the thirteenth and 0 after the fourteenth (3,940 s for the
  step). The notch round had nothing to do:

  .. code-block:: text

     eco route: 0 router violations at the end of the whole route
     eco route: 0 antenna violations
     notch check: 0 router markers at the notch's west edge

- The func step reported 545 nets without wires after its incremental global route, 50 of them
  neither touched nor without wires before; the whole route routes every one of them, and we
  did not look further.

Final stage and GDS
-------------------

Final stage 539 s, GDS 98 s (``6_final.gds``, the partitions' GDS merged). On the final stage's
extraction:

==================  ==========================  ==========================
figure              detailed route              final stage, after the ECO
==================  ==========================  ==========================
setup core_clk, SS  -232.0 ps (728)             -111.6 ps (189 of 28,551)
setup mem_clk, SS   -43.0 ps (41)               +1.3 ps
setup at FF         met                         met (+88.1 ps core_clk)
hold, FF            -9.3 ps (25 core_clk)       +6.2 ps
hold, SS            -11.6 ps (1)                +6.4 ps
==================  ==========================  ==========================

The worst setup path is port 7's spine ``bank_write_index[5]`` into window 7's bank 1 SRAM
(-111.6 ps), then -97.2 ps on the same start.

Picture and what has not run
----------------------------

``runs/ltc_top_routed.png`` is drawn from the final stage's DEF (``flow/picture.py`` with the
arguments of ``make ltc_top-routed-picture``). The hand-off views (``make THREADS=14 ltc_top-handoff``) are written: Liberty at SS, TT and
FF (202 s for FF) and both modes' SDC (248 and 223 s).
The top's whole sign-off run, flat timing across both levels, the clock tree and trunk reports
and the scan shift of the 48 routed chains have not run on top-rt-8, so its LVS and DRC are not
yet known.
